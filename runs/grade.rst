================================
The 1.2 GHz grade, ``qmv-1200``
================================

The grade is the base revision built again at a clk_core period of 833 ps with
the base's floorplan, pin, macro, spare and grid scripts (``make grade-final``,
``flow/grade.mk``). Its constraints differ from the base's in the period alone
(``grades/qmv-1200``, written by ``flow/grade.py``). The runs below up to
grade-trial-4 are development runs, each in a scratch clone of this repository
at 6 threads, beside record-11, and none was tuned on a later stage than it
reached; rehearsal-1 tried the whole ``make signoff``, and record-12 is
release 1.3's run of record.

Synthesis and floorplan
=======================

Synthesis at 833 ps gives the same netlist as at 888 ps (the same SHA-256 of
``1_synth.v`` as record-10's), and the grade's floorplan database has the
base's fingerprint in cells, places and connections
(``2_floorplan qmv cells 37700 d6e8cd8b644ae780 nets 33994 91edec46935ab718``,
as in ``runs/fingerprints_record-10.txt``). So the grade starts from the
base's pins, pin order, outline, macro places, taps and grid, and only
placement onwards differs.

Placement
=========

Worst paths by interface group after placement (``make grade-path-groups
GRADE_STAGE=3_place``, ideal clocks, placement parasitics, SS for setup and FF
for hold), grade-trial-1:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS (ps)
     - hold FF (ps)
   * - commit loop
     - 106.9
     - 15.7
   * - west inputs
     - 133.7
     - 1.0
   * - west outputs
     - 81.6
     - 39.4
   * - east inputs
     - 36.4
     - 1.6
   * - east outputs
     - 15.7
     - 38.9
   * - RTT outputs
     - 165.3
     - 66.5
   * - SRAM read
     - 169.9
     - 207.9
   * - SRAM write, address and enable
     - 46.3
     - -15.2

Placement meets setup by 15.7 ps, on the east output ``tx_req_ready`` from the
core reset register. The commit loop has 106.9 ps, against the 97 ps that the
plan expected before the tree.

Trials to global route
======================

Figures are at global route, SS for setup and FF for hold, with the port
budgets' reference register chosen with the global routes' wires, as sign-off
chooses it on the extracted layout.

.. list-table::
   :header-rows: 1

   * - group
     - trial-1 setup / hold
     - trial-2 setup / hold
     - trial-3 setup / hold
   * - commit loop
     - 104.8 / 15.0
     - 105.1 / 15.1
     - 107.9 / 15.1
   * - west inputs
     - 63.6 / 10.3
     - 39.2 / 14.0
     - 39.5 / 12.7
   * - west outputs
     - 58.1 / 36.8
     - 56.5 / 32.1
     - 56.8 / 36.1
   * - east inputs
     - 42.2 / **-7.4**
     - 21.8 / 1.8
     - 26.3 / 9.7
   * - east outputs
     - 19.8 / 36.6
     - 21.3 / 33.9
     - 16.0 / 37.9
   * - RTT outputs
     - 119.7 / 70.3
     - 117.0 / 69.2
     - 143.1 / 73.2
   * - SRAM read
     - 84.6 / 207.2
     - 74.9 / 205.5
     - 86.0 / 206.8
   * - SRAM write
     - 34.7 / 9.6
     - 27.1 / 10.6
     - 25.4 / 8.9
   * - every path
     - 13.1 / **-7.4**
     - 21.3 / 1.8
     - 16.0 / 6.1
   * - cells added by hold repair (tree, global route)
     - 8,578, 1,443
     - 9,741, 8
     - 9,862, n/a
   * - overflow
     - 0
     - 0
     - 0

**grade-trial-1** is the base's flow at 833 ps with the grade's 80 ps loop
reserve. Its own report read setup +13.1 ps and hold +9.6 ps, and the east
inputs +14.7 ps of setup and +15.0 ps of hold. Those port figures were wrong.
The tree and route stages read the SDC before any wire is estimated, so the
port budgets counted from a register chosen as nearest the mean arrival
without wires. On the global routes that register's late arrival at SS was
379.1 ps, against 351.6 ps for the register chosen with the wires and a mean
of 328.0 ps, so every input read 27.5 ps slower, and its hold better, than
sign-off reads them. Chosen with the wires, the east inputs have 42.2 ps of
setup and miss hold by 7.4 ps. The flow had repaired setup that was not short, and left a hold miss that
only the timing ECO would have met, with buffers placed against a setup
figure it could not see.

**grade-trial-2** chooses the reference register after the wires are
estimated, at the tree and at global route (``REFERENCE_WITH_PARASITICS=1``),
and keeps repairs to LVT and SLVT (``REPAIR_VTS``). A BUFx2 costs 2.0 times its
fast-corner delay at SS in RVT and 1.85 times in LVT, so LVT hold delay costs
less setup. The east inputs now meet both at global route, but their window
is narrow: +21.8 ps of setup and +1.8 ps of hold. Their worst path,
``tx_req_len[1]`` to ``u_tx.u_skid.head_data[66]``, carries four hold buffers,
99 ps at SS, on the port's own nets. Hold repair walks a failing endpoint's
path from its start and buffers the first driver whose loads fail, so the
spare register's need (it has no mux in its path) went onto the net that the
head register shares. The head register's capture clock is 12.1 ps after the
mean at SS, so the clock arrival is not the cause here.

**grade-trial-3** adds ``HOLD_BRANCH_PORTS`` on the east inputs
(``flow/hold_branches.tcl``). Registers that an input loads directly get a
buffer of their own (89 inputs), and the inputs' nets are kept from hold
repair at the tree, at global route and in the timing ECO, so each branch gets
only its own hold delay. The east inputs' window grew from 23.6 to 36.0 ps
(+26.3 ps of setup and +9.7 ps of hold), and the worst setup path is now the
east output ``tx_req_ready`` from the skid's ``ready_q`` at +16.0 ps. The
worst hold, +6.1 ps, is a counter register whose capture clock is 27.1 ps
after the mean. A first attempt at this trial inserted no buffer at all,
because a list of instance names with escaped brackets matched no pin; the
split now fails the stage if a buffer is not made.

The port registers' clock arrival was judged against the mean at both
corners in each trial (the offsets are in the path-group files): the east
input capture registers stand within 12.1 ps of the mean at SS and 10.5 ps at
FF. The tree's arrivals at SS are 1.72 times those at FF (a mean of 327.7
against 190.5 ps), so moving a skid register's clock later by one picosecond
at FF buys about 1.7 ps of setup at SS and needs that picosecond of hold back,
which an LVT hold buffer gives for 1.85 ps at SS. Moving the clock gains
nothing on these paths. The gain came from placing the hold delay, not from the clock.

Detailed routing, timing ECO and sign-off
=========================================

grade-trial-1 routed with 0 violations after 3,396 s. Its timing ECO was
stopped twice by the machine's memory limit beside record-11 and trial-3's
route (at 18.7 GB), so it gives no extracted figure.

grade-trial-3 routed with 0 violations after 3,507 s. Extracted, before its
timing ECO, it read setup -15.9 ps at SS (on ``u_engine.rq_entry[105]``, 18
endpoints under 0) and hold +3.8 ps at FF. The ECO added 22 cells, swapped or
resized 7 and routed 49 nets with 0 violations in 1,844 s (its first attempt
was stopped by the memory limit), and its check passed:

::

    eco check of build/qmv-1200/7_eco.odb, mode func, extracted
    slow setup    15.7 ps, hold    24.8 ps
    fast setup   107.4 ps, hold     8.1 ps
    eco check: PASS

Its sign-off (``make grade-signoff``, not recorded) passed ``slack``,
``corners``, ``drc``, ``lvs``, ``routing``, ``grid``, ``macros``,
``placement``, ``electrical``, ``constrained``, ``sdc``, ``exceptions`` and
``goals`` (hold and throughput included), and failed on these:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - cause
   * - ``rtl``, ``structure``, ``crossings``, ``equiv``, ``frozen``,
       ``power``, ``ir``, ``parasitics``
     - ``insert_buffer`` named each hold-branch buffer and its net alike
       (``hold_branch4873``), and the written netlist then has a cell and a
       wire of one name, which stops the Verilog reader; the nets' parasitics
       were not matched either. The nets now take their own prefix.
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - The locked testbench's ``reset_both`` fails at 0.833 ns on ordinary
       back-pressure, listed in ``signoff/pending``. Coverage and mutants
       need every bench run to pass, so they are not judged for the grade.
   * - ``clocks``
     - Port skew at SS: ``u_control.u_core_config.epoch_period[1]`` clocked
       41.8 ps after the mean, against 41.65 ps (5% of 833 ps). At the tree
       stage, with placement parasitics, no port register was more than
       24.8 ps after the mean.
   * - ``record``
     - No row in ``runs/signoff.csv`` yet.

The own checks stopped at ``grade_layout``: clk_core insertion delay 348.5 ps
against the plan's 300 ps (the base's is 358.0 ps and listed to 370 ps), and
the 539 commit registers spread over 35.7 ps against the 30 ps of the loop
budget. ``grade_four_state`` and ``grade_floorplan`` passed; the commit loop,
scan shift, SRAM places and spare checks did not run.

Port skew and the commit registers' spread
==========================================

The port registers' clock arrivals were read again on grade-trial-3's
databases with the SDC's own measure of the mean (``::clock_arrival::measure``)
and sign-off's set of port registers, every register on a path to or from a
port other than the clocks and resets (1,926 registers), at SS:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage, wires
     - mean
     - ``epoch_period[1]``
     - latest other port register
   * - 5_cts, placement estimate
     - 311.6 ps
     - +47.2 ps
     - +21.9 ps
   * - 6_grt, global routes
     - 325.0 ps
     - +48.5 ps
     - +21.7 ps
   * - 8_final, sign-off's SS SPEF
     - 296.7 ps
     - +41.8 ps
     - +24.2 ps

The figure at 8_final is sign-off's to the tenth of a picosecond. So the
estimate did not drift: ``epoch_period[1]`` was late from the tree stage on,
and the tree stage did not see it. It is the first register of scan chain 5.
Functional mode holds ``scan_en`` low but still times ``scan_in`` to each
chain's first register and each chain's last register to ``scan_out`` against
clk_core, so sign-off counts those registers as port registers, while the tree
stage left the scan ports out of its set. With ``PORT_REGISTERS_WITH_SCAN=1``
(the grade) the tree stage counts them too. On grade-trial-3's scanned
placement the stage then moved the clock gate of that register
(``_52949_``, 46.0 ps after the mean) up the buffer chain to 13.1 ps, and its
port registers came out from -16.9 to +24.8 ps of the mean, against -15.9 to
+24.8 ps before; ``epoch_period[1]`` stands at +22.3 ps. Setup and hold after
the stage were +9.4 and +3.8 ps (+19.8 ps at SS), and the commit loop kept
110.7 ps. This is grade-trial-4's tree stage (below).

The commit registers' spread is 37.2 ps at the tree stage and 37.5 ps on the
sign-off SPEF by the same measure (35.7 ps in ``check_layout``, which reads
the active edge with derates removed). The earliest are the 111 registers
behind one clock gate (8 leaf nets, about 12 ps before the registers' mean)
and the latest a few registers on four leaves of the free tree (up to 20 ps
after it). A trial of the tree stage (grade-trial-4b, not kept) put a BUFx4
ahead of each leaf net whose commit registers came more than 10 ps early, and
moved each one more than 10 ps late up its buffer chain. The buffers added
about 40 ps, not 12, so the spread grew to 46.1 ps, and no late register could
move, since one stage of the chain is worth more than the 10 ps allowed. A
step of a few picoseconds would need the leaf drivers resized instead, which
was not tried. The spread is listed in ``signoff/pending`` with its bound, and
the commit loop's own check judges the loop with the skew that the layout has.

grade-trial-4: the development run
==================================

grade-trial-4 is the development run of the grade at commit 0c3d173 (its
documents at 0bc712c), in a scratch clone at 6 threads with nothing else
heavy beside it. It took grade-trial-3's synthesis, floorplan, placement and
scan databases as they were, since their stages' inputs are unchanged (the
flow's stamps for them were equal and were not rebuilt), and ran the tree
stage onwards with the scan ports' registers counted. Its stage fingerprints
(``make fingerprints`` in that clone) are the ones that the run of record
must repeat:

::

    2_floorplan qmv cells 37700 d6e8cd8b644ae780 nets 33994 91edec46935ab718 wired 0 e3b0c44298fc1c14
    3_place qmv cells 39687 61c273eb83a09841 nets 35214 27c8383411af5d5c wired 0 e3b0c44298fc1c14
    4_scan qmv cells 39679 7f3d7fbd08c0713d nets 35206 8d9e2a1995c17ec5 wired 0 e3b0c44298fc1c14
    5_cts qmv cells 51507 3f4d363cc4d0028b nets 47034 6ed834372736edfb wired 0 e3b0c44298fc1c14
    6_grt qmv cells 54645 c7ab74aa6fdcaeaf nets 50172 af17390d768d3e4e wired 0 e3b0c44298fc1c14
    7_route qmv cells 126091 aef209ac82ffd0d8 nets 50172 e9b7193eb47a31ce wired 50168 efab4b1b81606c00
    7_eco qmv cells 126173 f0e7fa8f4a573219 nets 50184 a3a74cba43106b8c wired 50180 0db4a9aedb97bb9e
    8_final qmv cells 126173 f0e7fa8f4a573219 nets 50184 a3a74cba43106b8c wired 50180 0db4a9aedb97bb9e

- **Tree.** 284 s. Port registers from -16.9 to +24.8 ps of the mean at
  SS, ``epoch_period[1]`` at +22.3 ps; setup +9.4 ps, hold +19.8 ps at SS
  and +3.8 ps at FF, the commit loop 110.7 ps.
- **Global route.** 524 s, no overflow. Setup +23.0 ps at SS, hold +4.8 ps
  at FF (the east input ``tx_req_chal[10]`` into the skid's head register,
  captured 12.4 ps after the mean), the commit loop 105.9 ps, the slew 79%
  of its limit at worst. By group: west in +35.9, west out +60.4, east in
  +25.6, east out +23.9, RTT +133.6, SRAM read +77.9 and write +30.9 ps.
- **Detailed route.** 0 violations after 3,705 s.
- **Timing ECO.** Extracted before it: setup -1.6 ps at SS, hold +3.2 ps at
  FF. It made one threshold swap (none undone under the 13 ps floor), put 9
  buffers on scan inputs, and changed 24 nets with 12 cells added and 1
  resized. Its first route stopped after 580 s on a pin without an access
  point (DRT-1231, on ``net4553``, a net that the ECO had not touched); the
  rule ran the route again with that net freed, as it is written to, and
  routed 28 nets with 0 violations in 1,763 s. This is the first time that the
  base's ECO rule, which the grade runs, met a stuck route in a run. Its
  check passed:

::

    eco check of build/qmv-1200/7_eco.odb, mode func, extracted
    slow setup     9.6 ps, hold    24.2 ps
    fast setup   108.8 ps, hold     8.6 ps
    eco check: PASS

The whole of ``make grade-final`` from the tree stage took 6,753 s.

Sign-off of grade-trial-4
-------------------------

``make grade-signoff`` (not recorded, 607 s for the sign-off run) passed 25
checks, among them ``slack``, ``clocks``, ``frozen``, ``equiv``, ``rtl``,
``drc``, ``lvs``, ``routing``, ``parasitics``, ``power``, ``ir``, ``sdc``,
``crossings`` and ``goals`` (6 of 6). Four were open on their rows in
``signoff/pending``, all on the locked testbench's ``reset_both`` test:
``bench``, ``coverage``, ``mutants`` and ``gatesim`` (20 of 22 runs, the
synthesised and final netlists' ``reset_both``). ``record`` failed, since the
run was not made with ``--record`` and ``runs/signoff.csv`` has no row for the
grade. With ``--record`` the same figures would give **SIGNOFF OPEN**, not
PASS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - ``qmv-1200``, grade-trial-4
     - ``qmv``, record-11
     - limit or goal
   * - setup slack, worst (func, SS)
     - +9.6 ps
     - +9.9 ps
     - 0
   * - hold slack, worst (func, FF)
     - +8.36 ps
     - +8.55 ps
     - at least 6 ps
   * - port skew (func, SS, clk_core)
     - 27.5 ps
     - 31.8 ps
     - 41.65 ps (grade), 44.4 ps (base)
   * - throughput
     - 2.401 G/s
     - 2.25 G/s
     - 2.4 G/s (grade)
   * - power at TT
     - 189.4 mW
     - 177.6 mW
     - -
   * - of it SRAMs (the limits' assumed figures)
     - 164.8 mW
     - 154.7 mW
     - -
   * - leakage at TT
     - 1.881 mW
     - 1.866 mW
     - -
   * - IR drop
     - 1.99%
     - 1.87%
     - 3%
   * - cell area
     - 6,629 um2
     - 6,476 um2
     - -
   * - wire length
     - 378,404 um
     - 372,842 um
     - -

Power rises by 11.8 mW at TT, 10.1 mW of it in the SRAMs (the grade's
limits assume 6.4 and 5.34 mW a macro, against the base's 6 and 5 mW), and
1.7 mW in the logic and clock, which switch 6.6% more often.
Leakage rises by 0.8% only: the grade's repairs are LVT and SLVT, and SLVT
is 2.9% of the cells (1,425 of 49,128) against the 25% cap.

The worst setup path at SS is the SRAM write data of the sweep
(``u_engine.sweep.active`` to ``state_banks[0]``'s ``wdata_in[14]``), +9.6
ps; the worst hold at FF is the east input ``tx_req_chal[10]`` into the
skid's head register, +8.4 ps (``runs/worst_paths_qmv-1200.txt``, cut by
``make worst-paths-qmv-1200 RUN=grade-trial-4``). By group on sign-off's
SPEF (``make grade-path-groups GRADE_STAGE=8_final``): commit loop +101.1,
west in +56.5, west out +71.7, east in +22.9, east out +32.6, RTT +145.9, SRAM
read +75.6 and write +9.6 ps of setup; east in +8.6 ps of hold.

The own checks of ``make grade-own-checks`` all passed, ``grade_layout``
within the bounds of its row in ``signoff/pending``:

- ``grade_four_state``, ``grade_floorplan`` (53.1% utilisation at placement,
  0 misses), ``grade_macros`` (every SRAM where the base has it),
  ``grade_spares`` (767 spares in 59 clusters, 0 faults);
- ``grade_commit_loop``: 101.1 ps of slack at SS between the 539 commit
  registers (``cm_forward[184]`` to ``cm_entry[13]``), against the 80 ps
  reserve;
- ``grade_scan_shift``: 8 chains shifted through in 41 s of simulation of
  the final netlist;
- ``grade_layout``: SLVT 2.9%, clk_core insertion 361.0 ps (plan 300 ps,
  listed to 370 ps) and the commit registers' spread 36.0 ps (budget 30 ps,
  listed to 40 ps).

The first attempt at the own checks in this clone stopped at scan shift,
because the scan chain list that the scan stage writes had not been copied
with grade-trial-3's databases; with it copied, every own check ran.

The routed picture is ``doc/images/qmv_1200_routed.png`` (``make
routed-picture`` in grade-trial-4's clone).

``make grade-handoff`` in the same clone, with the base's abstract taken
from record-11's clone, built the grade's views and their check passed
(``summary.txt``): the LEF outline 121.608 x 182.412 um with 1,164 signal
pins, clk_core insertion at SS 248.6 to 352.9 ps in the slow model, the
worst clock-to-output 625.1 ps, every fast clock arc faster than the slow
one, both SDC files read on ``qmv.v`` without a warning and every loaded
driver annotated. ``flow/lef_compare.py`` found the grade's abstract equal to
the base's in outline and in all 1,166 pins and 1,193 shapes, and its
bad-input test saw the one moved ``clk_core`` pin.

make signoff with the grade beside the revisions (rehearsal-1)
==============================================================

rehearsal-1 was ``make signoff THREADS=8`` without ``--record`` from a fresh
clone of 710e1d7 with an empty build folder, the command of the run of
record, to see the grade and the base built side by side at 6 and 8 threads
on this machine (15 cores, 47 GB). It was stopped after about 2 h 5 min, during
the second revision's ECO, so that this session could close; it signed off
nothing of the grade.

- **Base.** ``qmv`` gave SIGNOFF PASS (29 checks; ``record`` not judged
  without ``--record``), setup +9.9 ps and hold +8.55 ps, and every own check
  passed. Every stage fingerprint from 2_floorplan to 8_final equals
  record-10's, so the flow changes of release 1.3 leave the base as
  released. Its global route ended at 1,054 s, its detailed route at 3,484 s
  (2,419 s of routing), 8_final at 4,953 s and its sign-off, own checks and
  fingerprints at 6,070 s.
- **Grade.** Every stage fingerprint from 2_floorplan to 8_final equals
  grade-trial-4's, though grade-trial-4 took grade-trial-3's first four
  stages and ran alone; its timing ECO's first route stopped on the same net
  and the rerun routed it, with the same ECO check (+9.6 ps and +8.6 ps).
  Its flow ended at 7,328 s (detailed route 3,431 s).
- **Memory.** The machine's use peaked at 40.2 GB, when the second
  revision's ECO (21.0 GB) ran beside the grade's ECO route (18.4 GB); the
  two detailed routes side by side took 37.6 GB. Three such jobs at once would
  not fit, and the command never runs more than two.

From record-10's 13,989 s for the three revisions alone, the grade's
sign-off and own checks after the third revision (about 900 s in
grade-trial-4) and some slowing of the revisions beside the grade, the whole
command should take 4 to 4.5 hours. That is an estimate, not a measured run;
the hand-off views and the release runs come after it.

record-12: release 1.3's run of record
======================================

record-12 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
MERGE_SIGNOFF_FLAGS=--record FIX_SIGNOFF_FLAGS=--record
GRADE_SIGNOFF_FLAGS=--record`` from a fresh clone of 0df1a66 with an empty
build folder and the locked limits beside the clone, on an AMD EPYC (family
25, model 1, stepping 1), 15 cores, the revisions at 8 threads and the grade
at 6. It exited 0 after 15,976 s (4 h 26 min), and the machine's memory use
peaked at 40.7 GB. The base reached 8_final after 1 h 30 min, the grade after
2 h 15 min, the third revision after 3 h 49 min, and the grade's sign-off,
own checks and fingerprints ended the command.

- **Stages.** Every stage fingerprint of the grade, 2_floorplan to 8_final,
  equals grade-trial-4's, and every stage of the three revisions equals
  record-10's (``runs/fingerprints_record-12.txt``). The grade's timing ECO
  repeated grade-trial-4's: its first route stopped on ``net4553``
  (DRT-1231) after 882 s and the rule's second run routed 28 nets with 0
  violations in 2,109 s; 1 threshold swap, 0 undone for pins under 13 ps of hold at FF; ECO check
  +9.6 ps of setup at SS and +8.6 ps of hold at FF.
- **Sign-off.** ``signoff run signoff/qmv-1200.toml --record`` gave
  **SIGNOFF OPEN**: 25 checks passed, and ``bench``,
  ``coverage``, ``mutants`` and ``gatesim`` were open on their rows
  in ``signoff/pending``, all on the locked testbench's ``reset_both`` test;
  ``record`` wrote the grade's rows into ``runs/signoff.csv``. Setup +9.6 ps at SS, hold +8.36 ps at FF, port skew
  27.5 ps against 41.65 ps, 2.401 G/s, 189.4 mW at TT
  (leakage 1.881 mW) against the base's 177.6 mW (1.866 mW)
  in the same run, IR drop 1.99%, 49,128 cells placed, wire length
  378,404 um. These are grade-trial-4's figures.
- **Own checks.** Every own check of the grade passed: commit loop
  101.1 ps against the 80 ps reserve, SLVT 2.9% of the cells,
  clk_core insertion 361.0 ps and the commit registers' spread
  36.0 ps, both within the bounds of ``own:grade_layout``, and scan
  shift, four-state, floorplan, macros and spares.
- **The revisions.** ``qmv``, ``qmv-merge`` and ``qmv-fix`` gave SIGNOFF PASS
  with record-10's figures (``runs/runs.rst``). The
  third revision's ECO route stopped on ``net4530`` after 1,580 s, as in
  record-10 and record-11, and the rule's second run routed it in 1,700 s.
- **Hand-off and release runs.** After the command, in the same clone,
  ``make handoff`` built the views of all four levels and every hand-off
  check passed; ``flow/lef_compare.py`` found the grade's ``qmv.lef`` equal
  to the base's in outline (121.608 x 182.412 um) and in all 1,166 pins and
  1,193 shapes, and its bad-input test saw the moved ``clk_core`` pin. The
  grade's views give grade-trial-4's figures: clk_core insertion at SS 248.6
  to 352.9 ps in the slow model, the worst clock-to-output 625.1 ps, every
  fast clock arc faster than the slow one (243 arcs), 50,180 nets annotated.
  ``signoff run --release`` gave SIGNOFF PASS for ``qmv``, ``qmv-merge`` and
  ``qmv-fix`` (29, 30 and 30 checks) and SIGNOFF FAIL for ``qmv-1200`` (26
  passed, ``record`` included; ``bench``, ``coverage``, ``mutants`` and
  ``gatesim`` failed, since a release run counts a listed miss as failed). The whole
  took 2,892 s, the release runs in pairs beside the hand-off.

The worst paths of the grade are ``runs/worst_paths_qmv-1200.txt`` (``make
worst-paths-qmv-1200 RUN=record-12``), equal line for line to grade-trial-4's
but for the run named, and its endpoints under 10 ps of hold at FF are
``runs/hold_paths_record-12_qmv-1200.txt`` (``make hold-table
HOLD_TABLE_REVISIONS=qmv-1200 SDC_DIR=grades/qmv-1200``, on record-12's final
database and sign-off parasitics): 7 in each mode, one SRAM address pin (8.90
ps), three east inputs (8.59 ps) and three register paths (8.87 ps). The
table's worst east input, ``tx_req_chal[10]``, reads 8.59 ps where sign-off
reads 8.36 ps on the same endpoint; the project's timing script and sign-off
differ there by 0.23 ps, and the cause was not traced. The revisions' tables
of record-12 list the same endpoints with the same figures as record-10's.

Three attempts and what limits the grade
----------------------------------------

The issue's rule for a grade that cannot close asks for three different
attempts. The grade's layout closed (grade-trial-1 to grade-trial-4, above):
every check that sign-off makes of the routed grade passes. What keeps its
sign-off OPEN is the locked testbench's ``reset_both`` check on the RTL at
0.833 ns, which no layout, constraint or flow attempt can change, since the
RTL is frozen, the testbench locked and the period and budgets fixed. No
attempt at it was made in the design, and none is counted here; the misses
are listed in ``signoff/pending`` under ``qmv-1200`` with their figures and
cause.

What was not run
================

- The grade is not signed off: record-12 gives it SIGNOFF OPEN on the
  testbench row below.
- The commit registers' spread (36.0 ps against 30 ps) was not closed: a
  finer step than a buffer, by resizing the leaf drivers, was not tried.
- The locked testbench's ``reset_both`` test fails at 0.833 ns on ordinary
  back-pressure, which the specification allows, and is listed in
  ``signoff/pending``, with the grade's coverage, mutants and gate-level runs
  that need it. The same check fails at 0.888 ns with other stimulus seeds of
  the bench.
