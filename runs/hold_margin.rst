=====================================
Hold margin for the chip's timing
=====================================

Release 1.2 keeps at least 6 ps of hold at sign-off in every revision, in both
modes and at every corner (*piccolo-QMV plan*, Hold margin for the chip's
timing). This record gives the hold paths before and after, and what the
margin cost.

Before: release 1.1, record-8
=============================

Every endpoint under 10 ps of hold at FF in both modes, from record-8's three
final databases with the parasitics of its sign-off runs (``make hold-table
RUN=record-8``, at c3687ab, in record-8's clone):
``runs/hold_paths_record-8_qmv.txt``, ``..._qmv-merge.txt`` and
``..._qmv-fix.txt``. Skew is the capture clock's arrival less the launch
clock's on the path; setup is the endpoint's worst setup slack at SS. Shift
mode has the same endpoints with the same hold (its setup is against the 10 ns
shift period). No port input or output is under 10 ps.

.. list-table:: Endpoints under 10 ps of hold at FF, func mode, record-8
   :header-rows: 1

   * - revision
     - kind
     - endpoints
     - worst hold
     - capture after launch
     - setup at SS
   * - ``qmv``
     - scan hop
     - 23
     - 3.45 ps
     - 14.3 to 47.3 ps
     - 682 to 731 ps
   * -
     - register path
     - 8
     - 3.56 ps
     - 29.8 to 51.4 ps
     - 674 to 720 ps
   * -
     - SRAM write pin
     - 3
     - 8.55 ps
     - 26.6 to 33.8 ps
     - 200 to 538 ps
   * - ``qmv-merge``
     - scan hop
     - 24
     - 3.22 ps
     - 15.0 to 47.7 ps
     - 683 to 732 ps
   * -
     - register path
     - 9
     - 3.61 ps
     - 29.7 to 51.4 ps
     - 674 to 720 ps
   * -
     - SRAM write pin
     - 4
     - 8.55 ps
     - 26.7 to 34.6 ps
     - 198 to 538 ps
   * - ``qmv-fix``
     - scan hop
     - 25
     - 3.20 ps
     - 11.9 to 47.9 ps
     - 684 to 732 ps
   * -
     - register path
     - 9
     - 3.61 ps
     - 29.7 to 51.4 ps
     - 674 to 720 ps
   * -
     - SRAM write pin
     - 4
     - 8.53 ps
     - 26.7 to 34.6 ps
     - 198 to 538 ps

The worst endpoint of every revision is the scan hop of the first verdict
FIFO, ``storage[3][0]`` to ``read_index[2]``/SI, whose capture clock arrives
26.7 ps after its launch (a gated branch launches, the free register tree
captures). The thinnest functional paths are the transmit length registers
``tx_rd_length`` to ``tx_rq_length`` (3.56 ps, capture 51.4 ps after launch).
All of them keep hundreds of picoseconds of setup at SS.

Where the margin goes
=====================

``make hold-loss RUN=record-8`` compares the hold of every endpoint under 40
ps at FF (func mode) on record-8's global-route database, with estimated
wires, against its final database with sign-off's parasitics
(``runs/hold_loss_record-8.txt``):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - largest loss
     - 1% lose more than
     - 5% lose more than
     - median loss
   * - scan hops
     - 6,818
     - 15.5 ps
     - 6.9 ps
     - 4.2 ps
     - 0.6 ps
   * - other
     - 4,829
     - 16.5 ps
     - 7.6 ps
     - 5.5 ps
     - 0.5 ps

Most endpoints lose under a picosecond, and a few lose up to 16.5 ps. The
worst of them are where the capture clock comes late, and the estimate of the
clock wires misses by as much: the verdict FIFO hop's capture clock came 24.6
ps after launch on global routes and 34.7 ps (with the uncertainty) extracted.
To cover the worst loss on global routes, hold would have to be repaired to
about 24 ps there: more than 4,200 scan inputs alone are under 24 ps at that
stage, against 34 endpoints under 10 ps after extraction. So the global margin
stays at 15 ps, and the endpoints that end thin are mended where their real
wires are known: in the base's timing ECO, on its own extraction, to 8 ps
(scan inputs to 10 ps).

Trials
======

hold-base-1: the base's timing ECO at 8 ps
------------------------------------------

The base's timing ECO of 87a6b08 run on record-8's routed base (its stages
before the ECO unchanged; 8 threads). On its own extraction it found 23 scan
inputs under 10 ps and gave each a hold buffer (23 cells), then the general
repair to 8 ps added 2 buffers on the transmit length registers
(``tx_rq_length[5]`` and ``[9]``). The 50 changed nets were routed in 1,350 s
with 0 router marks and no kept net moved. The ECO check read setup +8.8 ps at
SS and hold +8.6 ps at FF. Sign-off of this base: SIGNOFF PASS, 29 checks
(``lock`` included), setup +9.9 ps at SS, hold +8.55 ps at FF (+15.4 ps at
TT, +20.9 ps at SS), the worst hold now an SRAM write pin (``cm_entry[123]``
to a state bank's ``wdata_in[59]``). The ECO check's new bad input, the same
result with the worst hold path's two cells swapped to SLVT (5.5 ps), was
stopped: ``eco check: FAIL, hold at fast (5.5 ps, under 6 ps)``.

hold-merge-1: the second revision's hold repair
-----------------------------------------------

The second revision's ECO of 87a6b08 run on record-8's base (3.4 ps of hold),
with 4 threads, to try its hold repair, which the new base (8.6 ps) may not
call on. Its route left +8.0 ps of setup and +3.2 ps of hold (record-8: +8.3
and +3.2 ps at 8 threads), under the 8 ps aim, with 27 of its gates left. The
repair put 15 hold buffers on the 15 endpoints under 8 ps and routed 52 nets
(30 with new pins, 22 that lost their wires in the global route) in 2,649 s
with 0 router marks and no kept net moved. Extracted again: setup +8.0 ps,
hold +8.0 ps, commit loop 79.9 ps; 137 gates in all, under the
specification's 150; the ECO check passed. The whole ECO took 6,130 s at 4
threads, two routes of which 3,101 s and 2,649 s.

record-9: first run of record of 87a6b08
========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record MERGE_SIGNOFF_FLAGS=--record
FIX_SIGNOFF_FLAGS=--record`` from a fresh clone of 87a6b08 with an empty build
folder and the locked limits beside it, on an AMD EPYC (family 25, model 1),
15 cores, 8 threads. It ran 11,227 s and exited 2: the base and the second
revision signed off, and the third revision's ECO route was stopped by hand
(below).

- **Base.** Stages to the detailed route equal record-8's (fingerprints,
  ``runs/fingerprints_record-9.txt``). The timing ECO put 23 hold buffers on
  scan inputs and 2 on register paths, as in hold-base-1, and routed 50 nets
  in 1,327 s with 0 marks; its check read +8.8 ps of setup and +8.6 ps of hold.
  Sign-off: **SIGNOFF PASS**, 28 checks (``lock`` included, ``record`` not
  applicable as the run writes it), setup +9.9 ps at SS, hold +8.55 ps at FF,
  +15.4 ps at TT, +20.9 ps at SS, the same in ``shift``. Every own check
  passed, the listed insertion delay (358.0 ps) within its bound.
- **Second revision.** 278 nets routed in 1,596 s with 0 marks, 34 kept nets
  moved by the router; extracted setup +7.9 ps, hold +8.5 ps, commit loop
  81.3 ps, so no hold repair was called; 122 gates. Sign-off: **SIGNOFF
  PASS**, 29 checks, setup +8.4 ps, hold +8.49 ps at FF. Every own check
  passed, the listed insertion delay within its bound.
- **Third revision: not built.** Its ECO chose cluster 28 as before and
  routed its 18 nets. The router's first iteration left 2 marks, and in its
  second it stopped on ``[ERROR DRT-1231] Pin u_engine.rq_bank[0]$_DFFE_PP_/SE
  does not have access point``, the scan-enable pin of a kept net
  (``net4530``) that the router had to rip up for a mark. The ECO route then
  freed that net and routed again, as it was written to, but the stopped
  route had taken the wires of every kept net with it: the second route
  started with 0 kept nets and 23,183 marks after its first iteration, a
  route of the whole die. It was stopped by hand after 40 minutes. record-7
  and record-8 had left no mark after the first iteration, so the router never
  ripped up a kept net there. The log is kept outside the repository; the
  lines above are quoted from it.
- **Cause and change (after the run).** ``flow/eco_route.py`` now stops the
  ECO when a route that stopped on a pin without access point has taken the
  kept nets' wires, and lists the stuck nets in ``route_stuck_nets.txt``; the
  second and third revisions' make rules then run their ECO once more from
  the start with those nets routed with the free ones
  (``ECO_ROUTE_FREE_NETS``). The base's timing ECO stops with the same
  message and does not run again by itself. The make rules' reruns were tried
  with a stand-in for the tool (one call that lists a net and fails, then a
  pass with the net named; and a failure with no list, which stops), not yet
  in a real route.
- **Trial fix-rerun-1 and a second change (0d3d29a).** The third revision's
  ECO rule of 051c86f, run again in record-9's clone on record-9's second
  revision at 8 threads, stopped the same way after 1,417 s, but the check
  did not catch it: the kept nets still had their wires when the route
  stopped, and lost them in the incremental global route that freed the stuck
  net (its second route began with 0 kept nets). It was stopped by hand.
  ``flow/eco_route.py`` now counts the kept nets at both points, and its
  listing adds the nets that ``ECO_ROUTE_FREE_NETS`` named. The base's,
  second and third revisions' ECO rules share one make function
  (``eco_reruns`` in the Makefile) that runs the ECO again up to twice
  (``ECO_RERUNS``) with the listed nets routed from the start, keeping each
  stopped run's log. ``make eco-reruns-test`` runs that function with a
  stand-in for the ECO session: two stuck routes whose nets add up and then a
  pass, a stop after ``ECO_RERUNS=1``, and a failure without a listing that
  must not run again; it failed with ``ECO_RERUNS=0`` and with a copy that
  kept only the last listed net. The rule of 0d3d29a, run the same way,
  stopped after 1,315 s with "0 of 48246 kept nets left wired after the
  global route that freed the stuck nets", listed ``net4530``, and started
  its second run with that net routed from the start. That run (trial
  **fix-rerun-1**, ``runs/runs.rst``) chose cluster 28 again and routed 19
  nets in 1,356 s with 0 router marks, 0 cells changed, in 1,560 s for the
  ECO; its ECO check passed with setup +7.9 ps at SS and hold +8.5 ps at FF,
  extracted, as in hold-fix-1. The whole rule took 3,075 s. It was not
  signed off: it shows the rerun path in a real route, not a revision.

Hold after, endpoints under 10 ps at FF (``make hold-table RUN=record-9``;
``runs/hold_paths_record-9_qmv.txt`` and ``..._qmv-merge.txt``; ``shift`` has
the same endpoints):

.. list-table:: Endpoints under 10 ps of hold at FF, func mode, record-9
   :header-rows: 1

   * - revision
     - kind
     - endpoints
     - worst hold
     - capture after launch
     - setup at SS
   * - ``qmv``
     - SRAM write pin
     - 3
     - 8.55 ps
     - 26.6 to 33.8 ps
     - 200 to 538 ps
   * -
     - register path
     - 5
     - 8.87 ps
     - 29.8 to 49.3 ps
     - 674 to 720 ps
   * - ``qmv-merge``
     - SRAM write pin
     - 4
     - 8.49 ps
     - 26.8 to 34.6 ps
     - 199 to 539 ps
   * -
     - register path
     - 6
     - 9.03 ps
     - 29.6 to 49.3 ps
     - 674 to 720 ps
   * -
     - scan hop
     - 1
     - 9.72 ps
     - 32.2 ps
     - 693 ps

No scan hop of the base is left under 10 ps, and every endpoint of both keeps
more than 8.4 ps.

What the margin cost, record-7 (release 1.1) against record-9:

.. list-table::
   :header-rows: 1

   * - figure
     - record-7
     - record-9
   * - base cells (routed, without taps and fill)
     - 47,049
     - 47,074 (25 ECO hold buffers)
   * - base cell area, wire length
     - 6,474.1 um2, 372,825 um
     - 6,475.9 um2, 372,842 um
   * - base setup at SS, commit loop
     - +8.8 ps, 152.5 ps
     - +9.9 ps, 152.5 ps
   * - base power at TT
     - 177.6 mW
     - 177.6 mW
   * - base timing ECO route
     - no edit
     - 50 nets, 1,327 s
   * - second revision: gates, setup at SS, commit loop, wire length
     - 122, +8.3 ps, 80.2 ps, 377,644 um
     - 122, +8.4 ps, 81.3 ps, 377,663 um

The setup at SS stays limited by the east input ``tx_req_chal[48]`` into the
transmit skid buffer, which the hold repair leaves alone. It reads 1.1 ps
better than in record-7; where on that path the 1.1 ps came from was not
traced.

hold-fix-1: the third revision after record-9
---------------------------------------------

The third revision's ECO of 6e56f67 (``flow/eco_route.py`` and
``flow/fix.mk`` as changed above) run in record-9's clone on record-9's second
revision, with ``ECO_ROUTE_FREE_NETS=net4530`` set by hand, so the make rule's
own rerun was not used. It chose cluster 28 again and routed its 18 nets and
``net4530`` in 1,360 s with 0 router marks; the router moved no kept net, and
11 kept nets were routed again for new pins, none of them to under 28 ps of
hold. Extracted: setup +7.9 ps, hold +8.5 ps, commit loop 81.2 ps; the ECO
check passed. Sign-off: **SIGNOFF PASS**, 30 checks (``frozen`` against
record-9's ``qmv-merge``), setup +8.3 ps at SS, hold +8.47 ps at FF (+15.2 ps
at TT, +20.6 ps at SS), 0 cells changed. Every own check passed
(``make fix-own-checks``), the listed insertion delay within its bound. Hold
under 10 ps (``runs/hold_paths_hold-fix-1_qmv-fix.txt``): 3 scan hops (worst
9.70 ps), 6 register paths (9.02 ps) and 4 SRAM write pins (8.47 ps). A trial
on a run of record's database, not a run of record.

record-10: first run of record of the release commit 266a75c
--------------------------------------------------------------

``make signoff THREADS=8`` with ``--record`` for every revision, from a fresh
clone of 266a75c with an empty build folder, on an AMD EPYC (family 25,
model 1, stepping 1), 15 cores.

- **Base.** **SIGNOFF PASS**, 28 checks (``lock`` included), setup +9.9 ps
  at SS, hold +8.55 ps at FF (+15.4 ps at TT, +20.9 ps at SS); the timing ECO
  put in the same 25 hold buffers and routed their 50 nets in 1,335 s. Every
  stage's fingerprint equals record-9's (``runs/fingerprints_record-10.txt``).
- **Second revision.** **SIGNOFF PASS**, 29 checks, setup +8.4 ps, hold
  +8.49 ps, commit loop 81.3 ps, 122 gates, no hold repair; both stages equal
  record-9's.
- **Third revision.** The ECO's first run stopped as in record-9 and trial
  fix-rerun-1: ``DRT-1231`` on ``u_engine.rq_bank[0]$_DFFE_PP_/SE`` after
  1,638 s, "0 of 48246 kept nets left wired after the global route that
  freed the stuck nets", ``net4530`` listed. The rule's second run routed it
  from the start with the fix's 18 nets: 19 nets in 1,445 s, 0 router marks,
  0 cells changed, the ECO written after 1,661 s. **SIGNOFF PASS**, 29
  checks (``frozen`` against record-10's ``qmv-merge`` included), setup
  +8.3 ps, hold +8.47 ps at FF.

record-11: second run of record of 266a75c
------------------------------------------

The same command from a fresh clone of 266a75c in a later session, on the same
CPU model (AMD EPYC, family 25, model 1, stepping 1), 15 cores: 15,344 s,
exit 0. Development runs of the 1.2 GHz grade shared the machine, which made
the run longer than record-10's 13,989 s.

- **All three revisions.** **SIGNOFF PASS** with 28, 29 and 29 checks, and
  the figures of record-10: setup +9.9, +8.4 and +8.3 ps at SS, hold +8.55,
  +8.49 and +8.47 ps at FF. Every stage fingerprint of all three equals
  record-10's (``runs/fingerprints_record-11.txt``).
- **Third revision.** Its ECO's first run stopped on ``net4530`` after
  1,893 s, as in record-10, and the second run routed the 19 nets in
  1,392 s with 0 router marks.
- **Own checks.** All passed, the listed insertion delays within their
  bound.
- **Hand-off and release.** ``make handoff-revision`` and ``signoff run
  --release`` on each revision in the same clone: every hand-off check
  passed, and the release runs gave **SIGNOFF PASS**.
