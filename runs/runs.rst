Runs
====

Each row is one run of the flow. Setup and hold slack are the worst at the slow
(SS) and fast (FF) corners in ``func`` mode, with placement parasitics and
ideal clocks up to loop-place-1, and with the parasitics the row names after. Overflow and DRC count are blank until a run reaches global and
detailed routing. Area is the standard-cell area plus macros, as the placer
reports it.

.. list-table::
   :header-rows: 1

   * - run
     - BANKS
     - stage reached
     - cells placed
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - commit loop slack (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial-place-1
     - 8
     - placement, no timing repair
     - 28,333
     - -1,641.3
     - -3,976,503
     - -15.0
     - 126.5
     -
     -
     - 9,723
   * - trial-place-b8
     - 8
     - placement
     - 28,055
     - 31.9
     - 0
     - -15.0
     - 126.7
     -
     -
     - 9,842
   * - trial-place-b10
     - 10
     - placement
     - 29,911
     - 46.5
     - 0
     - -14.9
     - 139.2
     -
     -
     - 10,645
   * - first-pass-1
     - 10
     - detailed route (setup and hold at global route)
     - 40,414
     - 11.1
     - 0
     - -5.1
     - 58.2
     - 0
     - 3
     - 11,645
   * - loop-place-1
     - 10
     - placement
     - 31,608
     - 36.8
     - 0
     - -14.8
     - 156.6
     -
     -
     - 10,884

   * - tree-1
     - 10
     - clock tree
     - 42,194
     - 37.2
     - 0
     - 4.0
     - 74.7
     -
     -
     -
   * - tree-2
     - 10
     - global route
     - 42,224
     - 19.7
     - 0
     - -12.1
     - 154.6
     - 0
     -
     -
   * - route-1
     - 10
     - global route with repair (detailed route stopped, DPL-0050)
     -
     - 4.3
     - 0
     - 5.9
     - 151.4
     - 0
     -
     -
   * - full-pass-1
     - 10
     - whole sign-off (extracted)
     - 45,439
     - -21.0
     - -127.4
     - -0.3
     - 157.6 (global route)
     - 0
     - 0
     - 11,970
   * - full-pass-2
     - 10
     - whole sign-off, SIGNOFF PASS (extracted)
     - 45,746
     - 18.1
     - 0
     - 3.9
     - 131.3
     - 0
     - 0
     - 11,977
   * - cts-regs-3
     - 10
     - clock tree (trial, reverted)
     - 43,296
     - 9.7
     - 0
     - 4.1
     - 180.8 (tree)
     -
     -
     -
   * - eco-loop-1
     - 10
     - timing ECO on full-pass-2 (stopped, out of memory)
     - 45,746
     - 18.1
     - 0
     - 3.9
     - 131.3
     -
     - 564,830 at 30%
     -
   * - record-1
     - 10
     - whole sign-off, SIGNOFF PASS (extracted), run of record
     - 45,887
     - 1.3
     - 0
     - 6.3
     - 149.9
     - 0
     - 0
     - 11,994
   * - record-2
     - 10
     - ``make signoff`` from a fresh clone, base SIGNOFF PASS (extracted), run of record; its second revision stopped
     - 45,887
     - 1.3
     - 0
     - 6.3
     - 149.9
     - 0
     - 0
     - 11,994
   * - merge-delta-1
     - 10
     - second revision ECO, ripple adder, stopped after sizing on placement estimates
     - 45,987
     - -218.8
     -
     -
     - 59.1
     -
     -
     -
   * - merge-delta-2
     - 10
     - second revision ECO, carry select, routed and extracted; sign-off trial: DRC 107, LVS 1 short
     - 45,987
     - -3.3
     - -7.7
     - 5.2
     - 42.1
     -
     - 3
     -
   * - merge-delta-9
     - 10
     - second revision ECO, patches held, residual swaps; sign-off trial before the swaps: DRC 103, LVS clean
     - 45,987
     - 0.3
     -
     - -1.2
     - 66.0
     -
     - 18
     -
   * - merge-delta-10
     - 10
     - second revision ECO, residual swaps sparing hold-critical and clock cells; not judged by sign-off
     - 45,987
     - 0.1
     -
     - 5.4
     - 40.8
     -
     - 18
     -
   * - merge-delta-11
     - 10
     - second revision ECO routed with every other net kept as a signal net (0 router marks); sign-off trial: every layout check passed, equiv left 40 registers undecided against the patched synthesis
     - 45,987
     - 0.7
     -
     - 5.9
     - 39.7
     -
     - 0
     -
   * - record-3
     - 10
     - ``make signoff`` from a fresh clone of bb8d8e6 (``v1.0``), base SIGNOFF PASS (extracted), run of record
     - 45,887
     - 0.7
     - 0
     - 7.1
     - 148.5
     - 0
     - 0
     - 11,994
   * - record-3 qmv-merge
     - 10
     - the same command's second revision: ECO on record-3's base, SIGNOFF PASS (extracted), run of record
     - 45,987
     - 0.5
     - 0
     - 6.3
     - 40.1
     - 0
     - 0
     - 12,008
   * - rep-a, rep-b
     - 10
     - ``make global-route`` twice side by side from empty folders, without mirroring and with the new margins; equal fingerprints at every stage (global routing estimates)
     - 45,800
     - 25.6
     - 0
     - 13.1
     - 175.0
     - 0
     -
     -
   * - trial-4
     - 10
     - rep-a's global route to sign-off at 809459f: route, timing ECO (one resize from -3.2 ps), base SIGNOFF PASS (extracted); second revision ECO, see the next row
     - 45,800
     - 14.7
     - 0
     - 5.2
     - 148.6
     - 0
     - 0
     - 11,990
   * - trial-4 qmv-merge
     - 10
     - second revision ECO on trial-4's base: 16 slew buffers on the new cells' nets, route -17.7 ps, 28 SLVT swaps, ECO check PASS; sign-off: every check but the record check passed
     - 45,916
     - 9.7
     - 0
     - 0.5
     - 96.3
     - 0
     - 0
     -
   * - record-4
     - 10
     - ``make signoff`` from a fresh clone of a8a2769, stopped in detailed route: that commit's pending file no longer listed the commit loop, which trial-4 then showed still missing, and the bench's long epoch was still to come
     -
     -
     -
     -
     -
     - 0
     -
     -
   * - record-5
     - 10
     - ``make signoff`` from a fresh clone of f2d52ff (release 1.0.1's commit), base SIGNOFF PASS (extracted), first run of record; equal to trial-4 at every stage
     - 45,800
     - 14.7
     - 0
     - 5.2
     - 148.6
     - 0
     - 0
     - 11,990
   * - record-5 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted), first run of record
     - 45,916
     - 9.7
     - 0
     - 0.5
     - 96.3
     - 0
     - 0
     - 12,006
   * - record-6
     - 10
     - ``make signoff`` from a fresh clone of f2d52ff in a later session, base SIGNOFF PASS (extracted), second run of record; equal to record-5 at every stage and in every sign-off figure
     - 45,800
     - 14.7
     - 0
     - 5.2
     - 148.6
     - 0
     - 0
     - 11,990
   * - record-6 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted), second run of record, equal to record-5
     - 45,916
     - 9.7
     - 0
     - 0.5
     - 96.3
     - 0
     - 0
     - 12,006
   * - trial-4b qmv-merge
     - 10
     - the second revision's ECO with a hold buffer on the new flop's scan hop: ECO check 13.3 ps setup, 4.9 ps hold; sign-off stopped in Yosys on the buffer and its net named alike
     - 45,917
     - 13.3
     -
     - 4.9
     - 92.2
     -
     - 0
     -
   * - trial-4c qmv-merge
     - 10
     - trial-4b with the buffer and its net named apart: every sign-off check passed but the record check (patch of 130 gates against record-3's 113)
     - 45,917
     - 13.3
     - 0
     - 4.9
     - 92.2
     - 0
     - 0
     - 12,006
   * - slew-bad
     - 10
     - global route on record-5's tree with an impossible 1 ps slew limit on ``rx0_valid``: the stage stopped on its slew check, as it should (global routing estimates)
     - 45,800
     - 25.6
     - 0
     - 13.1
     - 175.0
     - 0
     -
     -
   * - sp
     - 10
     - the base with 54 spare clusters, THREADS=6, in the development build: sign-off failed ``clocks`` alone (clk_core port skew 50.3 ps at SS against 44.4 ps)
     - 47,301
     - 20.7
     - 0
     - 7.6
     - 171.1
     - 0
     - 0
     - 12,107
   * - sp qmv-merge
     - 10
     - the second revision on trial sp: every sign-off check passed but ``clocks`` (the base's port skew) and ``record`` (no row)
     -
     - 11.3
     - 0
     - 3.0
     - 68.3
     - 0
     - 0
     -
   * - sp qmv-fix
     - 10
     - the metal-only fix on that: 8 spares, 0 cells changed; every sign-off check passed, ``frozen`` with ``base_layers`` included, but ``clocks`` and ``record``, as for its start
     -
     - 11.2
     - 0
     - 3.0
     - 68.3
     - 0
     - 0
     -
   * - sp2t qmv-merge
     - 10
     - the second revision on trial sp2 with the ECO route keeping the clock trunk's doubled spacing on M3 and above, in the development build: every sign-off check passed but ``record`` (no row)
     -
     - 8.3
     - 0
     - 3.2
     - 80.2
     - 0
     - 0
     -
   * - sp2t qmv-fix
     - 10
     - the metal-only fix on that: 8 spares of cluster 28, 0 cells changed; every sign-off check passed, ``frozen`` with ``base_layers`` included, but ``record`` (no row)
     -
     - 9.0
     - 0
     - 3.2
     - 80.4
     - 0
     - 0
     -
   * - record-7
     - 10
     - ``make signoff`` from a fresh clone of 4e9792e, release 1.1's first run of record: base SIGNOFF PASS (extracted, 27 checks, ``lock`` not applicable for want of the locked limits beside the clone); equal to trial sp2 in every sign-off figure
     - 47,049
     - 8.8
     - 0
     - 3.4
     - 152.5
     - 0
     - 0
     - 12,092
   * - record-7 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted, 29 checks); 122 gates, 1 flop, no spare taken
     - 47,159
     - 8.3
     - 0
     - 3.2
     - 80.2
     - 0
     - 0
     - 12,108
   * - record-7 qmv-fix
     - 10
     - the same command's third revision: SIGNOFF PASS (extracted, 29 checks), ``frozen`` with ``base_layers`` against the second revision; 8 spares of cluster 28, 0 cells changed, 18 nets routed
     - 47,159
     - 9.0
     - 0
     - 3.2
     - 80.4
     - 0
     - 0
     - 12,108
   * - record-8
     - 10
     - ``make signoff`` from a fresh clone of c3687ab (recipes equal 4e9792e's) in a later session, release 1.1's second run of record: base SIGNOFF PASS (extracted, 28 checks, ``lock`` included); equal to record-7 at every stage and in every sign-off figure
     - 47,049
     - 8.8
     - 0
     - 3.4
     - 152.5
     - 0
     - 0
     - 12,092
   * - record-8 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted, 29 checks), equal to record-7
     - 47,159
     - 8.3
     - 0
     - 3.2
     - 80.2
     - 0
     - 0
     - 12,108
   * - record-8 qmv-fix
     - 10
     - the same command's third revision: SIGNOFF PASS (extracted, 29 checks), equal to record-7; 0 cells changed
     - 47,159
     - 9.0
     - 0
     - 3.2
     - 80.4
     - 0
     - 0
     - 12,108
   * - hold-base-1
     - 10
     - the base's timing ECO of 87a6b08 (hold to 8 ps, scan inputs to 10 ps) on record-8's routed base: 25 hold buffers, 50 nets routed; base SIGNOFF PASS (extracted, 29 checks)
     - 47,074
     - 9.9
     - 0
     - 8.55
     - 152.5
     - 0
     - 0
     - 12,094
   * - hold-merge-1
     - 10
     - the second revision's ECO of 87a6b08 on record-8's base, 4 threads, to try its hold repair: 15 hold buffers after the route, 137 gates; ECO check PASS (extracted, not signed off)
     - 47,174
     - 8.0
     - 0
     - 8.0
     - 79.9
     - 0
     - 0
     -
   * - record-9
     - 10
     - ``make signoff`` from a fresh clone of 87a6b08, release 1.2's first run of record: base SIGNOFF PASS (extracted, 28 checks, ``lock`` included); stages to the detailed route equal record-8's
     - 47,074
     - 9.9
     - 0
     - 8.55
     - 152.5
     - 0
     - 0
     - 12,094
   * - record-9 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted, 29 checks); 122 gates, no hold repair needed
     - 47,184
     - 8.4
     - 0
     - 8.49
     - 81.3
     - 0
     - 0
     - 12,110
   * - record-9 qmv-fix
     - 10
     - the same command's third revision: not built; its ECO route stopped on DRT-1231 at a kept scan-enable pin in the router's second iteration, and the retry, with every kept wire lost, was stopped by hand (``hold_margin.rst``)
     -
     -
     -
     -
     -
     -
     -
     -
   * - hold-fix-1
     - 10
     - the third revision's ECO of 6e56f67 on record-9's second revision, the stuck scan-enable net routed with the free ones by hand: SIGNOFF PASS (extracted, 30 checks), 0 cells changed
     - 47,184
     - 8.3
     - 0
     - 8.47
     - 81.2
     - 0
     - 0
     - 12,110
   * - fix-rerun-1
     - 10
     - the third revision's ECO rule of 0d3d29a on record-9's second revision: its first run stopped on the stuck scan-enable net after 1,315 s and listed it, its second run routed it from the start (19 nets, 1,356 s, 0 marks); ECO check PASS (extracted), 0 cells changed, not signed off
     - 47,184
     - 7.9
     - 0
     - 8.5
     - 81.2
     - 0
     - 0
     - 12,110
   * - record-10
     - 10
     - ``make signoff`` from a fresh clone of 266a75c, release 1.2's first run of record at its release commit: base SIGNOFF PASS (extracted, 28 checks, ``lock`` included); every stage equal to record-9's
     - 47,074
     - 9.9
     - 0
     - 8.55
     - 152.5
     - 0
     - 0
     - 12,094
   * - record-10 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted, 29 checks); equal to record-9's
     - 47,184
     - 8.4
     - 0
     - 8.49
     - 81.3
     - 0
     - 0
     - 12,110
   * - record-10 qmv-fix
     - 10
     - the same command's third revision: its ECO's first run stopped on the stuck scan-enable net and listed it, the second routed it from the start; SIGNOFF PASS (extracted, 29 checks, ``frozen`` included), 0 cells changed
     - 47,184
     - 8.3
     - 0
     - 8.47
     - 81.2
     - 0
     - 0
     - 12,110
   * - record-11
     - 10
     - ``make signoff`` from a fresh clone of 266a75c in a later session, release 1.2's second run of record: base SIGNOFF PASS (extracted, 28 checks, ``lock`` included); every stage equal to record-10's
     - 47,074
     - 9.9
     - 0
     - 8.55
     - 152.5
     - 0
     - 0
     - 12,094
   * - record-11 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted, 29 checks); equal to record-10's
     - 47,184
     - 8.4
     - 0
     - 8.49
     - 81.3
     - 0
     - 0
     - 12,110
   * - record-11 qmv-fix
     - 10
     - the same command's third revision: as in record-10, its ECO's first run stopped on the stuck scan-enable net after 1,893 s and the second routed it from the start in 1,602 s; SIGNOFF PASS (extracted, 29 checks, ``frozen`` included), 0 cells changed; equal to record-10's
     - 47,184
     - 8.3
     - 0
     - 8.47
     - 81.2
     - 0
     - 0
     - 12,110
   * - grade-trial-4
     - 10
     - development run of the 1.2 GHz grade ``qmv-1200`` at 833 ps (0c3d173), from grade-trial-3's scan database: its sign-off (extracted, not recorded) passed 25 checks, with ``bench``, ``coverage``, ``mutants`` and ``gatesim`` open on the listed ``reset_both`` row and ``record`` failing without ``--record``; every own check passing, ``grade_layout`` within its listed bounds (``runs/grade.rst``)
     - 49,128
     - 9.6
     - 0
     - 8.36
     - 101.1
     - 0
     - 0
     - 12,247
   * - record-12
     - 10
     - ``make signoff`` from a fresh clone of 0df1a66, release 1.3's run of record with the grade built beside the revisions: base SIGNOFF PASS (extracted, 28 checks, ``lock`` included); every stage equal to record-10's
     - 47,074
     - 9.9
     - 0
     - 8.55
     - 152.5
     - 0
     - 0
     - 12,094
   * - record-12 qmv-merge
     - 10
     - the same command's second revision: SIGNOFF PASS (extracted, 29 checks), 122 gates added, no hold buffer needed; equal to record-10's
     - 47,184
     - 8.4
     - 0
     - 8.49
     - 81.3
     - 0
     - 0
     - 12,110
   * - record-12 qmv-fix
     - 10
     - the same command's third revision: as in record-10 and record-11, its ECO's first run stopped on the stuck scan-enable net ``net4530`` after 1,580 s and the second routed it from the start in 1,700 s; SIGNOFF PASS (extracted, 29 checks, ``frozen`` included), 0 cells changed; equal to record-10's
     - 47,184
     - 8.3
     - 0
     - 8.47
     - 81.2
     - 0
     - 0
     - 12,110
   * - record-12 qmv-1200
     - 10
     - the same command's 1.2 GHz grade at 833 ps: SIGNOFF OPEN (extracted, 25 checks passed; ``bench``, ``coverage``, ``mutants`` and ``gatesim`` open on the listed ``reset_both`` row); every stage equal to grade-trial-4's; every own check passing, ``grade_layout`` within its listed bounds (``runs/grade.rst``)
     - 49,128
     - 9.6
     - 0
     - 8.36
     - 101.1
     - 0
     - 0
     - 12,247
   * - record-13
     - 10
     - release 1.4's run of record, stages from an empty build folder and sign-off at 82fc5b0, ``scan_en`` timed in shift: base SIGNOFF PASS (extracted, 28 checks, ``lock`` included); placement equal to record-12's, the tree and after new; commit-register spread 35.3 ps, listed (``runs/merge_rule.rst``)
     - 46,854
     - 10.2
     - 0
     - 9.09
     - 163.6
     - 0
     - 0
     - 12,033
   * - record-13 qmv-merge
     - 10
     - the same run's second revision, release 1.3's rule by its ECO on the new base: SIGNOFF OPEN (extracted, 25 checks passed; ``bench``, ``coverage``, ``mutants`` and ``gatesim`` open on the listed ``test=merge``), 122 gates and 1 flop, no hold buffer needed
     - 46,964
     - 9.8
     - 0
     - 8.79
     - 85.7
     - 0
     - 0
     - 12,049
   * - record-13 qmv-1200
     - 10
     - the same run's 1.2 GHz grade: SIGNOFF OPEN at 430378d (extracted, 24 checks passed; ``reset_both`` rows and one TT clock-pin slew of 62.05 ps listed), after a first sign-off at 82fc5b0 that failed ``clocks`` on that pin; own checks within their listed bounds
     - 48,612
     - 8.0
     - 0
     - 8.25
     - 97.5
     - 0
     - 0
     - 12,186
   * - tree-fix-1
     - 10
     - release 1.4's base from record-13's scan database (placement unchanged) with the tree stage's commit-register sizing and clock-pin slew buffers and the RQ-to-credit bound, signed off by ``signoff run`` without ``--record``: SIGNOFF PASS (extracted, 29 checks); commit registers 24.9 ps
     - 47,307
     - 8.6
     - 0
     - 8.80
     - 179.8
     - 0
     - 0
     - 12,069
   * - tree-fix-1 qmv-1200
     - 10
     - the same run's 1.2 GHz grade: 29 checks passed and ``clocks`` failed only on its pending row for the TT clock-pin slew, which no longer misses (45.2 ps at most), and the row was removed; ``reset_both`` and the runs behind it pass on the new locked testbench; commit registers 23.2 ps
     - 48,534
     - 12.9
     - 0
     - 8.54
     - 92.4
     - 0
     - 0
     - 12,182
   * - merge-layout-1
     - 10
     - the second revision with the merge rule without a length condition, by its ECO on tree-fix-1's base: 148 gates (one hold buffer) and 2 flops, 457 nets routed with 0 router violations; 29 checks passed (``frozen`` included) and ``record`` failed on the size goals that differ from record-13's recorded figures; commit registers 25.7 ps
     - 47,444
     - 1.8
     - 0
     - 8.46
     - 14.6
     - 0
     - 0
     - 12,090
   * - fix-layout-1
     - 10
     - the third revision's metal-only fix on merge-layout-1: spare cluster 27, 12 cells rewired and none added, moved or resized, 18 nets routed with 0 router marks; 29 checks passed (``frozen`` against the second revision included) and ``record`` failed on figures recorded in record-12
     - 47,444
     - 1.8
     - 0
     - 8.56
     - 14.6
     - 0
     - 0
     - 12,090
   * - record-14
     - 10
     - release 1.4's run of record: ``make signoff`` with ``--record`` for all four levels from an empty build folder in a clean clone of 9008744 (4 h 08 min, exit 0, Intel Xeon family 6 model 106): base SIGNOFF PASS (extracted, 28 checks, ``record`` written); stages equal tree-fix-1's from the tree on and record-13's before; the base's timing ECO reran once after a stuck route on net4396
     - 47,307
     - 8.6
     - 0
     - 8.80
     - 179.8
     - 0
     - 0
     - 12,069
   * - record-14 qmv-merge
     - 10
     - the same run's second revision: SIGNOFF PASS (29 checks, ``frozen`` included, ``record`` written); 148 gates (one hold buffer) and 2 flops, 457 nets routed in two routes with 0 router marks; every sign-off figure equal to merge-layout-1's
     - 47,444
     - 1.8
     - 0
     - 8.46
     - 14.6
     - 0
     - 0
     - 12,090
   * - record-14 qmv-fix
     - 10
     - the same run's third revision: SIGNOFF PASS (29 checks, ``frozen`` against the second revision included, ``record`` written); spare cluster 27, 12 cells rewired, 0 changed; every sign-off figure equal to fix-layout-1's
     - 47,444
     - 1.8
     - 0
     - 8.56
     - 14.6
     - 0
     - 0
     - 12,090
   * - record-14 qmv-1200
     - 10
     - the same run's 1.2 GHz grade: SIGNOFF PASS (29 checks, ``reset_both`` and ``frozen`` included, ``record`` written); placement equal to record-13's; every sign-off figure equal to tree-fix-1's grade
     - 48,534
     - 12.9
     - 0
     - 8.54
     - 92.4
     - 0
     - 0
     - 12,182

Records of the runs that decided something:

- ``trial_placement.rst``: the scan-enable case analysis, timing repair at
  placement, and the choice of BANKS.
- ``first_pass.rst``: scan stitching, the clock tree and routing of the
  placed trial design.
- ``commit_loop.rst``: the commit units evaluated for each forward source.
- ``clock_tree.rst``: the commit-loop reserve through the tree and hold at
  global route (tree-1, tree-2, route-1).
- ``full_pass.rst``: the first whole sign-off runs, full-pass-1 and the
  signed-off full-pass-2.
- ``closure.rst``: the commit-loop attempts, the fair token arbitration, the
  runs of record, and the second revision's ECO route.
- ``repeatability.rst``: where runs first differed, two runs side by side,
  the repair margins and the ECO checks behind release 1.0.1, and trial-4.
- ``long_mutants.rst``: mutants 10 and 96, which need long counts.
- ``fix_function.rst``: the third revision's counter change, its test on
  the second and third revisions, and their trace comparison.
- ``spares.rst``: the spare-cell trials of release 1.1, the second revision on
  them and the metal-only fix.
- ``hold_margin.rst``: release 1.2's hold margin, the hold paths before and
  after, the trials and record-9.
- ``merge_rule.rst``: the merge rule without a length limit, its ECO that
  did not fit, ``scan_en`` timed in shift, and record-13.
- ``tree_and_merge.rst``: the commit registers' spread and the grade's
  clock-pin slew in the tree stage, the merge rule laid out, the runs
  tree-fix-1, merge-layout-1 and fix-layout-1, and release 1.4's run of
  record, record-14.
- ``grade.rst``: the 1.2 GHz grade's trials, grade-trial-1 to 4, by interface
  group, its port skew and commit-register spread, and its development
  sign-off.
