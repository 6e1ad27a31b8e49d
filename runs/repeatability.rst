Repeatability and margins
=========================

Release 1.0 signed off once. The same commit, run as a new user would on
another machine (``make signoff THREADS=8`` from a fresh clone of 37da499,
empty build folder), ended without sign-off after 6,484 s:

.. code-block:: text

   SIGNOFF FAIL qmv (not signed off): 26 passed; failed: slack, electrical
   fail setup/func/SS: -0.010545 ns, u_engine.rd_path[21]$_DFFE_PP_/QN to u_engine.rq_entry[128]$_DFFE_PP_/D; 1 of 15176 endpoints miss
   fail slew/func/FF: 34 pins over; worst _28964_/B 0.3373 ns (at most 0.32)
   SIGNOFF FAIL qmv-merge (not signed off): 28 passed; failed: electrical
   fail slew/func/SS: 3 pins over; worst eco_merge_105/B 0.326 ns (at most 0.32)

Its databases are not kept, and the machine's CPU model was not recorded.
We took two questions from it: where runs first differ, and why a run that
differs a little lands on the wrong side of zero.

First differing stage
---------------------

We compared the databases of record-2 and record-3 (this machine, 8 threads,
the same synthesis netlist) cell by cell: name, master, location,
orientation, instance and net order, and every net's pins.

- Synthesis netlists and floorplans are equal.
- After placement one cell differs: ``_52155_`` (``INVx1``) is ``R0`` in
  record-2 and ``MY`` in record-3, at the same location. Every other cell,
  every net and every pin list is equal, in the same order.
- ``optimize_mirroring`` is the only step that sets ``MY``. It mirrored 11,525
  cells in record-2 and 11,526 in record-1, record-3 and the qmv-trial run.

The step builds its candidate list from an ``std::unordered_map`` keyed by net
address and then sorts it by net length with an unstable sort, so nets of
equal length can be taken in another order when the heap is laid out
differently, and the greedy choice of one cell can then change. We tried to
show this on the smallest case: the placed database of this flow written just
before the step, and the step run alone on it six times, three of them with
0.001 to 3 MB of the heap taken first to move its addresses. All six mirrored
the same 11,526 cells with equal orientations, as did three runs on record-3's
placed database. The step therefore differed once in four whole runs and
never in nine runs of its own, and we could not reproduce the difference in
a smaller case.

We left the step out of placement and of the tree stage. The cost at
placement is 1.1% of half-perimeter wire length (264,237 um with the step,
267,271 um without it); the worst setup slack at placement stays +37.4 ps.
What it costs after routing is in the table below.

Two runs on one machine
-----------------------

``make global-route THREADS=8`` ran twice side by side from empty folders
(runs rep-a and rep-b, 16 threads on 15 cores). ``make fingerprints`` hashes
each stage's cells (name, master, location, orientation), connections and
wires:

.. code-block:: text

   2_floorplan qmv cells 37700 d6e8cd8b644ae780 nets 33994 91edec46935ab718
   3_place qmv cells 38793 8df758722911e64a nets 35087 818b5b461dae31ee
   4_scan qmv cells 38785 5d512fa0630ba4bd nets 35079 ecd7ec7232fdcd3e
   5_cts qmv cells 49149 ea227c8a30a5e7f1 nets 45443 bce466d56837b755
   6_grt qmv cells 51329 476df87d921b39a9 nets 47623 2445bd82108f1afe

Both runs gave these lines exactly, and equal global-route reports. The
detailed route repeated exactly in record-1 and record-2 from equal trees.
``make signoff`` now writes the fingerprints of every stage of both revisions
to ``build/*/fingerprints.txt``, with the machine's CPU model in
``build/signoff/machine.txt``, so that a run on another machine can be
compared stage by stage after its databases are gone.

Why a small difference failed
-----------------------------

The flow closed global route with about 4 ps of setup to spare, and the
extracted layout then fell 2.7 to 12.9 ps below that. Three causes stand out:

- Hold repair after the tree and on global routes ran with no setup margin,
  so hold buffers could take setup down to zero. In record-3's global route,
  setup repair reached +11.2 ps and hold repair then took it to +4.0 ps.
- Slew was repaired to the limit itself. A net at 90% of its limit at global
  route (record-3's worst pin at FF read 287.6 ps of 320 ps) can pass the
  limit once extracted: the failing run's ``_28964_/B`` net, a BUFx5 on 26
  loads, read 337 ps at FF.
- The base's timing ECO mended slew only by threshold twins, and it locked
  every cell before its repair, so it made no edit in the failing run and
  passed the misses on to sign-off.

The fixes are in ``flow/place.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``,
``flow/eco.tcl``, ``flow/eco_merge.py`` and the new ``flow/eco_check.tcl``.
The margins are derived in *piccolo-QMV plan*, Margins.

- Hold repair keeps the stage's setup margin (30 ps after the tree, 25 ps on
  global routes).
- Setup is repaired to 25 ps on global routes (10 ps before).
- ``repair_design`` runs with 20% slew and 10% capacitance margins at
  placement, after the tree and on global routes. The global-route stage
  stops when any pin is within 10% of its slew limit at either corner.
- The base's timing ECO mends slew, capacitance, setup and hold by sizing and
  buffering on its extraction, and only cells that keep their master are
  locked while the new ones are legalised. The second revision's ECO repairs
  its new cells' nets to 80% of the slew limit before the route.
- Both ECO results are extracted once more (``flow/eco_check.tcl``); a setup,
  hold, slew, capacitance or fan-out miss at either corner stops the flow
  before sign-off. ``make eco-check-bad-input`` puts every LVT and SLVT cell
  on the 200 worst setup paths of each path group into RVT and must be
  caught. On record-3's base that was 1,334 cells on 475 paths, and the check
  failed it at -319.1 ps of setup at SS.

At the tree and global route, against record-3:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure (estimates)
     - record-3
     - rep-a
   * - tree: setup SS, hold FF
     - +27.2, +4.7 ps
     - +31.7, +6.0 ps
   * - tree: commit loop
     - 162.1 ps
     - 178.2 ps
   * - tree: cells (taps aside)
     - 43,282
     - 43,620
   * - global route: setup SS, hold FF
     - +4.0, +8.9 ps
     - +25.6, +13.1 ps
   * - global route: commit loop
     - 130.2 ps
     - 175.0 ps
   * - global route: hold buffers added
     - 643
     - 2,173
   * - global route: worst slew, SS and FF
     - 318.0, 287.6 ps
     - 247.8, 233.3 ps

The net behind ``_28964_/B`` is now built by placement's slew repair as
``place1919`` (BUFx10) on 99 loads, at 129.9 ps of slew at SS and 53.2 ps at
FF on global routes. ``_39219_`` (AND3x1 on 9 loads) keeps 68.2 ps of setup
slack on its worst path there, at 223.0 ps of slew.

trial-4
-------

trial-4 took rep-a's global route through detailed routing, the timing ECO,
the final database and ``make signoff`` at 809459f (the same flow as the
release commit; its pending file still listed the commit loop). The base
signed off.

.. code-block:: text

   7_route: 0 router violations after 2653 s
   eco: before   setup SS    -3.2 ps, hold FF     5.2 ps
   eco: repaired setup SS    14.7 ps, hold FF     5.2 ps (estimated for new wires)
   eco: 0 nets changed, 0 cells added, 1 swapped or resized, 0 removed, 0 moved
   eco check: PASS
   SIGNOFF PASS qmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- The extracted route missed setup by 3.2 ps on a path into a state bank's
  write data (``cm_commit[2]`` to ``wdata_in[18]``), 28.8 ps below its
  global-route estimate. The ECO's one resize took it to +14.7 ps, which
  sign-off read too; hold stayed +5.2 ps at FF.
- The ECO skipped nothing: with only a same-pin swap it still ran the
  router's first pass over the whole die for no net (569 s). The script now
  skips the route when no net is freed; run on trial-4's edits, it wrote the
  same database (equal fingerprints) in 10 s.
- The commit loop kept 148.6 ps at SS, although global routing estimated
  175.0 ps, because the commit registers' clock arrivals spread over 45.9 ps
  once the tree is routed (38.7 ps in record-3). It stays listed.
- Wire length 364,415 um against record-3's 368,220 um, cell area 6,372 um2
  against 6,376 um2, so leaving out the mirroring cost nothing measurable
  after routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - sign-off figure, base
     - record-3
     - trial-4
   * - setup SS, hold FF (extracted)
     - +0.7, +7.1 ps
     - +14.7, +5.2 ps
   * - commit loop at SS
     - 148.5 ps
     - 148.6 ps
   * - clk_core insertion, commit-register skew
     - 358.2, 38.7 ps
     - 356.2, 45.9 ps
   * - wire length
     - 368,220 um
     - 364,415 um
   * - cell area
     - 6,376 um2
     - 6,372 um2
   * - routed cells (taps and fill aside)
     - 45,887
     - 45,800
   * - detailed route
     - 3,245 s
     - 2,653 s (16 threads on 15 cores part of the time)

The second revision on trial-4's base
-------------------------------------

The ECO (``flow/eco_merge.py``) ran on trial-4's final base as in record-3,
now with slew repair on its new nets before the route.

.. code-block:: text

   eco_merge: placed   through new cells  -166.8 ps before sizing,    31.1 ps after, commit loop    80.1 ps
   eco_merge: detailed route: 282 nets freed and 80 kept nets changed by the router
   eco_merge: after    setup SS   -17.7 ps, hold FF     0.3 ps, commit loop    64.3 ps
   eco_merge: residual round 0, 72 cells on failing paths, 28 swapped to SLVT
   eco_merge: residual setup SS     9.7 ps, hold FF     0.5 ps, commit loop    96.3 ps
   eco check: PASS

Sign-off passed every check but the record check, which compared the patch
with record-3's (129 gates against 113: the slew repair put 16 buffers on the
new nets). The worst hold path, +0.5 ps at FF, is the scan hop from the new
flop ``rq_same_tags`` to its follower in chain 5. The ECO stitches the flop
in behind the base's hold buffers, so its own hop has none, and its clock
leaf runs 33 ps ahead of the follower's.

trial-4b gave that hop a hold buffer (BUFx2, RVT) beside the follower. The
ECO then kept 13.3 ps of setup and 4.9 ps of hold at FF, but its netlist
named the buffer and its output net alike, which Yosys could not read:
sign-off's gatesim, equiv and the checks after them stopped, and the net was
read without parasitics. With the names apart (trial-4c), sign-off passed
every check but the record check, which compared the patch (130 gates) with
record-3's (113): setup +13.3 ps at SS and hold +4.9 ps at FF. The fix came
after the release commit, so record-5's second revision keeps the +0.5 ps
hop.

record-5, the first run of record of release 1.0.1
--------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record MERGE_SIGNOFF_FLAGS=--record``
ran in a fresh clone of f2d52ff with an empty build folder, on an AMD EPYC
(family 25, model 1, 15 cores), in 7,069 s with exit 0:

.. code-block:: text

   SIGNOFF PASS qmv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own check commit_loop: MISS within its listed bounds (slack_ps=145)
   own check layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)
   own check eco_check_bad_input: PASS
   SIGNOFF PASS qmv-merge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own check merge_layout: MISS within its listed bounds (clk_core_insertion_ps=370 commit_skew_ps=51)

Every other own check passed. Its fingerprints equal trial-4's at every
stage of the base (``runs/fingerprints_record-5.txt``), from another clone
and build folder, and the ECO made the same one resize. Sign-off's own
figures on those equal databases differ in the hundredth of a picosecond
(setup +14.726 ps here, +14.718 ps in trial-4).

What the margins cost, record-3 against record-5 (both from the same
synthesis netlist):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure, base
     - record-3
     - record-5
   * - routed cells (taps and fill aside)
     - 45,887
     - 45,800
   * - hold buffers, tree stage and global route
     - 8,519 and 643
     - 8,813 and 2,173
   * - cell area
     - 6,376 um2
     - 6,372 um2
   * - wire length
     - 368,220 um
     - 364,415 um
   * - commit loop at SS
     - 148.5 ps
     - 148.6 ps
   * - setup SS, hold FF at sign-off
     - +0.7, +7.1 ps
     - +14.7, +5.2 ps
   * - power at TT on the workload
     - 177.3 mW
     - 177.1 mW

The hold buffers rose by 1,824 while the routed count fell by 87; we did
not trace which other cells went. The commit loop did not gain from the
margin, since its limit is the commit registers' skew after the route.

The global-route slew stop on a bad input
-----------------------------------------

``flow/route.tcl`` (``ROUTE_STEP=global``) ran on record-5's tree database
with the ``func`` constraints and one line more, a slew limit of 1 ps on the
input ``rx0_valid`` that no driver can meet (run slew-bad, 4 threads). The
stage repaired as in record-5, wrote its report and stopped:

.. code-block:: text

   slew slow worst rx0_valid 16.5 ps of 1.0 ps (1649%)
   slew fast worst rx0_valid 7.5 ps of 1.0 ps (753%)
   slew margin -15.488 of the limit (at least 0.10)
   Error: route.tcl, 185 route: a pin's slew is within 10% of its limit after global route (ratio -15.488226890563965); database kept as 6_grt_slew_miss.odb

Its setup, hold and commit-loop lines equal record-5's at 4 threads as at 8.

Second run of record (record-6)
-------------------------------

Release 1.0.1's commit f2d52ff was run a second time, in a later session, from a
fresh clone with an empty build folder: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record MERGE_SIGNOFF_FLAGS=--record``. The command exited 0
after 8,026 s, and both revisions gave SIGNOFF PASS (28 and 29 checks).

.. list-table::
   :header-rows: 1

   * - comparison with record-5
     - result
   * - stage fingerprints, ``qmv`` (floorplan to final) and ``qmv-merge`` (ECO and final)
     - equal at every stage (``runs/fingerprints_record-6.txt``)
   * - sign-off figures, both revisions (116 and 130 figures)
     - equal, sign-off's own simulation time aside
   * - ``runs/signoff.csv`` written by the record check
     - equal to the committed file
   * - own checks
     - the same results, listed misses within the same bounds
   * - time of the whole command, detailed route, second revision's ECO
     - 8,026 s, 2,834 s, 1,337 s (record-5: 7,069, 2,614 and 1,148 s)

Other jobs ran beside record-6, which accounts for the longer times. Its
``build/signoff/machine.txt`` names the same CPU model as record-5's (AMD EPYC,
family 25, model 1, 15 cores), so this pair shows the flow repeating across
sessions, clones and build folders, not across CPU types.
