Closure of the open misses
==========================

These runs follow full-pass-2 and decide the changes behind the run of
record. All trial runs used 8 threads, so their figures repeat.

Commit loop and commit-register skew
------------------------------------

full-pass-2 kept 131.3 ps on the commit loop at SS on the extracted layout,
against the 150 ps reserve, and its commit registers spread over 47 ps of
clock arrival. We read the worst loop path and the clock arrival of every
commit register from the database and the sign-off SPEF of that run.

.. code-block:: text

   cm_forward[175] (ungated)  launch clock 337.7 ps  via delaybuf_31..34, clkbuf_regs_0_clk_core
   cm_entry[1] (gated)        capture clock 297.1 ps via clkbuf_1_0__f, delaybuf_30, clkbuf_leaf_18, ICG _52842_
   clock reconvergence pessimism 0.0 ps, slack 131.3 ps

- The 64 flops of the transmit challenge data (``tx_cm_token``) arrive at 305
  to 309 ps, 30 ps ahead of the rest, and are not in the loop: their only
  path to another commit register leaves 418 ps through ``tx_cm_token_write``.
  Without them the loop's registers spread over 36.1 ps (318.4 to 354.5 ps).
  ``COMMIT_REGISTERS`` now leaves them out.
- The tree builder puts the 88 clock gates of ``clk_core`` on one tree and the
  428 ungated registers on a second one from the port, padded with four delay
  buffers to the gates' depth. A loop path from an ungated register to a gated
  one shares no clock path, so it gets no reconvergence credit on about 300 ps
  of clock, and the derate alone costs it about 30 ps.

Attempt 1, the ungated registers on the gates' tree
---------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - run
     - change
     - result
   * - cts-regs-1
     - one buffer ahead of the 428 ungated registers before the tree
     - the builder skips a net that already has a buffer (CTS-0105), so
       ``clk_core`` got no tree: mean arrival 855.7 ps, port registers from
       -532 to +295 ps of it. Stopped.
   * - cts-regs-2
     - after the tree, the register tree's root buffer moved onto the leaf net
       that clocks the gates of 365 commit registers, padding removed
     - port registers from -17.7 to +88.3 ps of the mean (full-pass-2: -13.1
       to +25.2 ps), the ungated registers 60 ps late. Stopped.
   * - cts-regs-3
     - the root fed from the net above that leaf whose arrival is nearest the
       end of the padding (133.9 ps against 159.4 ps)
     - loop 180.8 ps after the tree (180.4 ps in full-pass-2), setup WNS 9.7
       ps (19.2), clock latency 254 to 376 ps (257 to 379), and the port
       registers' mean measured at 186.2 ps, which disagrees with the tree.
       Reverted.

The shared path did not show at the tree stage, where the loop's worst path
runs between two ungated registers, and the setup slack fell by 10 ps.

Attempt 2, the loop repaired on the extracted layout
----------------------------------------------------

run eco-loop-1 gave the timing ECO stage the tree stage's loop bound (the
period less 150 ps between the commit registers) on the extracted
full-pass-2. Repair found 4 endpoints under the bound, resized 3 cells and
swapped the pins of one, and changed 4 nets:

.. code-block:: text

   eco: 4 nets changed after 108 s
   eco: 69938 fill cells noted, 69936 put back, 14 plain fillers in the gaps
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 564830 violations.

The full route of full-pass-2 stood at 2,682 violations at the same point.
The process grew to 22 GB and was stopped by the kernel's out-of-memory
killer. The stage was put back as it was. The re-route of an ECO is treated
under the second revision's ECO below.

Attempt 3, the merge's measured need
------------------------------------

The second revision's RTL patch was synthesized with the base flow and timed
against the base netlist of the same sources at SS, without wires and with
ideal clocks (``make merge-delay``):

.. list-table::
   :header-rows: 1

   * - path
     - base (ps)
     - second revision (ps)
   * - worst loop path
     - 513.5
     - 570.7
   * - loop into pipe 1's commit flag
     - 441.6
     - 477.9
   * - loop into the commit flags
     - 501.8
     - 487.3
   * - merge select from ``rq_same_tags``
     -
     - 155.6

The worst loop path of the second revision runs through pipe 1's credit
adder, whose logic the patch leaves as it is. Its 57 ps come from a different
mapping of the same function, which the functional ECO does not take over,
since it keeps the base cells wherever their function is unchanged. The merge
itself adds about 36 ps on the path into pipe 1's commit flag, which starts
72 ps shorter than the worst loop path. The need on the loop is therefore well
below the 150 ps that the plan reserves. The reserve stays 150 ps until the
second revision signs off on the routed base, and the run of record keeps
149.9 ps of it.

Fair token arbitration
----------------------

The token read wait was the reason for the one RTL change after freeze. With
pipe 0 first on a shared token SRAM, ``make token-wait`` measured 6 cycles
after two bank losses and 16 cycles for pipe 1 behind a stream of pipe 0
responses. Token reads now go oldest first, pipe 0 on a tie, with one flop of
age. The bound derived in the specification is 15 cycles, which the pipeline
model reaches but not 16.

.. list-table::
   :header-rows: 1

   * - pattern
     - fixed priority (cycles)
     - oldest first (cycles)
   * - two bank losses, then four reserved slots
     - 6
     - 6
   * - pipe 1 against 16 pipe 0 responses
     - 16
     - 1
   * - longest of the pipe 0 stream
     - 0
     - 1

The sustained workload's port trace matches the committed reference cycle for
cycle (3,090 records). The arbiter grew from 43 to 51 cells.

Run of record, record-1
-----------------------

``make signoff THREADS=8`` ran in a fresh clone of bf801bf with an empty build
folder (a link to an empty folder under ``/var/cache``). It stopped twice
after detailed routing, and each time the cause was fixed and ``make signoff``
ran again in the same clone at the fixed commit. The content stamps of
synthesis to detailed routing did not change, so those stages were not
repeated.

- At ed45504: the timing ECO stage counted the supply nets as changed, because
  taking the fill out changes their pins, and sent an unchanged design into a
  full detailed route. Supply nets are now left out of the comparison.
- At c3578f6: sign-off failed ``electrical`` on 15 pins over the slew limit at
  SS, worst 337.9 ps against 320 ps, all on one net of a BUFx2 placement buffer
  with 24 loads and on one pin behind a commit register. The stage now swaps
  such a driver to its SLVT twin, which keeps footprint and pins. Its database,
  written after the extraction, then failed ``routing``, ``drc`` and ``lvs``
  with thousands of M2 and M3 marks (for example 11,170 of V1.M2.EN.2),
  because the extraction reorders every routed wire and drops the router's
  enclosure patches.
- At 277f2e6: the swaps go into a fresh copy of the routed database. The
  wires of all 47,708 signal nets are then the router's own, and the run gave
  SIGNOFF PASS with 28 checks passed. ``runs/signoff.csv`` was written by this
  run (``SIGNOFF_FLAGS=--record``).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 41
   * - floorplan
     - 37
   * - placement
     - 201
   * - scan
     - 4
   * - clock tree
     - 300
   * - global route with repair
     - 541
   * - detailed route
     - 3,078
   * - timing ECO
     - 104
   * - final database and GDS
     - 14
   * - sign-off run
     - about 560
   * - own checks and unit picture
     - about 300

.. list-table::
   :header-rows: 1

   * - figure
     - full-pass-2
     - record-1
   * - setup WNS, SS, extracted (ps)
     - 18.1
     - 1.3
   * - hold WNS, FF, extracted (ps)
     - 3.9
     - 6.3
   * - commit loop at global route (ps)
     - 156.8
     - 130.2
   * - commit loop, SS, extracted (ps)
     - 131.3
     - 149.9
   * - commit-register clock spread (ps)
     - 47.0 (603 registers)
     - 38.6 (539 registers)
   * - clk_core insertion delay (ps)
     - 351.0
     - 358.0
   * - cells routed, without taps and fill
     - 45,746
     - 45,887
   * - static IR drop, VDD (mV)
     - 13.0
     - 13.4
   * - power on the workload (mW)
     - 177.3
     - 177.3

The worst setup path of record-1 is the east input ``tx_req_chal[8]`` into the
transmit skid, and the worst hold path is at FF; ``runs/worst_paths.txt`` has
one path for each check, mode and corner. The commit loop misses its reserve
by 0.1 ps, and the clock figures of the plan stay missed
(``signoff/pending``).

Not run: a second ``make signoff`` from an empty build folder at the final
commit. The three commits after bf801bf changed only the timing ECO stage and
the Makefile's sign-off target, and their stamps show that no earlier stage
changed.

Second revision ECO, merge-eco-1
--------------------------------

``make merge-synth merge-eco`` ran once on the routed base of record-1, with
the ECO script as it stood then (``flow/eco_merge.py``). The script matched
each net of the patched netlist's changed cones to a base net by simulation
signature, proved the matches, copied the rest and routed only the changed
nets, with every other net held as special wiring:

.. code-block:: text

   eco_merge: patch: 366 gates (48 of them inverters on matched nets) and 1 flops
   eco_merge: new register u_engine.rq_same_tags$_DFF_P_: clock clknet_leaf_6_clk_core_regs, chain 4 after u_engine.rq_entry\[36\]$_DFFE_PP_
   eco_merge: sweep: 115 base cells removed
   eco_merge: 740 changed nets and 1105 nets over new cells to route, 46113 held as special wiring
   eco_merge: detailed route, 0 router violations after 2310 s
   eco_merge: after    setup SS  -295.9 ps, hold FF     4.4 ps, commit loop     6.8 ps
   eco_merge: FAIL, RSZ-0074

- The route of the changed nets alone finished clean in 38 minutes at 4
  threads, which the earlier timing ECO never did.
- The copy holds 366 gates, against about 147 gates of new logic counted in
  the patched synthesis and the requirement's 150. Synthesis maps the logic
  around the change differently, so signature matching finds no base net for
  many restructured gates and copies them.
- Setup at SS fell to -295.9 ps and the commit loop to 6.8 ps on the ECO's
  own extraction. The repair round then stopped on RSZ-0074 (a route kept from
  the incremental global route reached 6 of a net's 7 pins). The later script
  repairs on placement estimates instead. Its result was not seen.
- Not run on the second revision: final database, GDS, sign-off, own checks
  and hand-off views.

ECO trials on the base of the RTL freeze
----------------------------------------

Before record-1 existed, the ECO script was tried on full-pass-2's routed
database, with the merge patch applied to that database's own RTL (6f92b60)
and synthesized, so that both inputs agree.

- Held wiring: a trial with 20 buffers on commit-register scan inputs freed 40
  changed and 93 crossed nets and held 47,452 as special wiring. Router
  violations went 615, 76, 24, 1, 1, 0 over the iterations (528 s). Setup
  changed from 18.1 to 18.6 ps, the commit loop from 131.3 to 133.2 ps.
- Import: the synthesized change was +53 logic cells and one flop. The script
  copied 319 gates and the flop and swept 108 base cells. It routed 664
  changed nets and about 855 freed ones with no violation in 1,452 to 1,703 s.
- Checks of its own (not sign-off): an ABC proof of all 15,955 compare points
  against the patched netlist passed, and failed on 305 points against the
  base. ``make scan-shift`` passed on all 8 chains, chain 5 with 980 flops.
- Timing: setup -203.6 ps at SS after the route, on the merged-L3 path from
  ``rd_len3`` into ``rq_len3`` through 13 levels of copied cells. Sizing and
  threshold swaps from the SPEF (28 resized, 23 swapped) reached -20 ps, then
  legalisation stopped on DPL-0033, because resized cells stayed locked.
  Buffering moves stop on RSZ-0074.

Weaknesses seen in these trials: held wiring left corner-spacing marks between
re-routed nets and held wires that the router did not report (184 to 254 in a
region check), KLayout DRC was not run on any ECO result, clock leaf nets that
cross new cells are routed again, and the import copies the patched netlist's
structure instead of rewiring base gates.

Second revision as a delta, merge-delta-1 to merge-delta-4
----------------------------------------------------------

merge-eco-1 and the freeze-base trials copied the patched synthesis's cones,
so the ECO carried 319 to 366 gates and a 13-level L3 path of copied cells.
We read that path again before the rewrite. From ``rd_len3`` to ``rq_len3`` it
crossed the carry cells of a 16-bit ripple laid out far from both register
rows, and after sizing it still missed by 20 ps. The patch was then written as
a delta of its own, ``eco/merge_delta.sv``: its inputs are base nets and
register pins named by bind lines, its outputs take over register data pins
and, for the verdict's committed flag, the sinks of ``cm_commit[0]`` that reach
only the changed verdict FIFO and counter registers. ``flow/merge_delta.tcl``
maps it alone with the base's libraries. The script proves the edited
database equal to the patched synthesis at every register input, clock-gate
enable, macro pin and port before it places anything.

That proof failed once, as it should, on a wrong binding. The first delta took
the RD valid bits from ``rq_valid``'s data input, which carries the reset, so
pipe 1's L3 kept its own value during reset where the patch adds. 32 compare
points (``rq_len3`` and ``rq_forward_len3`` of pipe 1) differed. Binding the
RD valid registers and putting the reset into the new flop's input alone fixed
it, at no gate.

merge-delta-1 mapped the sum as a 16-bit ripple of the library's full adder
(93 gates). It was stopped before the route. On placement estimates after
sizing, the worst path read:

.. code-block:: text

                         355.8  355.8   clock network delay (propagated)
        3   10.8  141.9  120.0  475.7 ^ u_engine.rd_len3[17]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1   13.1   73.1   34.2  509.9 v _51328_/Y (INVx3_ASAP7_75t_SL)
        1    2.2   85.6   66.0  576.0 ^ eco_merge_75/CON (FAx1_ASAP7_75t_SL)
      ... 13 more carry stages, 31 to 62 ps each ...
        1    2.4  115.1   43.8 1233.6 v eco_merge_73/SN (FAx1_ASAP7_75t_SL)
        2   10.6  136.8   78.3 1311.9 ^ eco_merge_74/Y (AOI22x1_ASAP7_75t_SL)
                         271.5 1159.5   clock network delay (propagated)
                               -218.8   slack (VIOLATED)

Of the 967 ps from the launch clock, 657 ps are the 15 carry stages (slews of
100 to 135 ps out of the full adder's weak CON output), 154 ps the register and
its inverter, and 78 ps the select into two registers. The capture clock
arrives 84 ps before the launch clock, since ``rq_len3`` sits behind a clock
gate. Wire is a small share: the cells sat between the two register rows, in
the channel west of banks 6 and 7. Logic depth was the cause, so the adder
became a carry select, at 19 more gates: bits 0 to 8 ripple, bits 9 to 15
ripple twice (carry in 0 and 1), and the low carry picks one in the AND-OR
cell that already selects between the sum and pipe 1's own L3.

merge-delta-2 (112 gates and the flop, one inverter more for the take) placed
at -180.8 ps through the new cells and reached +31.8 ps after sizing on
placement estimates, with the commit loop at 57.1 ps. Sizing resized 7 base
inverters on the ``rd_len3`` outputs and swapped the new cells to SLVT where
needed. The route freed 263 changed nets and 477 nets over new cells and held
47,081 as special wiring. Router marks went 2,935, 713 and 690 over the first
iterations and 3 from the 8th to the 64th (1,295 s), all end-of-line keep-out
on M2 between one re-routed net and one held net. Extracted, the result read:

.. code-block:: text

   after    setup SS    -3.3 ps, hold FF     5.2 ps, commit loop    42.1 ps

The worst setup path is the low carry chain (bits 1 to 8) into the high
select, with the capture clock again 79 ps early; 3.3 ps is within reach of
threshold swaps on the select cells, which were still LVT. The commit loop's
path runs from ``cm_forward`` through the race select's retry into the merge
(``eco_merge_10``, OR3, 62 ps) and pipe 1's retry (AND2, 47 ps): the merge
costs 108 ps of the loop's 150 ps reserve on the routed layout.

Two changes followed. The router now stops after 20 iterations, frees the
held nets that its marks name and runs again. A residual setup miss now gets
SLVT twins on the failing paths, which move no wire, and a new extraction,
instead of a sizing round that re-routes. merge-delta-3 freed the marked net
without its wire, and the router stopped on DRT-0218 (no guide), so a freed
net now keeps its wires for the router to rip up.

A sign-off trial (``signoff run signoff/qmv-merge.toml`` on merge-delta-2's
database after the base's final step and GDS, on record-1's base) passed
frozen, equivalence, bench, crossings, coverage, grid, structure, electrical
and macros, and failed three checks:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.003273 ns, u_engine.rd_len3[17]$_DFFE_PP_/QN to u_engine.rq_len3[28]$_DFFE_PP_/D
   FAIL  lvs     shorts: 1 shorts: net2050 to net2252
   FAIL  drc     rule/M2.S.6: 32 of 'Min. corner-to-corner spacing between two M2 : 20nm'
                 rule/M3.S.6: 69 of 'Min. corner-to-corner spacing between two M3 : 20nm'
                 rule/M4.S.2: 2, rule/M5.S.2: 4

The slack matches the script's own extraction to the tenth of a picosecond.
The DRC marks are the held-wiring weakness seen in the freeze-base trials: the
router keeps the spacing to a held wire but not the corner-to-corner rule, and
does not report it. Three ways out were tried:

- merge-delta-5 held nothing and let the router work on every net with its
  wires. Its first iteration alone took 22 minutes and left 2,550 marks, most
  of them in base wiring that sign-off passes, and was stopped.
- merge-delta-6 kept every net within 3 um of a changed net's route guides
  as a signal net (about 18,000) and held the rest. Two iterations took 24
  minutes, and the third stopped on DRT-1231 at a scan-enable pin of a kept
  net (``u_engine.rq_bank[4]``). It was stopped.
- merge-delta-7 routes as merge-delta-2 and then runs a clean-up pass in which
  the routed nets and every net with a wire within 0.5 um of them, on the same
  layer, are signal nets with their wires.

merge-delta-7 and merge-delta-8 stopped in the clean-up pass on DRT-0218: the
route guides stored in the base database miss the pins of about a thousand of
the kept nets, and the router refuses a signal net whose guides do not reach
its pins. Holding those nets as well left the same message for others.

The cause of the marks lies elsewhere. The walker that turns a net's wire
into held shapes (``dbWirePathItr``) returns its segments and vias, but not
the router's patches, the short RECT pieces that fill a minimum area or an
end-of-line gap. The base carries 71,706 of them on 30,903 nets. A held net
therefore showed the router less metal than it has, and new wires came within
the corner spacing of a patch, or onto it (the LVS short). The held wiring now
takes each net's patches from the base's DEF (``eco_hold.def_patches``), and
the clean-up pass is gone. The base's timing ECO, which holds wiring the same
way, writes a DEF of its routed database for the same purpose.

merge-delta-9 ran the whole script with the patches held. The route took
1,057 s and left 18 router marks against held nets (14 end-of-line keep-out,
4 metal spacing). Figures from the script's own extraction:

.. code-block:: text

   before   setup SS     1.3 ps, hold FF     6.3 ps, commit loop   149.9 ps
   after    setup SS    -2.4 ps, hold FF     5.4 ps, commit loop    40.8 ps
   residual round 0, 54 cells on failing paths, 37 swapped to SLVT
   residual round 1, 32 cells on failing paths, 28 swapped to SLVT
   residual setup SS     0.3 ps, hold FF    -1.2 ps, commit loop    66.0 ps
   cells added 114, removed 14, moved or resized 70

The hold miss is a scan link (``rd_path[19]`` QN to ``rd_path[2]`` SI) with
no cell on it, whose capture clock arrives 30 ps after its launch clock; the
swaps reached cells on the launch side of other paths through it. The residual
step now leaves cells with under 10 ps of hold slack and clock cells alone.
merge-delta-10 ran with that change and the same route (18 router marks):

.. code-block:: text

   after    setup SS    -2.4 ps, hold FF     5.4 ps, commit loop    40.8 ps
   residual setup SS     0.1 ps, hold FF     5.4 ps, commit loop    40.8 ps
   cells added 114, removed 14, moved or resized 26

No sign-off run has judged merge-delta-10.

A sign-off run on merge-delta-9's database as routed, before the residual
swaps, now passes LVS (the short is gone with the patches), frozen,
equivalence, bench, macros, coverage and gate simulation. It fails setup by
2.4 ps (``cm_commit[2]`` into a state bank's write data) and DRC:

.. code-block:: text

   fail rule/M2.S.6: 32 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (47.25, 83.26) ...
   fail rule/M3.S.6: 71 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (52.91, 80.25) ...

The corner marks stand where merge-delta-2 had them, so the patches were not
their cause. The router does not check this rule against held wiring, and
its own marks (18) do not include them. What is left to try: a clean-up pass
whose kept nets get route guides made from their own wires, since the stored
guides miss their pins (DRT-0218), or a re-route of every net in the region
of the change from fresh global-route guides.

+------------------------+----------------+----------------+----------------+
| figure                 | merge-eco-1    | merge-delta-2  | merge-delta-9  |
+========================+================+================+================+
| gates added            | 366            | 113            | 113            |
+------------------------+----------------+----------------+----------------+
| flops added            | 1              | 1              | 1              |
+------------------------+----------------+----------------+----------------+
| cells added + moved    |                | 121            | 184            |
+------------------------+----------------+----------------+----------------+
| setup SS (ps)          | -295.9         | -3.3           | +0.3           |
+------------------------+----------------+----------------+----------------+
| hold FF (ps)           | 4.4            | 5.2            | -1.2           |
+------------------------+----------------+----------------+----------------+
| commit loop (ps)       | 6.8            | 42.1           | 66.0           |
+------------------------+----------------+----------------+----------------+
| router marks           | 0              | 3              | 18             |
+------------------------+----------------+----------------+----------------+
| sign-off DRC marks     | not run        | 107            | 103            |
+------------------------+----------------+----------------+----------------+
| sign-off LVS           | not run        | 1 short        | clean          |
+------------------------+----------------+----------------+----------------+

Run of record, record-2
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
09b61ae with an empty build folder. The base signed off (SIGNOFF PASS, 28
checks), its own checks passed with the two listed misses, and each of its
116 sign-off figures equals record-1's but for one simulation's run time.
Stage times: synthesis 43 s, floorplan 35 s, placement 175 s, scan 10 s,
clock tree 299 s, global route 724 s, detailed route 3,408 s, timing ECO
118 s, final 18 s, sign-off 705 s. The command then went on to the second
revision, and its ECO was stopped at the start, since at that commit its
route was known to leave DRC marks (merge-delta-2). ``make handoff-revision
BUILD_DIR=build/qmv`` then built the base's views in the same clone and
passed its read-back check, with the same figures as record-1's.

Second revision: a route that sees every wire it keeps
------------------------------------------------------

Why the router marks the routed base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route-probe-1 read record-1's ``8_final.odb`` in a fresh session, made no
edit, and ran ``detailed_route -droute_end_iter 1`` at 4 threads. With wires
in the database the router runs its first three iterations in its incremental
mode, which routes only nets without wires. Iteration 0 took 24 minutes and
left 558 marks; iteration 1 took 26 minutes and left all 558. Every mark is a
metal spacing mark on M1 or M2, and every one has a net with a non-default
rule on one side (the clock tree's ``CTS_NDR_*`` rules, double spacing, on
196 nets):

=====  =======================================  =====
layer  other side                               marks
=====  =======================================  =====
M2     VDD or VSS rail                          295
M1     VDD or VSS rail                          192
M2     a signal net without a rule              39
M1     a cell's own shape                       32
=====  =======================================  =====

The same probe on ``7_route.odb`` (the router's own output, before the timing
ECO and final steps) counted the same marks at every tenth of iteration 0
until it was stopped at 60%, so no later step causes them. The marks sit at
the clock nets' pin-access vias, which the base's router placed at the kit's
spacing; read back from the database, the wires are held to the rule's doubled
spacing. Sign-off passes the same geometry. The 2,550 marks of merge-delta-5,
which was stopped after its first iteration, included these.

The fix (``flow/eco_route.py``): a net that keeps its wires loses its
non-default rule for the route and takes it back after; a net that is routed
again keeps its rule. New wires beside a kept clock net are therefore held to
the kit's spacing, not to the tree's doubled spacing. This is listed as a
weakness in the README.

This rule handling was changed later: the rules now take the kit's spacing on
M1 and M2 only, for the route, and keep the doubled spacing on M3 and above,
after the second revision's new wires were found beside the clock trunk on
trial sp2 (``runs/spares.rst``, Why the second revision took hold from the
scan hop).

Attempt 1: the incremental route as OpenROAD intends it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

merge-delta-11 (trial folder t11, 8 threads, record-1's base, the committed
delta): one session on the routed base; ``global_route -start_incremental``;
the edits, placement and sizing as before; the wires of the changed nets and
of every net on a new, moved or resized cell destroyed (268 nets);
``global_route -end_incremental``; fill back; then ``detailed_route`` with
the 47,558 other routed nets kept as signal nets with their wires. Nothing is
held as special wiring any more, in either ECO stage.

======================  ========  ======
iteration               marks     time
======================  ========  ======
0 (incremental)         1,983     6.0 m
1                       145       6.0 m
2                       112       0.4 m
3                       4
4                       0
======================  ========  ======

Iteration 0 routes the new nets across the kept wiring (short 885, end-of-line
keep-out 485, end-of-line 99, spacing 115, cut spacing 186, recheck 213), and
the later iterations rip up and route again around the marks only. The route
took 935 s in all and the whole ECO script 1,225 s. Figures from the script's
own extraction, against the base:

=====================  ===========  ===============
figure                 base         merge-delta-11
=====================  ===========  ===============
setup SS (ps)          +1.3         +0.7
hold FF (ps)           +6.3         +5.9
commit loop (ps)       149.9        39.7
cells added            -            114 (113 gates, 1 flop)
cells removed          -            14
cells moved, resized   -            7
nets re-routed         -            268 freed
router marks           0            0
residual swaps         -            none needed
=====================  ===========  ===============

The count of kept nets that the router changed in its later iterations was
added to the script after this run (``eco_route.fingerprints``); the record
run gives it.

A sign-off run (``signoff run signoff/qmv-merge.toml``, whole) on merge-delta-11
after the final step passed routing, DRC, LVS, macros, frozen, slack (36 of
36 items, both modes, SS, TT and FF, extracted), bench, coverage, mutants,
gate simulation, rtl, IR drop and the goals. The corner marks of the
held-wiring route are gone. It failed only equiv: 40 registers of the receive
pipes' tag and hash logic (``u_rx0.s1_ctag_part``, ``s1_hash_part`` and the
like, XOR trees of the CRC units) were left undecided at the solver's
conflict limit, between the layout and the patched synthesis. The change does
not touch those cones: the patched synthesis maps them afresh, differently
from the base synthesis whose mapping the layout keeps, and merge-delta-9's
trial had decided the same pairs. The revision's netlist for sign-off is now
the ECO's own, written by ``flow/eco_merge.py`` after the delta import and
the sweep, before any sizing (``build/qmv-merge/1_eco.v``). The script proves
it equal to the patched synthesis at every sink, sign-off's rtl check proves
it against the patched RTL, and its equiv check proves the layout against it.
On merge-delta-11's layout with that netlist (merge-delta-12, the same script
stopped before the route), ``--only rtl,equiv,size,structure,design`` passed
all five, with the base's note that 143 of 22,993 rtl compare points rest on
20,000 random cycles.

The base's timing ECO uses the same route (``flow/eco_apply.py``). forced-eco-2
made record-1's timing ECO change nets with ``ECO_HOLD_MARGIN=7`` (4 hold
buffers, 2 twin swaps, 8 nets changed) and routed them with every other net
kept: 8 nets, 0 router marks, no kept net changed by the router, 995 s for the
route (its first iteration passes over the whole die) and 1,008 s in all. No
sign-off run has judged that database; the run of record's timing ECO changes
no net.

Run of record, record-3, and release 1.0
----------------------------------------

record-3 is one uninterrupted ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
MERGE_SIGNOFF_FLAGS=--record`` in a fresh clone of bb8d8e6 with an empty build
folder. It took 7,468 s and ended with exit 0:

- ``qmv``: SIGNOFF PASS, 28 checks passed (not applicable: frozen, antenna,
  rebuilt, levels, faults, and record, which was written).
- ``qmv-merge``: SIGNOFF PASS, 29 checks passed (not applicable: antenna,
  rebuilt, levels, faults, and record, which was written).
- Own checks: every one passed except the three listed misses
  (``own:layout``, ``own:commit_loop``, ``own:merge_layout``).

Stage times (from the outputs' times):

===========================================  ======
stage                                        s
===========================================  ======
base synthesis                               44
floorplan                                    35
placement                                    194
scan                                         9
clock tree                                   284
global route and repair                      541
detailed route                               3,245
timing ECO (no net changed)                  92
final and GDS                                13
base sign-off                                608
base own checks and picture                  268
second revision: patched copy and synthesis  45
delta mapping                                3
ECO script (its own log: 1,233 s)            1,124
final and GDS                                125
second revision sign-off                     679
second revision own checks and picture       159
===========================================  ======

The base did not repeat record-2 exactly. Its placement differs in one cell:
``_52155_`` (an inverter) is mirrored (MY) where record-2 has it unmirrored,
with every location equal; ``optimize_mirroring`` is the step that sets it.
The tree's hold buffers then differ in 34 placements, and the routes after.
The base's figures moved within the record check's 2%: setup +0.7 ps (record-2
+1.3), hold +7.1 ps (+6.3), commit loop 148.5 ps (149.9), wire 368,220 um
(368,234), clk_core insertion 358.2 ps (358.0), commit-register skew 38.7 ps
(38.6). The claim that runs repeat exactly at a fixed thread count therefore
holds from the clock tree on (record-1 and record-2), not for placement; the
cause inside ``optimize_mirroring`` was not found.

The second revision on record-3's base, against the base:

=========================  ==========  ===================================
figure                     base        qmv-merge
=========================  ==========  ===================================
gates and flops added      -           113 gates, 1 flop (sign-off goals)
cells added                -           114 (7 of them swapped to SLVT)
cells removed              -           14
cells resized or moved     -           7 (new master, same place)
nets re-routed             -           268 freed, 66 kept nets changed by the router
router marks               0           0 (839 s, one route)
setup SS (ps)              +0.7        -8.1 after the route, +0.5 after 7 residual swaps
hold FF (ps)               +7.1        +6.3
commit loop (ps)           148.5       40.1 (reserve 0 for this revision)
sign-off routing rules     0           0 over the whole die
sign-off DRC               0           0 in the 50 of 247 windows drawn
LVS                        clean       clean
IR drop                    13.4 mV     13.5 mV
=========================  ==========  ===================================

Sign-off's setup and hold on the second revision: +0.5 ps and +23.3 ps at SS,
+93.9 ps and +12.1 ps at TT, +143.6 ps and +6.3 ps at FF in ``func``; ``shift``
has +482.9 ps of setup at SS and the same hold. Excerpt of its layout checks
(``build/signoff/qmv-merge/report.json``)::

    routing  pass  opens: 0 of 47828 signal nets open
    routing  pass  rules: 0 violations
    routing  pass  shorts: 0 shorts
    drc      pass  deck: ran 258 rules; markers in .../drc/violations.txt
                   figure drc_violations 0
                   note: the deck ran on 50 of the die's 247 windows; --seed
                         draws others
                   note: 39261 markers lie in 18 rules that stock blocks break
                         too, and are not judged
    lvs      pass  opens: 0 of 47830 nets open; shorts: 0 shorts
    goals    pass  eco_cells 114 (at most 400), eco_flops 1 (1 to 2),
                   eco_gates 113 (at most 149)

The residual step was needed here and not in merge-delta-11, whose base was
record-1's: the route around the change differs with the base's wiring.
``doc/images/qmv_merge_eco.png`` (``make eco-picture``) shows record-3's new
and changed cells over the base placement.

After the run, ``signoff run --release`` in the same clone gave SIGNOFF PASS
for ``qmv`` (29 checks, record included) and ``qmv-merge`` (30), with the
release bars met. ``make handoff`` built and checked the base's views. For the
second revision, the views' rule on ``8_final.gds`` fell to the base's own
rule (both exist for ``build/qmv-merge``), which started the base's flow from
synthesis in the second revision's folder; it was stopped at placement, and
its synthesis had overwritten the patched one. The views now only test that
the final database and GDS exist (``handoff-final``). ``make merge-synth``
rebuilt the patched synthesis, identical to the earlier one byte for byte, and
``make handoff`` at e25eb4c built and checked the second revision's views
without touching its final database, which is the one that sign-off passed
(00:41 in the run). The base's make rules and ``flow/merge.mk`` still both
name ``build/qmv-merge/7_eco.odb`` and ``8_final.gds``: a make of the base's
targets with ``BUILD_DIR=build/qmv-merge`` runs the base's recipes there.


Base rules in a revision folder
-------------------------------

The base's stage rules are written against ``BUILD_DIR``, and
``flow/merge.mk`` names the same files in ``build/qmv-merge`` (``7_eco.odb``,
``8_final.gds`` and their stamps). With ``BUILD_DIR=build/qmv-merge`` the
base's recipes took over, so ``make route BUILD_DIR=build/qmv-merge`` or
``make final BUILD_DIR=build/qmv-merge`` synthesised the base RTL into the
revision's folder and went on from there, as the hand-off did at bb8d8e6.

The Makefile now lists the revision folders in ``REVISION_DIRS``
(``build/qmv-merge`` and the planned ``build/qmv-fix``). For such a folder the
base's stage rules are not defined, and a stage target, or a file there
without a rule of the revision's own, stops before any tool starts::

    $ make route BUILD_DIR=build/qmv-merge
    Makefile:65: *** route: build/qmv-merge is the folder of revision qmv-merge,
    where the base stages do not run; use make merge-final.  Stop.

Synthesis is the one stage kept there, for ``make merge-synth``, which runs it
in the revision's folder with the patched files on the command line.

We checked it in a scratch clone with an empty build folder, with ``YOSYS``,
``OPENROAD`` and ``PYTHON_EXE`` pointed at a script that logs each call and
fails:

- ``make final``, ``make route`` and ``make synth`` with
  ``BUILD_DIR=build/qmv-merge``, and ``make build/qmv-merge/7_route.odb`` with
  the same folder, stop with the message at once. No tool is called and the
  build folder stays empty. At 37da499 each of them called Yosys on the base
  RTL in ``build/qmv-merge``. ``make synth`` in the base folder still calls it.
- ``make handoff BUILD_DIR=build/qmv-merge`` stops, as at 37da499, on the
  missing final database, without a tool. With the hand-off rules of bb8d8e6
  and a base final database present, ``make -n handoff-revision
  BUILD_DIR=build/qmv-merge`` planned the base's flow from synthesis. It now
  stops on ``build/qmv-merge/1_synth.v`` with the message.
- Dry runs (``make -n``) at 37da499 and after the change, each from an empty
  build folder, print the same commands for ``signoff``, ``merge-final``,
  ``merge-signoff``, ``merge-synth``, ``merge-delay``, ``handoff``,
  ``handoff BUILD_DIR=build/qmv-merge`` (with a dummy final database and GDS in
  ``build/qmv-merge``, no base stage planned), ``ci``, ``merge-own-checks``,
  each own check of the revision and ``unit-picture`` with
  ``BUILD_DIR=build/qmv-merge``, ``eco-picture`` and the base's stages. The
  four overriding-recipe warnings of each make with
  ``BUILD_DIR=build/qmv-merge`` are gone.
- One plan changed. ``make merge-final BUILD_DIR=build/qmv-merge`` planned the
  base's flow from synthesis to detailed route in the revision's folder,
  because the ECO's own make inherits ``BUILD_DIR``. It now plans the same
  commands as ``make merge-final``.

Note that ``make -n signoff`` runs ``signoff run`` itself, because the same
recipe line calls make. Its results were the same in both dry runs.
