Spare cells and the metal-only fix
==================================

These are the trials of release 1.1's flow on this machine (AMD EPYC, family
25, model 1, 15 cores). None of them is a run of record: each ran in the
development checkout's build folder, some stages by hand.

Trial sp: the base with 54 clusters
-----------------------------------

``make BUILD_DIR=build/sp THREADS=6 final`` with the first form of
``flow/spares.tcl`` (54 clusters, none in the rows above and below the macro
columns), then sign-off of its final database with a copy of
``signoff/qmv.toml`` that names build/sp.

.. list-table::
   :header-rows: 1

   * - figure
     - record-5 (no spares)
     - trial sp
   * - setup at placement
     - 37.4 ps
     - 34.8 ps
   * - hold buffers of the tree stage
     - 8,813
     - 9,398
   * - global route: setup SS, hold FF, commit loop, worst slew
     - 25.6, 13.1, 175.0 ps, 77%
     - 26.5, 12.8, 175.1 ps, 79%
   * - timing ECO: before, after
     - -3.2 ps, +14.7 ps (one resize)
     - +20.4 ps, +20.4 ps (one cell added, two nets routed in 1,140 s)
   * - sign-off setup SS, hold FF
     - +14.7 ps, +5.2 ps
     - +20.7 ps, +7.6 ps
   * - routed cells, cell area, utilisation
     - 45,800, 6,372 um2, 58.2%
     - 47,301, 6,489 um2, 58.8%
   * - wire length, vias
     - 364,415 um, 452,005
     - 368,870 um, 458,198
   * - power at TT, static IR drop
     - 177.1 mW, 13.1 mV
     - 177.3 mW, 13.1 mV
   * - clk_core port skew at SS (limit 44.4 ps)
     - 40.6 ps
     - **50.3 ps**
   * - sign-off
     - PASS
     - FAIL on ``clocks`` alone (27 passed; the record check had no row)

The spares cost 1.2% of wire length, 1.8% of cell area (756 spares and 585
more hold buffers) and 0.6 points of utilisation. Setup and hold came out
better than in record-5, which we do not read as a gain from the spares: the
run differs from record-5 at every stage from placement on.

The port-skew miss was the second verdict FIFO's 64 output registers, behind
one clock gate (``_52956_``). The tree builder fed that gate through two
delay buffers more than the first FIFO's gate, and its registers arrived
50.3 ps after the mean at SS. The tree stage then only delayed early port
registers, so nothing could mend late ones.

``make check-spares`` on the placed and routed databases passed every item
but the reach: ``u_engine.cm_forward[14]`` and ``[15]``, in the rows under
the second bank column, were 11.3 and 11.0 um from the nearest spare.

Changes from trial sp
---------------------

- Each strip above and below a macro column that is tall enough gets one LVT
  cluster (five more, 59 in all).
- A clock gate whose port registers come more than 25 ps after the mean takes
  its clock from further up its buffer chain, and single late port registers
  on the free tree do the same. Run on trial sp's scan database (spc), the
  gate moved from 42.8 to 14.0 ps after the mean, 33 registers moved, and the
  latest port register went from 45.7 to 35.0 ps after the mean in the tree
  stage's estimate.

The second revision on trial sp
-------------------------------

``make merge-final MERGE_BASE_DIR=build/sp THREADS=8``. The first try stopped
in the sizing step with RSZ-3006: repair_design wanted to buffer the 44-sink
net that takes over ``cm_commit[0]``'s loads, and its base loads were marked
do-not-touch. With the loads of new nets left free (their output nets still
marked), the ECO ran through.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold FF
     - commit loop
   * - base (extracted)
     - 20.7 ps
     - 7.6 ps
     - 171.1 ps
   * - placed, after sizing
     - 39.1 ps through new cells
     -
     - 92.4 ps
   * - routed (282 nets freed, 68 kept nets moved, 981 s)
     - -16.7 ps
     - 3.0 ps
     - 68.3 ps
   * - after 3 threshold swaps
     - 11.3 ps
     - 3.0 ps
     - 68.3 ps

130 cells were added (113 gates, the new flop and its scan-hop hold buffer,
and the rest from slew repair), 12 removed and 3 swapped; no spare was taken
(``make check-spares BUILD_DIR=build/qmv-merge`` passed every item but the
reach, which failed as on the base).

The third revision on it
------------------------

``make fix-final THREADS=8`` on that database. The first try ran the router
on one thread, since ``eco_fix.py`` never set the thread count; it was
stopped after 26 minutes and run again.

- The patched synthesis differs from the start at two sinks, the data pins
  of ``increment[28]`` and ``[29]``. 60 nets had under 10 ps of setup or
  hold slack.
- Cluster 28 in the central channel had the least wire to the bound nets and
  the two registers (157 um), with no tight net within 3 um. Its AOI21 pair,
  both inverters, NAND2x1, both NOR2 and XOR2x1 took the eight gates. The
  edited database equalled the patched synthesis at all 15,967 sinks.
- 18 nets were routed in 905 s (most of it the router's first pass over the
  whole die), with no router mark. The router moved two kept nets, both with
  over 50 ps of slack (``net16586`` 292.8 / 75.1 ps setup / hold before,
  296.7 / 72.5 ps after; ``net2471`` 303.3 / 55.2 ps before, 302.9 / 55.5 ps
  after).
- Setup 11.2 ps, hold 3.0 ps, commit loop 68.3 ps, no cell added, removed,
  moved or resized, 12 cells rewired (8 spares, the 2 old gates left with
  open outputs, and the 2 registers). The ECO check passed.
- Sign-off of ``qmv-fix``: ``frozen`` (base layers, pins, pin order, outline
  and clock tree against ``qmv-merge``), ``equiv``, ``lvs``, ``slack`` and
  the rest passed; ``clocks`` failed on the base's port skew, which the
  third revision keeps with the clock tree.
- ``make handoff-revision BUILD_DIR=build/qmv-fix`` first failed its check
  with 696 drivers without parasitics: the outputs of the free spares and of
  the two opened gates, which have no net. The check now counts them as open
  cell outputs, and passed.
- Own checks of the third revision on this trial: ``fix-revisions``,
  ``fix-bench-bad-input``, four-state, the commit loop (68.3 ps at SS), scan
  shift (8 chains) and ``check-macros`` passed. ``check-layout`` failed
  beyond the listed bounds, with the base's tree: clk_core insertion 381.9 ps
  (bound 370 ps) and commit-register skew 71.3 ps (bound 51 ps).
  ``check-spares`` failed on the reach, as on the base, and on the scan-only
  copy that the ECO took for ``valid_n[1]``; the ECO no longer takes such
  copies (edit stage rerun as fixtest3).
- The kept nets that gained pins were routed again whole, and the run listed
  only the two that the router moved. Their slacks, setup / hold in ps, read
  from that run's two timing sessions (the ECO now lists them too):

  .. list-table::
     :header-rows: 1

     * - net (bound input)
       - before
       - after
     * - ``_07843_`` (other_n[1])
       - 623.6 / 30.3
       - 517.5 / 55.0
     * - ``_08003_`` (untracked_n[0])
       - 592.8 / 18.3
       - 597.0 / 26.2
     * - ``_08004_`` (other_n[0])
       - 661.8 / 23.8
       - 565.4 / 50.8
     * - ``_08065_`` (untracked_n[1])
       - 581.7 / 15.2
       - 590.9 / 19.7
     * - ``net10532`` (valid_n[1], the scan-only copy)
       - 657.8 / 23.1
       - 529.0 / 25.0
     * - ``net2398`` (reset_n)
       - 323.5 / 179.5
       - 310.6 / 183.1
     * - ``net2472`` (valid_n[0])
       - 257.0 / 55.3
       - 252.5 / 60.3

Trial sp2: 59 clusters and late port registers pulled in
--------------------------------------------------------

``make BUILD_DIR=build/sp2 THREADS=8 final`` with the five strip clusters and
the tree stage's handling of late port registers, then sign-off with a copy
of ``signoff/qmv.toml`` that names build/sp2.

- The tree stage moved the clock inputs of two clock gates (10 port registers
  each, 27.9 and 28.0 ps after the mean) and pulled single late registers up
  their chains. Its estimate put the clk_core port registers from -19.9 to
  +24.0 ps of the mean at SS, against -20.0 to +45.7 ps in trial sp.
- Global route: setup 25.8 ps, hold 11.9 ps at FF, commit loop 175.3 ps,
  worst slew 77% of the limit, no overflow. Detailed route 2,678 s, no router
  violation. The timing ECO found nothing to mend (setup 8.8 ps, hold
  3.4 ps) and kept the routed database.
- Sign-off: 28 checks passed, ``clocks`` among them with a port skew of
  31.8 ps; only ``record`` failed, since ``runs/signoff.csv`` has no row for
  the copy's name.
- ``make check-spares``: PASS, 0 faults; the farthest commit register is
  8.8 um from a spare. ``check-layout``: clk_core insertion 358.0 ps (the plan's
  300 ps missed, within the listed 370 ps), commit-register skew 29.3 ps,
  which meets the 30 ps of the loop budget. ``make commit-loop``: 152.5 ps at
  SS, which meets the 150 ps reserve.

.. list-table::
   :header-rows: 1

   * - figure
     - record-5 (no spares)
     - trial sp
     - trial sp2
   * - setup SS, hold FF (extracted)
     - +14.7, +5.2 ps
     - +20.7, +7.6 ps
     - +8.8, +3.4 ps
   * - clk_core port skew at SS (limit 44.4 ps)
     - 40.6 ps
     - 50.3 ps
     - 31.8 ps
   * - commit loop at SS (reserve 150 ps)
     - 148.6 ps
     - 171.1 ps
     - 152.5 ps
   * - routed cells, cell area, utilisation
     - 45,800, 6,372 um2, 58.2%
     - 47,301, 6,489 um2, 58.8%
     - 47,049, 6,474 um2, 58.7%
   * - hold buffers of the tree stage
     - 8,813
     - 9,398
     - 8,266
   * - wire length
     - 364,415 um
     - 368,870 um
     - 372,825 um
   * - power at TT, static IR drop
     - 177.1 mW, 13.1 mV
     - 177.3 mW, 13.1 mV
     - 177.6 mW, 13.1 mV

Against release 1.0.1, the spares of trial sp2 cost 2.3% of wire length,
1.6% of cell area, 0.5 points of utilisation and 0.5 mW, and its setup and
hold margins at sign-off are 5.9 and 1.8 ps smaller. Each trial differs from
record-5 from placement on, so these are one run's figures, not a spread.

The third revision on trial sp, again
-------------------------------------

With the ECO taking no scan-only copy and listing the nets that it routes
again, ``make fix-final THREADS=8`` ran once more on trial sp's second
revision. It took ``net2471`` for ``valid_n[1]`` and otherwise the same
cluster, gates and inputs. 18 nets were routed in 838 s with no router mark;
setup 11.2 ps, hold 2.9 ps, commit loop 67.9 ps; no cell changed; the ECO
check passed. The router moved one kept net (``net16586``, 292.8 / 75.1 ps
setup / hold before, 296.7 / 72.4 ps after), and the run listed the ten kept
nets routed again for new pins, the worst change being ``_07843_`` (623.6 to
517.0 ps of setup). ``make check-spares`` with its list of used spares then
passed every item but the reach, which fails on trial sp's 54 clusters as on
its base. Its sign-off was not run again.

The second revision on trial sp2
--------------------------------

``make merge-final MERGE_BASE_DIR=build/sp2 THREADS=8``. The first try
stopped on RSZ-3006 again, now on a bound input net (``u_engine.rd_len3[10]``)
whose base register load was do-not-touch; with every load on a net of a free
cell left free, the ECO ran through in 1,137 s. Sign-off with a copy of
``signoff/qmv-merge.toml`` whose ``[frozen]`` start is trial sp2's base: 29
checks passed, ``frozen``, ``clocks`` (port skew 33.5 ps) and the goals
among them; only ``record`` failed, for want of a row.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold FF
     - commit loop
   * - base (extracted)
     - 8.8 ps
     - 3.4 ps
     - 152.5 ps
   * - placed, after sizing
     - 30.8 ps through new cells
     -
     - 96.9 ps
   * - routed (278 nets freed, 36 kept nets moved, 862 s), no swap needed
     - 7.6 ps
     - 0.3 ps
     - 77.5 ps
   * - sign-off
     - 7.8 ps
     - 0.28 ps
     -

The patch has 122 gates and 1 flop, 123 cells added, 2 moved, 4 resized and
13 removed. Its worst hold path at FF is a scan hop of the first verdict FIFO
(``storage[3][0]`` to ``read_index[2]``/SI) with 0.28 ps; the base kept
3.4 ps. We have not traced why that hop lost hold in the ECO, and nothing in
the flow keeps a hold margin on hops that the ECO does not touch.

The third revision on trial sp2's second revision
-------------------------------------------------

``make fix-final THREADS=8`` on the database above. The ECO chose cluster 28
again (166.9 um of wire, no tight net within 3 um), took the functional
copies ``net2500`` and ``net2501`` for the two valid inputs, proved all 15,967
sinks equal, and routed 18 nets in 1,046 s with no router mark and no kept net
moved. The ten kept nets routed again for new pins kept their slack (the
worst change: ``_08004_`` from 647.1 to 507.8 ps of setup). The ECO's own
timing gave setup 7.6 ps and hold -0.1 ps at FF, and the ECO check stopped
the flow, as it should:

.. code-block:: text

   fast setup   141.0 ps, hold    -0.1 ps
   eco check: FAIL, hold at fast

The failing path is the scan hop that the second revision left with 0.28 ps,
``u_engine.verdicts[0].fifo.storage[3][0]`` to ``read_index[2]``/SI. The fix
touches no cell or net of that hop, so the 0.4 ps came from coupling to the
new wires. A metal-only revision cannot mend hold, so the margin has to come
from the revisions before it: the base kept 3.4 ps of hold at FF on trial
sp2 and the second revision 0.28 ps. This third revision was not signed off.

Why the second revision took hold from the scan hop
---------------------------------------------------

A probe (``openroad``, the ECO's own extraction and ``constraints/func.sdc``,
read-only) timed trial sp2's base and its second revision at FF and listed
every endpoint with under 12 ps of hold. The second revision took about 3 ps
from a whole group of scan hops in the engine that its ECO does not touch
(``read_index[2]``/SI 3.45 to 0.28 ps, ``tx_priority.age[3]``/SI 5.78 to
1.94 ps, ``cm_forward[48]``/SI 4.98 to 2.18 ps); data-pin paths such as
``tx_rq_length[5]``/D kept theirs (3.56 and 3.50 ps). Endpoints under 8 ps:
13 in the base, 26 in the second revision.

On the worst hop, launch and capture share no buffer below the port. The
launch clock arrived 2.8 ps later than in the base and the capture clock
6.0 ps later, all of it in the clock trunk: the port net and the four delay
buffers and root buffer of the ungated registers' tree each carried more
capacitance. The coupling capacitance in the two extractions, net by net,
names the cause:

.. list-table::
   :header-rows: 1

   * - trunk net
     - total, base
     - total, second revision
     - largest new neighbour (coupling)
   * - ``clk_core``
     - 11.6 fF
     - 12.8 fF
     - ``u_control.core_reset_q`` (1.37 fF)
   * - ``clknet_0_clk_core_regs``
     - 10.0 fF
     - 12.1 fF
     - ``u_engine.rd_len3[12]`` (1.10 fF)
   * - ``delaynet_31_clk_core``
     - 2.45 fF
     - 3.18 fF
     - ``u_control.core_reset_q`` (1.39 fF)
   * - ``delaynet_32_clk_core``
     - 2.53 fF
     - 3.60 fF
     - ``_04756_`` (1.86 fF)

Every one of these neighbours is a net that the ECO routed again. The trunk
nets themselves kept their wires. The ECO route (``flow/eco_route.py``) had
taken the tree's non-default rule (double spacing) off every kept net for the
route, so new wires could run on the next track beside the trunk. The rule
came off because the base's own pin-access vias break the doubled spacing on
M1 and M2 (558 router marks on the unedited base, all on those two layers;
``runs/closure.rst``). The trunk runs on M4 to M7.

The change: every rule takes the kit's spacing on M1 and M2 for the route and
its own spacing back afterwards; on M3 and above it keeps the doubled spacing,
and no net loses its rule.

``make merge-final MERGE_BASE_DIR=build/sp2 THREADS=8`` with the change, on
the same base and delta:

.. list-table::
   :header-rows: 1

   * - figure
     - before the change
     - with the change
   * - router marks, iteration 0 / 1 / 2 / last
     - not kept
     - 1,597 / 65 / 48 / 0
   * - detailed route
     - 862 s
     - 1,768 s
   * - kept nets changed by the router
     - 36
     - 30
   * - setup SS, hold FF (ECO check, extracted)
     - 7.6 ps, 0.3 ps
     - 8.0 ps, 3.2 ps
   * - commit loop
     - 77.5 ps
     - 80.2 ps

The same 123 cells were added, 13 removed and 4 moved or resized. The route
took twice as long, and the second revision kept 3.2 of the base's 3.4 ps of
hold.

``make fix-final THREADS=8`` on that second revision, with the same change:
the ECO chose cluster 28 again (166.9 um of wire, no tight net within 3 um),
proved all 15,967 sinks equal, and routed its 18 nets with 0 router marks in
1,900 s (87 marks after iteration 0, 0 after iteration 1, each iteration over
the whole die). The router changed no kept net; the ten kept nets routed
again for new pins lost at most 145.5 ps of setup (``_08004_``, 648.7 to
503.2 ps) and none came near 10 ps. No cell was added, removed, moved or
resized, and twelve were rewired: eight spares, the two registers whose data
pin moved and the two old drivers, whose outputs are left open. The ECO check
passed:

.. code-block:: text

   slow setup     8.0 ps, hold    16.3 ps
   fast setup   141.3 ps, hold     3.2 ps
   eco check: PASS

Sign-off of both, each in its own folder (``signoff run`` with a copy of
``signoff/qmv-merge.toml`` whose ``[frozen]`` start is trial sp2's base, and
``signoff run signoff/qmv-fix.toml``), passed 29 checks each and failed only
``record``, for want of a row: ``frozen`` (with ``base_layers`` for the
third revision), ``equiv``, ``lvs``, ``drc``, ``routing``, ``slack``, the
bench, mutants and goals among them.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - ``qmv-merge`` (sp2t)
     - ``qmv-fix`` (sp2t)
   * - setup SS, hold FF
     - +8.3 ps, +3.2 ps
     - +9.0 ps, +3.2 ps
   * - cells added, removed, resized, moved
     - 123, 13, 4, 2
     - 0, 0, 0, 0
   * - patch goals
     - 122 gates, 1 flop, 125 cells
     - ``fix_cells_changed`` 0
   * - wire length
     - 377,644 um
     - 377,800 um
   * - port skew
     - 32.4 ps
     - 32.8 ps
   * - static IR drop
     - 13.1 mV
     - 13.1 mV

record-7, the first run of record of release 1.1
------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record MERGE_SIGNOFF_FLAGS=--record
FIX_SIGNOFF_FLAGS=--record`` ran in a fresh clone of 4e9792e with an empty
build folder, on an AMD EPYC (family 25, model 1, 15 cores), in 11,580 s with
exit 0, beside other jobs:

.. code-block:: text

   SIGNOFF PASS qmv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own check commit_loop: PASS
   own check layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)
   own check spares: PASS
   SIGNOFF PASS qmv-merge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own check merge_layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)
   own check merge_spares: PASS
   SIGNOFF PASS qmv-fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own check fix_layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)
   own check fix_spares: PASS

Every other own check passed. The base's sign-off found no locked limits
beside the clone and marked ``lock`` not applicable; they were put beside the
clone while the second revision's ECO ran, and the later sign-offs compared
them. Every stage fingerprint equals the trials' in the development build
(trial sp2's base, trial sp2t's second and third revisions;
``runs/fingerprints_record-7.txt``), and every sign-off figure equals theirs.
The third revision's route took 1,411 s here against 1,900 s in sp2t, with the
same result.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - ``qmv``
     - ``qmv-merge``
     - ``qmv-fix``
   * - setup SS, hold FF
     - +8.8 ps, +3.4 ps
     - +8.3 ps, +3.2 ps
     - +9.0 ps, +3.2 ps
   * - commit loop at SS
     - 152.5 ps (reserve 150 ps)
     - 80.2 ps
     - 80.4 ps
   * - clk_core insertion, commit-register skew
     - 358.0 ps, 29.3 ps
     - 359.3 ps, 29.3 ps
     - 359.6 ps, 29.3 ps
   * - cells (routed, without taps and fill)
     - 47,049
     - 47,159
     - 47,159
   * - wire length
     - 372,825 um
     - 377,644 um
     - 377,800 um
   * - power at TT, static IR drop
     - 177.6 mW, 13.1 mV
     - 177.8 mW, 13.1 mV
     - 177.9 mW, 13.1 mV

record-8, the second run of record of release 1.1
-------------------------------------------------

The same command ran in a later session in a fresh clone of c3687ab, whose
recipes equal 4e9792e's (the commits between change only documents, pictures,
run records and ``runs/signoff.csv``, which record-7 wrote), with an empty
build folder and the locked limits beside the clone, on an AMD EPYC (family
25, model 1, 15 cores). It exited 0 after 9,919 s:

.. code-block:: text

   SIGNOFF PASS qmv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own check layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)
   SIGNOFF PASS qmv-merge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own check merge_layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)
   SIGNOFF PASS qmv-fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own check fix_layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)

Every other own check passed, the spare checks of all three revisions
among them. What was compared with record-7, and how:

- Stage fingerprints: equal at every stage of the three revisions
  (``runs/fingerprints_record-8.txt`` against
  ``runs/fingerprints_record-7.txt``).
- Sign-off figures: the ``--record`` runs wrote ``runs/signoff.csv`` again,
  byte for byte as record-7 had, for all three revisions. In sign-off's full
  reports (``report.json`` of each revision) every item and figure is equal;
  what differs is each check's time, the bench's simulation time, ``lock``
  (below), and the hash of each final GDS, whose record headers carry the
  date of writing. The hashes of every other input are equal.
- The command's log, its lines sorted and times taken out: the only
  differences are ``lock``, compared and passed in record-8's base sign-off
  where record-7 had no locked limits beside its clone, and the second
  revision's routed picture, which record-7's clone had drawn by hand during
  the run, so that its make rule found it up to date.
- Worst paths (``make worst-paths-REVISION RUN=record-8``): equal to
  record-7's line for line below the header. The files in ``runs/`` are now
  record-8's.
- Run times: the second revision's detailed route took 1,671 s (1,744 s in
  record-7), the third revision's 1,365 s (1,411 s).

In the same clone and at c3687ab, ``make handoff-revision`` built and checked
the views of each revision, and ``signoff run signoff/REVISION.toml
--release`` gave:

.. code-block:: text

   SIGNOFF PASS qmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qmv-merge: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS qmv-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

The views equal record-7's: the Liberty models, the abstracts, both netlists
and the check summaries byte for byte; the SPEF files but for their date
line; the SDC files but for the order of two ``set_timing_derate`` lines of
the register-file macro, the same lines in both; and the GDS files but for
the dates in their library and structure headers, compared record by record.
c3687ab is tagged ``v1.1``.
