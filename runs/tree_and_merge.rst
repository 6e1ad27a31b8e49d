Commit-register spread, clock-pin slew, and the merge rule laid out
===================================================================

record-13 left three things of release 1.4 undone: its tree stage came out
with the commit registers spread over 35.3 ps (base) and 36.8 ps (second
revision) against the 30 ps of the commit-loop budget, with one grade clock
pin at 62.05 ps of slew at TT against the kit's 60 ps, and the second and
third revisions as laid out kept release 1.3's merge rule. This record covers
the causes, the repairs and the runs that tried them. Every figure names the
run or the database that gave it.

The commit registers' spread
----------------------------

The tree stage of record-13 was run again from record-13's own scan database
(same placement) in a scratch folder, once with release 1.3's scan_en section
(no port buffer, ``repair_design`` without margins) and once as released, and
the commit registers' late arrivals were read at SS with the wires estimated
on M5, as the stage estimates them (``set_wire_rc -clock -layer M5``):

.. list-table::
   :header-rows: 1

   * - tree stage
     - cells on scan_en
     - commit registers, earliest to latest
     - spread
   * - release 1.3's scan_en section
     - 328
     - ``cm_forward[180]`` 321.3 ps to ``cm_base_credit[24]`` 354.1 ps
     - 32.9 ps
   * - record-13's
     - 146
     - the same registers, at the same arrivals
     - 32.9 ps

The two trees are equal at every commit register: the scan_en changes did not
move the tree. record-12 and record-13 built this same tree from the same
placement, and sign-off read 29.3 ps and 35.3 ps on it. The tree itself is
already over the budget, and the routes decide a few ps either way.

The spread has a plain structure. The 174 ungated commit registers (the
forward copies and the commit flags) hang on leaves of the register tree, the
365 enabled ones behind three clock gates (``_52886_``, ``_52887_``,
``_52906_``), and the gated branches come out later:

.. list-table::
   :header-rows: 1

   * - commit registers (record-13's tree, SS, M5 estimate)
     - count
     - earliest
     - mean
     - latest
   * - on the register tree
     - 174
     - 321.3 ps
     - 327.7 ps
     - 336.4 ps
   * - behind ``_52906_``
     - 111
     - 337.3 ps
     - 341.3 ps
     - 347.1 ps
   * - behind ``_52887_``
     - 127
     - 339.1 ps
     - 343.3 ps
     - 350.7 ps
   * - behind ``_52886_``
     - 127
     - 336.7 ps
     - 344.4 ps
     - 354.1 ps

In the grade's tree the order is the other way round: its gated commit
registers come first (297.3 to 320.3 ps) and its ungated ones last (310.1 to
333.8 ps), 36.5 ps in all.

Repairs tried on these trees, each in a scratch tree stage:

- A buffer ahead of each early leaf's commit registers, as the early port
  registers get. A BUFx4 there added 25 ps or more and moved them past the
  latest ones, so a second round found other leaves early: 43.2 ps after two
  rounds.
- A gate taking its clock further up its buffer chain, or behind a buffer of
  its own. Each step moves all of a gate's registers by 25 ps or more: in the
  base no step made the spread smaller, and in the grade one buffer took it
  from 36.5 to 31.2 ps while the other two gates' steps made it worse (42.6
  and 43.6 ps).
- Each early or late commit register moved to another leaf of its own gate
  (or of the register tree) whose registers arrive inside an 18 ps window,
  within 20 um of the leaf's buffer: 33 registers found such a leaf in the
  base and the spread stayed at 29.8 ps; 9 in the grade, 35.2 ps.
- Larger clock gates for the three commit gates: ICGx2 gave 29.8 ps in the
  base (3.1 ps better), ICGx3 30.9 ps and ICGx5 34.1 ps.

What the tree stage does now (``flow/cts.tcl``, COMMIT REGISTERS WITHIN THE
LOOP'S SKEW): the clock buffers above the latest and the earliest commit
registers are sized, one step at a time. The leaf buffer of the latest
register takes the next larger size, or else the next buffer up its chain,
and the leaf buffer of the earliest register the next smaller size; a step
stays only when the measured spread falls, and the steps end at 20 ps or
when none helps. On record-13's placement:

.. code-block:: text

   base:  cts: 539 commit registers over 29.0 ps, from u_engine.cm_forward\[125\]$_DFF_P_ to u_engine.cm_base_credit\[24\]$_DFFE_PP_
          cts: 539 commit registers over 21.3 ps after 7 clock buffers were sized
   grade: cts: 539 commit registers over 36.5 ps, from u_engine.cm_entry\[156\]$_DFFE_PP_ to u_engine.cm_commit\[1\]$_DFF_P_
          cts: 539 commit registers over 19.6 ps after 6 clock buffers were sized

(The stage's own measure is the sign-off helper's, midway between early and
late arrival, so it reads 29.0 ps where the late arrivals above spread over
32.9 ps.) Every step took a BUFx12 to a BUFx16f, and one grade leaf a BUFx8
to a BUFx10; the port registers stayed where the port budgets put them
(base: -19.9 to +24.1 ps of the mean at SS, grade: -16.8 to +23.2 ps).

The grade's clock-pin slew
--------------------------

The grade's tree builder hung ``u_tx.tx_gnt$_DFF_P_`` directly on
``clknet_3_2_0_clk_core_regs``, a level-3 net of the register tree whose
driver stands at (77.6, 38.1) um, 65 um from the flop at (109.7, 4.9) um and
beside eight leaf buffers. On record-13's grade tree database its clock pin
read 74.5 ps of slew at SS with placement estimates, where every other
register clock pin read 49.7 ps at most, and record-13's sign-off read 62.05
ps at TT. In the base the same flop hangs on a leaf of four pins. The tree
builder put it there; nothing in the scan_en changes did.

The tree stage now gives every register clock pin that reads over 55 ps of
slew at SS a buffer of its own beside it, once after the tree is built and
again after the registers are moved (CLOCK PIN SLEW). In the grade it found
that one pin:

.. code-block:: text

   cts: clock pin u_tx.tx_gnt$_DFF_P_/CLK at 74.8 ps of slew on clknet_3_2_0_clk_core_regs takes a buffer of its own

tree-fix-1
----------

tree-fix-1 built the base and the grade again from record-13's scan
databases (placement unchanged) with these two repairs and the bound of the
next section, at 8 threads (the grade at 6), and signed both off at the
stage inputs that built them.

.. list-table::
   :header-rows: 1

   * - figure
     - base, record-13
     - base, tree-fix-1
     - grade, record-13
     - grade, tree-fix-1
   * - commit registers' spread (own check, SS, extracted)
     - 35.3 ps
     - 24.9 ps
     - 32.2 ps
     - 23.2 ps
   * - worst clock-pin slew at TT (sign-off)
     - (passed)
     - 41.2 ps at ``rd_bank[9]``
     - 62.05 ps at ``tx_gnt``
     - 45.2 ps at ``s2_data[53]``
   * - port skew in ``func`` (limit)
     - 27.5 ps (44.4 ps)
     - 32.2 ps (44.4 ps)
     - 28.1 ps (41.65 ps)
     - 31.9 ps (41.65 ps)
   * - commit loop (reserve)
     - 163.6 ps (150 ps)
     - 179.8 ps (150 ps)
     - 97.5 ps (80 ps)
     - 92.4 ps (80 ps)
   * - setup SS, hold FF
     - +10.2 ps, +9.09 ps
     - +8.6 ps, +8.80 ps
     - +8.0 ps, +8.25 ps
     - +12.9 ps, +8.54 ps
   * - clk_core insertion (listed to 370 ps)
     - 357.1 ps
     - 357.5 ps
     - 362.4 ps
     - 362.4 ps
   * - power at TT
     - 177.6 mW
     - 177.8 mW
     - 189.3 mW
     - 189.4 mW

The base gave ``SIGNOFF PASS qmv: 29 passed``. The grade's first sign-off
failed ``clocks`` only on its pending row for the TT slew, which no longer
matched a miss (``nothing fails under the pending row``); with the row gone,
and the ``reset_both`` rows gone since the locked testbench changed, its
bench, coverage, mutant and gate-level runs had all passed in the same run.
Every own check of both passed, the commit-register spread without a listed
bound.

The merge rule laid out
-----------------------

The second revision's rule is the requirements' again: a same-tag pair
merges whatever its L3 sum. Pipe 1's L3 copies take the low 16 bits of the
pair's sum and a second new flop (``rq_pair_carry_n``) its seventeenth, whose
weight is added to pipe 1's credit after its unit, saturating as the units'
own sums do (``eco/merge_rtl.patch``, PAIR CARRY). b62d9e6 had the same RTL
patch and missed the specification's size and timing; release 1.3's rule is
kept in ``eco/release_1_3`` and runs at 19ba964.

Attempts, each with its best figure:

.. list-table::
   :header-rows: 1

   * - attempt
     - base
     - change to the ECO
     - gates after sizing (under 150)
     - setup through the new cells, placed
   * - 1 (b62d9e6)
     - release 1.3's tree database
     - the pair carry mapped from its expression (a six-level chain)
     - 155 (12 repair buffers)
     - -122.7 ps
   * - 2a (probe)
     - record-13's routed base
     - the step written as cells, four levels after the credit; bit 23's
       carry from an AND of bits 20 to 22
     - 156 (12 repair buffers)
     - -79.6 ps
   * - 2b (probe)
     - record-13's routed base
     - drivers on the change's nets sized before any buffer, no wire split
       for its length; ``committed_0_n`` driven by a NOR2x2 beside
       ``cm_commit[0]``, whose 22 sinks it takes
     - 146 (none)
     - -79.6 ps
   * - 3 (merge-layout-1)
     - tree-fix-1, whose tree and route stages hold the paths from the RQ
       registers into pipe 1's credit to the loop's 150 ps reserve
     - bit 9 of the pair sum selected with the high bits (its own full adder
       put it 112 ps after the carry into it, the worst path at 4.4 ps)
     - 147 before the route, 148 with one hold buffer
     - +21.1 ps

The probes stopped before the route (``MERGE_STOP_BEFORE_ROUTE=1``). In the
probes the worst path through the new cells started at the RQ entry
(``rq_entry[70]``), not in the loop: the unit's credit arrived at 1,062 ps
of the 1,136 ps required, since the base held only the loop to its reserve.
In tree-fix-1 the same paths keep 177.2 ps at the tree stage (RQ to pipe 1's
credit in ``5_cts_report.txt``).

merge-layout-1 is ``make merge-final`` on tree-fix-1's base:

.. code-block:: text

   eco_merge: patch: 145 gates (1 of them copies and inverters for the takes) and 2 flops, against the specification's under 150 and at most 2
   eco_merge: edited check: all 15969 sinks equal to the patched netlist
   eco_merge: placed   through new cells  -119.7 ps before sizing,    21.1 ps after, commit loop    21.1 ps
   eco_merge: after    setup SS   -17.6 ps, hold FF     6.9 ps, commit loop    14.7 ps
   eco_merge: residual: 6 cells swapped to SLVT
   eco_merge: residual setup SS     2.1 ps, hold FF     6.9 ps, commit loop    14.7 ps
   eco_merge: hold: 1 endpoints repaired with 1 buffers
   eco_merge: hold     setup SS     1.8 ps, hold FF     8.5 ps, commit loop    14.6 ps
   eco_merge: cells added 150, removed 13, moved or resized 23
   eco_merge: gates added 148 (hold buffers 1), against the specification's under 150

The route took 38.7 ps of setup from the placed estimate, where the base's
flow keeps 10 ps for that step; six SLVT swaps on the failing paths gave it
back. The revision keeps 1.8 ps of setup at SS on the ECO's own extraction.

fix-layout-1
------------

fix-layout-1 is ``make fix-final`` on merge-layout-1: the third revision's
counter change mapped onto spare cluster 27 of the new second revision,
metal-only.

.. code-block:: text

   eco_fix: before   setup SS     1.8 ps, hold FF     8.5 ps, commit loop    14.6 ps
   eco_fix: detailed route: 18 nets, 1 routes, 1462 s, router marks 0
   eco_fix: after    setup SS     1.8 ps, hold FF     8.6 ps, commit loop    14.6 ps
   eco_fix: cells added, removed, moved or resized: 0; cells rewired: 12

Sign-off of fix-layout-1 passed 29 checks, ``frozen`` against the second
revision among them: setup +1.8 ps at SS and hold +8.56 ps at FF, extracted.
Its ``record`` check failed on figures that record-12 recorded before
``scan_en`` was timed and the merge rule widened (timed endpoints 37,925
against 30,834, the bench's merges 564 against 546); merge-layout-1's failed
on its size goals against record-13's recorded 122 gates and 1 flop. Only a
run with ``--record`` writes those figures, and none of these runs is a run of
record.

These development runs did not include ``make signoff`` as one command from
an empty build folder in a clean clone, nor ``signoff run --release``;
``make handoff`` ran on their four final databases in this checkout.
record-14, below, is that run.

With the grade's TT-slew row gone from ``signoff/pending``, ``signoff run
signoff/qmv-1200.toml --only clocks`` on tree-fix-1's grade passed (16 of 16
items). The grade's sign-off was next run as a whole in record-14.

record-14, release 1.4's run of record
--------------------------------------

record-14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
MERGE_SIGNOFF_FLAGS=--record FIX_SIGNOFF_FLAGS=--record
GRADE_SIGNOFF_FLAGS=--record`` from an empty build folder in a clean clone of
9008744, the commit after the development runs above, on an Intel Xeon
(family 6, model 106, stepping 6) with 15 cores. It took 14,877 s (4 h 08
min) and exited 0; the largest process peaked at 22.9 GB.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup at SS
     - hold at FF
     - commit loop
     - commit registers
   * - ``qmv``
     - SIGNOFF PASS, 28 checks, ``record`` written
     - +8.6 ps
     - +8.80 ps
     - 179.8 ps
     - 24.9 ps
   * - ``qmv-merge``
     - SIGNOFF PASS, 29 checks, ``record`` written
     - +1.8 ps
     - +8.46 ps
     - 14.6 ps
     - 25.7 ps
   * - ``qmv-fix``
     - SIGNOFF PASS, 29 checks, ``record`` written
     - +1.8 ps
     - +8.56 ps
     - 14.6 ps
     - 25.7 ps
   * - ``qmv-1200``
     - SIGNOFF PASS, 29 checks, ``record`` written
     - +12.9 ps
     - +8.54 ps
     - 92.4 ps
     - 23.2 ps

Every own check of the four passed, the clk_core insertion delay (357.5 ps
in the base, 362.4 ps in the grade) within its listed 370 ps. Every figure in
the four sign-off reports equals the development runs' (tree-fix-1,
merge-layout-1, fix-layout-1), read from both ``report.json`` files of each
level, and ``flow/fingerprint.py`` gives the same fingerprint for each final
database. The base's and the grade's floorplan, placement and scan databases
equal record-13's (``runs/fingerprints_record-14.txt``), though record-13 ran
on an AMD EPYC (family 25, model 1); the later stages changed recipes between
the two runs and were not compared across the two CPU models.

The base's timing ECO met a stuck route: the router stopped with
``DRT-1231`` on the scan-enable pin of
``u_engine.verdicts[0].fifo.storage[6][50]`` after 418 s, the ECO listed
net4396 and its make rule ran the ECO again from the start with that net
routed too, which passed (36 nets routed, 0 router violations, 1,340 s).
tree-fix-1's base ECO had stopped on the same pin and was rerun the same
way. The second revision's ECO routed 366 nets in 1,499 s and, after its
residual round, 38 in 1,351 s, both with 0 router marks; the third
revision's 18 nets, as in fix-layout-1.

The recorded figures were committed as 40136d1, the release commit; its
stage inputs are 9008744's, so the clone was moved to it without a rebuild.
There ``make handoff`` built and checked the views of all four levels
(``doc/integration.rst``), and ``signoff run --release`` ran on each level
with an ``--out`` of its own. The first attempt started the four release
runs and the hand-off at once: the machine ran out of its 47 GB, the kernel
ended the base run's routing-check process (``openroad exited with -9``, an
error in ``routing``), and the second revision's ``rtl`` check, more than
50 minutes in, came back with a lower conflict limit (100 against sign-off's
3,000) and an optimised reading of the RTL, and failed with 147 registers'
next states differing and two RTL registers (``cm_forward[35]``,
``cm_forward[36]``) without a partner. The record run had proved the same
netlist against the same RTL (6,866 of 7,009 registers proved, the rest
equal in 64 random runs). All four runs were stopped and made again, at most
two at a time:

.. list-table::
   :header-rows: 1

   * - level
     - release run
   * - ``qmv``
     - SIGNOFF PASS, 29 checks, ``record`` among them (``rtl`` 7 of 7)
   * - ``qmv-merge``
     - SIGNOFF PASS, 30 checks, ``record`` among them (``rtl`` 7 of 7)
   * - ``qmv-fix``
     - SIGNOFF PASS, 30 checks, ``record`` among them (``rtl`` 7 of 7)
   * - ``qmv-1200``
     - SIGNOFF PASS, 30 checks, ``record`` among them (``rtl`` 7 of 7)

Why the crowded run's ``rtl`` check chose the weaker settings was not
looked into further than its work folder (an ``optimised`` reading folder
with an empty log, and the lower limit in its command); the check ran once
at the crowded load and once alone, and only the run alone is counted.
