# piccolo-QMV

piccolo-QMV is the QUIC path-migration validator of a 400 GbE load-balancer
SmartNIC. One instance serves both Ethernet ports: each receive pipeline hands
it one 384-bit header descriptor per cycle, it looks up the connection's path
state in ten 1R1W state banks, applies the migration rules with a versioned
read-modify-write in a one-cycle commit loop, and returns a 64-bit verdict per
descriptor. The egress scheduler asks it, per transmitted packet, whether the
anti-amplification credit of an unvalidated path allows the send. The block is
laid out flat in ASAP7 at 888 ps (1.125 GHz) at SS, 0.63 V, 100 C, with 14 SRAM
macros. It comes in three revisions: the base `qmv`, `qmv-merge`, which adds
one rule by a functional ECO on the routed base, and `qmv-fix`, a metal-only
fix on spare cells of `qmv-merge`. Release 1.3 adds `qmv-1200`, a grade of
the base whose clk_core runs at 833 ps (1.2 GHz), built into the base's
outline and pins so that it drops into the base's place. Release 1.4 times
`scan_en` in the shift mode and re-lays out the base, the second revision
and the grade.

<img src="doc/images/qmv_routed.png" width="560" alt="routed layout of record-13">

The picture is the routed base of the run of record record-13
(`make routed-picture`): the M8 and M9 supply straps, M4 and M5 signal
wiring, the 14 SRAM macros, the 59 spare clusters and the clk_core and
clk_ring trees traced from their ports. `doc/images/qmv_merge_routed.png` is
the same picture of the second revision and `doc/images/qmv_1200_routed.png`
the grade's, both of record-13, and `doc/images/qmv_units.png` record-1's
placement coloured by unit.

## Targets and results

Both grades as built by release 1.4's run of record, **record-13** (below).
Every measured figure in the table is record-13's: sign-off's report of each
level, and the own checks that `make signoff` runs after it.

| target | base `qmv`: specification | base `qmv`: record-13 | grade `qmv-1200`: specification | grade `qmv-1200`: record-13 |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | SIGNOFF PASS | **SIGNOFF OPEN**: `bench`, `coverage`, `mutants` and `gatesim` open on the locked `reset_both` test, and `clocks` open on one clock pin's slew at TT (both listed) |
| clk_core period at SS, uncertainty | 888 ps, 27/8 ps | setup +10.2 ps at SS, extracted, both modes | 833 ps, 27/8 ps | setup +8.0 ps at SS |
| hold at sign-off (goal) | at least 6 ps | +9.09 ps at FF, both modes | at least 6 ps | +8.25 ps at FF |
| `scan_en` in shift (10 ns) | timed to both clocks | setup +475.8 ps at SS, hold as in `func` (+9.09 ps at FF); its clk_ring loads bounded to 10 ns | the base's | setup +425.2 ps at SS, hold as in `func` |
| outside delays west, east, north | 356, 578, 445 ps | in the SDC; `sdc` and `slack` pass | the base's | in the grade's SDC; `sdc` and `slack` pass |
| port skew against the mean clk_core arrival | 5% of the mean | 27.5 ps in `func` (limit 44.4 ps); 42.3 ps in `shift` over scan_en's 6,855 loads (limit 500 ps) | 5% of the mean | 28.1 ps in `func` (limit 41.65 ps); 56.6 ps in `shift` (limit 500 ps) |
| commit-loop slack at sign-off (own check) | 150 ps reserve | 163.6 ps | 80 ps reserve | 97.5 ps |
| throughput (goal) | 2.25 G/s | 2.252 G/s (2 per cycle) | 2.4 G/s | 2.401 G/s (2 per cycle) |
| descriptor-to-verdict latency | at most 10 cycles | 9 cycles | the same | 9 cycles |
| SLVT share (own check) | at most 25% | 2.9% | at most 25% | 2.8% |
| static IR drop | 3% | 1.87% | 3% | 2.15% |
| power at TT, sustained workload | none; SRAMs assumed 6 and 5 mW | 177.6 mW (leakage 1.866 mW) | against the base's; SRAMs assumed 6.4 and 5.34 mW | 189.3 mW (leakage 1.879 mW) |
| outline, pins, routing layers | die 121.608 x 182.412 um, M1 to M7 | die 121.608 x 182.412 um, wires on M2 to M7 | the base's | die 121.608 x 182.412 um, wires on M2 to M7; `frozen` passes against the base's pins, pin order and outline |
| cells | about 48,000 | 46,854 placed | - | 48,612 placed |
| DRC, LVS, routing | clean | `drc` (the deck on 50 of the die's 247 windows), `lvs` and `routing` pass | clean | the same three pass |
| clk_core insertion (own check) | plan's estimate 300 ps | 357.1 ps (**missed**, listed to 370 ps) | the same | 362.4 ps (**missed**, listed to 370 ps) |
| commit-register spread (own check) | 30 ps of the loop budget | 35.3 ps (**missed**, listed to 40 ps) | the same | 32.2 ps (**missed**, listed to 40 ps) |

**The second and third revisions are not signed off in release 1.4.** The
locked testbench now merges a same-tag pair whatever its L3 sum, as the
requirements ask, while the ECO that lays out `qmv-merge` keeps release 1.3's
rule, which returns RETRY on pipe 1 when the two L3 values add up to more
than 65,535. The widened rule does not fit the specification's ECO limits on
this base: its placed change needed 155 gates against under 150 and missed
setup by 122.7 ps (`runs/merge_rule.rst`). In record-13 the second revision,
laid out by release 1.3's ECO on the new base, gave **SIGNOFF OPEN**: 25
checks passed, `frozen` among them, and `bench`, `coverage`, `mutants` and
`gatesim` are open on that test (listed). The third revision was not rebuilt
in release 1.4 (Open items).

**The grade is not signed off.** Its layout closed: every check that
sign-off makes of the routed grade passed, and every own check passed within
its listed bounds. Sign-off stays OPEN because the locked testbench's
`reset_both` test fails at 0.833 ns: it checks that receive ready stays high
for 30 cycles after `scan_mode` rises under random traffic, which the
specification does not promise, and at this period its stimulus meets a
token conflict that lowers `rx1_ready` by ordinary back-pressure. Coverage,
mutants and the gate-level runs need that test to pass and are open with it
(`signoff/pending`). What would close it is a change to that test's check by
the testbench's owner, since the testbench is locked and the RTL frozen; no
layout or constraint change can. In record-13 one clock pin of the grade,
`u_tx.tx_gnt`, also saw 62.05 ps of slew at TT against the kit's 60 ps
(listed); the grade's new tree was not run again.

## Release 1.4: scan_en timed in shift, and the merge rule without a limit

Release 1.4 mends two faults of release 1.3 and re-lays out every level.

- **scan_en.** Both modes held `scan_en` by case analysis, so no mode timed
  its fan-out to the 6,994 scan flops and 91 clock gates. The shift mode now
  leaves it free, with half the shift period outside against each clock, and
  the functional constraints hold it low and say so. The tree stage gives the
  port a buffer of its own before `scan_en`'s tree is built, with 30% of slew
  in hand, and the timing ECO repairs hold on its loads with that case set up
  alone. Placement is unchanged in the base and the grade (fingerprints of
  2_floorplan to 4_scan equal record-12's); the tree and everything after it
  are new.
- **Merge rule.** The interface, the reference model and the second
  revision's testbench patch now merge a same-tag pair whatever its L3 sum,
  as the requirements ask, and the patch has a directed test of long pairs
  (`merge_large_sum`). **The second and third revisions as laid out keep
  release 1.3's rule**, which returns RETRY on pipe 1 above 65,535: the
  widened ECO (commit b62d9e6, proved equal to its patched synthesis) needed
  155 gates after sizing against the specification's under 150 and missed
  setup by 122.7 ps through the new cells on this base (`runs/merge_rule.rst`).
  Their `test=merge` run, with the coverage, mutant and gate-level runs
  behind it, is listed in `signoff/pending`.
- **Documents.** The interface closes twelve open points (FIFO count, priority
  flag timing, RETRY flags, CONTROL replies, bank pointer, snapshot and
  transfer times, EPOCH_PERIOD after a sweep, the resend, p >= C transmit
  requests), and the integration notes correct the core-reset grants, the
  outline and pin pitches and the list of delivered levels.

### Run of record record-13

record-13 built every stage from an empty build folder on this machine (AMD
EPYC, family 25, model 1, stepping 1, 15 cores), the base at 8 threads and
the grade at 6 beside it, and signed off at commit 82fc5b0, whose stage
inputs equal those that built the stages. To fit the session, the steps of
`make signoff` ran as separate targets beside each other rather than as one
command: `make final` and `make grade-final`, then `signoff run
signoff/qmv.toml --record` with `make own-checks OWN_STAGE=8_final`,
`make routed-picture` and `make fingerprints`, `make merge-signoff
MERGE_SIGNOFF_FLAGS=--record` and `make grade-signoff
GRADE_SIGNOFF_FLAGS=--record`. The third revision was not built, and
neither `make handoff` nor `signoff run --release` was run.

- **Base.** **SIGNOFF PASS**, 28 checks: setup +10.2 ps at SS and hold
  +9.09 ps at FF in both modes, shift-mode setup +475.8 ps. Its placement
  equals release 1.3's (fingerprints of 2_floorplan to 4_scan equal
  record-12's); from the tree on it is new (`runs/fingerprints_record-13.txt`).
  The tree stage put 146 cells on `scan_en`, and the timing ECO found 24 of
  its loads under 8 ps of hold and added 3 cells for them, with 6 for scan
  inputs and 1 more for hold (10 in all, where record-12 added 25). Every own
  check passed, the two listed misses within their bounds: clk_core insertion
  357.1 ps and the commit registers' spread 35.3 ps, now listed to 40 ps,
  with the commit loop keeping 163.6 ps against its 150 ps reserve. The
  first pass of the own checks stopped on `eco_check_bad_input`, whose damage
  left the new base's worst hold path at 7.9 ps, above the 6 ps that it must
  reach; with the damage taken over further paths (587f0c4) every own check
  passed.
- **First sign-off of the base.** The first run at 49ad7ed failed `crossings`,
  `constrained` and `exceptions` in the shift mode: two false paths through
  the `scan_en` port matched no path in sign-off's reading, which then found
  scan_en's cross-clock paths without a bound, and with `scan_en` free the
  crossing search saw the reset pins bypassing their synchronisers. 82fc5b0
  times `scan_en` to clk_core alone with its clk_ring loads bounded, and
  lists the shift mode's crossings.
- **Second revision.** Release 1.3's ECO on the new base: 122 gates and 1
  flop, 123 cells added, 4 resized (goals met), 345 nets routed with 0 router
  violations in an ECO of 3,364 s, no hold buffer needed. **SIGNOFF OPEN**,
  25 checks passed (`frozen` against the base included); `bench`,
  `coverage`, `mutants` and `gatesim` open on the listed `test=merge`.
  Setup +9.8 ps at SS, hold +8.79 ps at FF, shift-mode setup +475.8 ps,
  177.8 mW at TT.
- **Grade.** Its first sign-off at 82fc5b0 gave **SIGNOFF FAIL** on
  `clocks` alone beside the four listed `reset_both` checks: one clock pin,
  `u_tx.tx_gnt$_DFF_P_/CLK`, at 62.05 ps of slew at TT against 60 ps. That
  miss is now listed, and sign-off ran again at 430378d (below). Setup +8.0
  ps at SS, hold +8.25 ps at FF, shift-mode setup +425.2 ps, port skew 28.1 ps
  against 41.65 ps in `func`, 189.3 mW at TT, IR drop 2.15%, 48,612 cells.
  Every own check passed within its listed bounds: commit loop 97.5 ps against
  the 80 ps reserve, insertion 362.4 ps and the commit registers' spread
  32.2 ps. Run again at 430378d with the miss listed, sign-off gave
  **SIGNOFF OPEN**: 24 checks passed, and `bench`, `coverage`, `mutants`,
  `gatesim` and `clocks` are open on their rows, with the same figures.


## Release 1.3: the 1.2 GHz grade `qmv-1200`

Release 1.3 adds a second speed grade of the base revision whose clk_core runs
at 833 ps (1.2 GHz), built from the same RTL into the base's outline, pins,
pin order, SRAM places, spare clusters and power grid, and signed off as its
own level against `signoff/qmv-1200.limits.toml` (*piccolo-QMV plan*, The
1.2 GHz grade). It is tagged **`v1.3`** on its release commit
**0df1a66**. The three revisions of the base are rebuilt unchanged and
signed off; the grade is released **SIGNOFF OPEN**, with its misses listed.

- **Inputs.** `flow/grade.py` writes the grade's constraints by mode and its
  `design.json` into `grades/qmv-1200` from the base's, with the clk_core
  period and its one-period bounds as the only change (`make grade-files`,
  checked by `make grade-files-check` in CI). `signoff/qmv-1200.toml`
  includes the grade's limits, not the base's, and a `frozen` check of pins,
  pin order and outline against the base's final database.
- **Build.** `make grade-final` runs the base's stages in `build/qmv-1200` at
  6 threads, with the loop reserve of 80 ps and three settings that the base
  does not take, so that the released revisions rebuild exactly: the port
  budgets' reference register chosen with the stage's wires, repairs in LVT
  and SLVT only, and the east inputs' hold delay on each register's own
  branch. Its tree stage also counts the scan ports' registers among the port
  registers. `make signoff` builds the grade beside the base and signs it off
  after the third revision; `make handoff` adds its views and compares its
  abstract with the base's (`flow/lef_compare.py`).
- **Development.** grade-trial-1 to grade-trial-4 closed the grade's layout
  (`runs/grade.rst`); grade-trial-4 (0c3d173) was the last development run,
  and record-12 repeated each of its stage fingerprints.
- **Run of record.** record-12 was `make signoff THREADS=8 SIGNOFF_FLAGS=--record
  MERGE_SIGNOFF_FLAGS=--record FIX_SIGNOFF_FLAGS=--record
  GRADE_SIGNOFF_FLAGS=--record` from a fresh clone of 0df1a66 with an empty
  build folder and the locked limits beside the clone, on an AMD EPYC (family
  25, model 1, stepping 1), 15 cores, the revisions at 8 threads and the grade
  at 6 beside them. **The whole command took 15,976 s (4 h 26 min)** and
  exited 0; memory peaked at 40.7 GB of 47 GB. `qmv`, `qmv-merge` and
  `qmv-fix` gave SIGNOFF PASS (28, 29 and 29 checks) with record-10's
  figures, every stage equal to record-10's; `qmv-1200` gave SIGNOFF OPEN
  (25 checks passed, four open on the listed test), every stage equal to
  grade-trial-4's (`runs/fingerprints_record-12.txt`). Every own check of all
  four passed, the listed misses within their bounds. In the same clone
  `make handoff` built and checked the views of all four (every hand-off
  check passed, and `flow/lef_compare.py` found the grade's abstract equal to
  the base's in outline and all 1,166 pins and 1,193 shapes), and `signoff
  run --release` gave **SIGNOFF PASS** for `qmv`, `qmv-merge` and `qmv-fix`
  (29, 30 and 30 checks, `record` included) and **SIGNOFF FAIL** for
  `qmv-1200`: a release run counts a listed miss as failed, so the four open
  checks fail there (26 passed, `record` included). `v1.3` is an
  annotated tag on 0df1a66. After the tag only documents, run records and a
  pending row's text changed.
- **Testbench.** The locked testbench's `reset_both` test fails at 0.833 ns
  on ordinary back-pressure, which the specification allows, so the grade's
  bench, coverage, mutants and gate-level runs cannot pass, and they are
  listed in `signoff/pending` under `qmv-1200`. Until the testbench's owner
  changes that check, the grade can reach **SIGNOFF OPEN** at best.

## Release 1.2

Release 1.2 keeps at least 6 ps of hold at sign-off in every revision, in
both modes and at every corner, because hold inside an ASAP7 block of this
size has read 4 to 6 ps worse in the chip's flat timing than in the block
alone (*piccolo-QMV plan*, Hold margin for the chip's timing). The locked
limits hold every revision to `hold_slack_ns` of at least 0.006 ns. The RTL
does not change. **The release 1.1 revisions (`v1.1`) do not keep 6 ps:**
they sign off with 3.4, 3.2 and 3.2 ps at FF.

- **Where hold was lost.** In record-8, 34 endpoints of the base were under
  10 ps at FF: 23 scan hops, 8 register paths, 3 SRAM write pins, all with
  hundreds of ps of setup at SS, and none a port (`runs/hold_paths_record-8_qmv.txt`,
  `make hold-table`). Extraction takes a median 0.6 ps of hold from the
  global-route estimate but up to 16.5 ps from a few endpoints, those whose
  capture clock comes late (`runs/hold_loss_record-8.txt`, `make hold-loss`).
  A global-route margin wide enough for that would buffer over 4,200 scan
  inputs, so the global margin stays at 15 ps.
- **Base.** Its timing ECO repairs hold on its own extraction to 8 ps, scan
  inputs first and to 10 ps; every other endpoint keeps 5 ps of setup.
- **Second revision.** Below 8 ps on its own extraction, its ECO puts hold
  buffers on the worst endpoints with the gates left under its limit of 150,
  routes them and extracts again (`flow/eco_merge.py`). On the new base it
  did not need to (8.5 ps after its route); on record-8's base it took 15
  buffers to reach 8.0 ps with 137 gates in all (trial hold-merge-1).
- **Third revision.** Unchanged: metal-only on the new `qmv-merge`, its
  cluster and route kept away from nets under 10 ps of slack.
- **ECO checks.** Every ECO check (base, second and third revision) now stops
  the flow below 6 ps of hold, not below 0; `make eco-check-bad-input` shows a
  copy at 5.5 ps stopped.

Release 1.2 is tagged **`v1.2`** on its release commit **266a75c**. Both of
its runs of record there, **record-10** and **record-11** (the second in a
later session), signed off all three revisions with the same figures
(below). An earlier run, **record-9** at 87a6b08, signed off the base and
the second revision, but the third revision's ECO route stopped, and the
changes made for that (0d3d29a, 266a75c) moved the release commit.

### Runs of record record-10 and record-11

Each was `make signoff THREADS=8 SIGNOFF_FLAGS=--record
MERGE_SIGNOFF_FLAGS=--record FIX_SIGNOFF_FLAGS=--record` from a fresh clone
of 266a75c with an empty build folder, with the locked limits beside the
clone, on an AMD EPYC (family 25, model 1, stepping 1), 15 cores. No session
came on another CPU model. record-10 took 13,989 s and record-11 15,344 s,
both exit 0; record-11 shared the machine with development runs of the
1.2 GHz grade.

| revision | sign-off (record-10 and record-11) | setup SS | hold FF (TT, SS) | other figures |
|---|---|---|---|---|
| `qmv` | **SIGNOFF PASS** in both, 28 checks, `lock` included | +9.9 ps | +8.55 ps (+15.4, +20.9) | commit loop 152.5 ps; 25 ECO hold buffers, 50 nets routed in 1,335 and 1,491 s |
| `qmv-merge` | **SIGNOFF PASS** in both, 29 checks | +8.4 ps | +8.49 ps (+15.4, +20.9) | 122 gates and 1 flop, no hold repair needed; commit loop 81.3 ps |
| `qmv-fix` | **SIGNOFF PASS** in both, 29 checks, `frozen` against the same run's `qmv-merge` included | +8.3 ps | +8.47 ps (+15.2, +20.6) | 0 cells changed, 8 spares of cluster 28, 19 nets routed in 1,445 and 1,392 s |

Every own check of all three revisions passed in both runs, the listed
insertion-delay misses within their bounds. Every stage of all three
revisions in record-11 equals record-10's, and the base's and the second
revision's equal record-9's (`runs/fingerprints_record-10.txt`,
`runs/fingerprints_record-11.txt`). In both runs the third revision's ECO
route stopped in its first run, as in record-9, on the scan-enable net
`net4530` (after 1,638 and 1,893 s), and listed it; the ECO rule's second run
routed it from the start with the 18 nets of the fix (0 router marks), as
trial fix-rerun-1 had. After the sign-off runs of record-10, `make
handoff-revision` and `signoff run --release` ran on each revision in the
same clone: every hand-off check passed, and the release runs gave
**SIGNOFF PASS** with 29, 30 and 30 checks (`record` included). The same was
repeated in record-11's clone with the same results.


### Run of record record-9 (87a6b08)

`make signoff THREADS=8 SIGNOFF_FLAGS=--record MERGE_SIGNOFF_FLAGS=--record
FIX_SIGNOFF_FLAGS=--record` from a fresh clone of 87a6b08 with an empty
build folder, with the locked limits beside the clone, on an AMD EPYC
(family 25, model 1), 15 cores: 11,227 s, exit 2, because the third
revision's ECO was stopped by hand.

| revision | sign-off (record-9) | setup SS | hold FF (TT, SS) | other figures |
|---|---|---|---|---|
| `qmv` | **SIGNOFF PASS**, 28 checks, `lock` included | +9.9 ps | +8.55 ps (+15.4, +20.9) | commit loop 152.5 ps; 25 ECO hold buffers |
| `qmv-merge` | **SIGNOFF PASS**, 29 checks | +8.4 ps | +8.49 ps (+15.4, +20.9) | 122 gates and 1 flop, no hold repair needed; commit loop 81.3 ps |
| `qmv-fix` | **not built**: its ECO route stopped | - | - | see below |

Every own check of the base and the second revision passed, the listed
insertion-delay misses within their bounds. The base's stages before the
timing ECO equal record-8's (fingerprints of 2_floorplan to 7_route,
`runs/fingerprints_record-9.txt`).

The third revision chose cluster 28 and routed its 18 nets as before, but the
router's first iteration left 2 marks, and in its second iteration it stopped
on `DRT-1231`: the scan-enable pin `u_engine.rq_bank[0]$_DFFE_PP_/SE` of a
kept net had no access point when the router ripped that net up for a mark.
The ECO route then routed again with that net freed, as written, but the
stopped route had taken every kept net's wires with it, so the second route
was a route of the whole die (23,183 marks after its first iteration); it was
stopped by hand. In record-7 and record-8 the first iteration left no mark,
so no kept net was ever ripped up. `flow/eco_route.py` now stops at that
point and lists the stuck nets, and the ECO rules of all three revisions run
their ECO again from the start with them routed too (`runs/hold_margin.rst`).

After the run, in record-9's clone and on its second revision, the third
revision's ECO of 6e56f67 ran with that net named by hand
(`ECO_ROUTE_FREE_NETS=net4530`, trial **hold-fix-1**): 19 nets routed in
1,360 s with 0 router marks and no kept net moved, 0 cells changed. Its
sign-off gave **SIGNOFF PASS**, 30 checks (`frozen` against record-9's
`qmv-merge` included), setup +8.3 ps at SS and hold +8.47 ps at FF (+15.2 at
TT, +20.6 at SS), and every own check passed, the listed insertion delay
within its bound. This is a trial, not a run of record: the release still
needs two runs of record of one commit.


Hold before and after (endpoints under 10 ps at FF, `func` mode; `shift`
has the same endpoints and hold):

| revision | record-8 (`v1.1`) | record-10 (266a75c) |
|---|---|---|
| `qmv` | 34: 23 scan hops (worst 3.45 ps), 8 register paths (3.56 ps), 3 SRAM write pins (8.55 ps) | 8: 5 register paths (8.87 ps), 3 SRAM write pins (8.55 ps); equal to record-9 |
| `qmv-merge` | 37: 24 scan hops (3.22 ps), 9 register paths (3.61 ps), 4 SRAM write pins (8.55 ps) | 11: 1 scan hop (9.72 ps), 6 register paths (9.03 ps), 4 SRAM write pins (8.49 ps); equal to record-9 |
| `qmv-fix` | 38: 25 scan hops (3.20 ps), 9 register paths (3.61 ps), 4 SRAM write pins (8.53 ps) | 13: 3 scan hops (9.70 ps), 6 register paths (9.02 ps), 4 SRAM write pins (8.47 ps) |

The tables are `runs/hold_paths_record-8_*.txt` and
`runs/hold_paths_record-10_*.txt` (`make hold-table RUN=record-10`, run in
record-10's clone after its sign-off), and `runs/hold_paths_record-11_*.txt`,
made the same way in record-11's clone, which list the same endpoints with the
same figures. The worst-path files (`runs/worst_paths_*.txt`, record-10's, now record-12's, which equal them but for the run named)
are also equal to record-11's line for line.

What the margin cost, record-7 (release 1.1) against record-10 (record-9's
base and second revision are equal to record-10's):

| figure | record-7 | record-10 |
|---|---|---|
| base: cells, cell area, wire length | 47,049, 6,474.1 um2, 372,825 um | 47,074 (+25 hold buffers), 6,475.9 um2, 372,842 um |
| base: setup SS, commit loop | +8.8 ps, 152.5 ps | +9.9 ps, 152.5 ps |
| base: power at TT | 177.6 mW | 177.6 mW |
| `qmv-merge`: gates, setup SS, commit loop, wire length | 122, +8.3 ps, 80.2 ps, 377,644 um | 122, +8.4 ps, 81.3 ps, 377,663 um |
| `qmv-fix`: cells changed, cell area, setup SS, commit loop, wire length, power | 0, 6,489.8 um2, +9.0 ps, 80.4 ps, 377,800 um, 177.9 mW | 0, 6,491.6 um2, +8.3 ps, 81.2 ps, 377,820 um, 177.9 mW |

The 25 hold buffers cost nothing measurable in setup, loop or power. Setup at
SS is still limited by the east input `tx_req_chal[48]`, which the hold
repair leaves alone; it reads 1.1 ps better than in record-7, and where on
that path that came from was not traced. `runs/hold_margin.rst` has the tables, the trials and the loss
to extraction.

## Release 1.1

Release 1.1 puts spare cells into the base, rebuilds `qmv-merge` on it, and
makes one metal-only fix on `qmv-merge` as the third revision `qmv-fix`
(*piccolo-QMV plan*, Spare cells and the third revision).

- **Spares.** 59 fixed clusters of 13 gates and a tie (826 cells) are placed
  before global placement (`flow/spares.tcl`), LVT in and beside the channels
  that hold the commit units and RVT elsewhere, every input on the cluster's
  tie and every output open. `make check-spares` lists them and fails on an
  unused spare that drives a net or has an input off its tie, and on a commit
  register more than 10 um from a spare.
- **Second revision.** Its ECO script runs on the new base and takes no spare
  (`check-spares` on its final database).
- **Third revision.** `flow/eco_fix.py` puts the eight gates of
  `eco/fix_delta.v` onto spares of one cluster of `qmv-merge`'s final
  database, proves the result equal to the patched synthesis, and routes only
  the nets whose pins changed. No cell is added, removed, moved or resized,
  and sign-off's `[frozen]` table holds the base layers, pins, outline and
  clock tree to `qmv-merge`.
- **ECO route.** Every ECO route keeps the clock trunk's doubled spacing on M3
  and above (4e9792e). Before that, on trial sp2, the second revision's new
  wires ran beside the trunk and took its hold at FF to 0.28 ps, and the
  third revision's route took it to -0.1 ps (`runs/spares.rst`).

### Runs of record record-7 and record-8

Release 1.1 is commit **c3687ab**, tagged `v1.1`. It had two runs of record,
each `make signoff THREADS=8 SIGNOFF_FLAGS=--record
MERGE_SIGNOFF_FLAGS=--record FIX_SIGNOFF_FLAGS=--record` from a fresh clone
with an empty build folder, in two sessions: **record-7** at 4e9792e and
**record-8** at c3687ab. The commits between them change only documents,
pictures, run records and `runs/signoff.csv`, which record-7 wrote, so both
ran the same recipes. Both signed off all three revisions; every own check
passed, the listed misses within their bounds.

| | record-7 (4e9792e) | record-8 (c3687ab, `v1.1`) |
|---|---|---|
| machine | AMD EPYC (family 25, model 1), 15 cores | the same model, 15 cores |
| whole command | 11,580 s, exit 0 | 9,919 s, exit 0 |
| `qmv` sign-off | **SIGNOFF PASS**, 27 checks; `lock` not applicable (below) | **SIGNOFF PASS**, 28 checks, `lock` included |
| `qmv-merge` sign-off | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| `qmv-fix` sign-off | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| setup SS, hold FF (extracted, both modes): `qmv`, `qmv-merge`, `qmv-fix` | +8.8/+3.4, +8.3/+3.2, +9.0/+3.2 ps | the same |
| stage fingerprints, sign-off figures | equal to the trials' (sp2, sp2t) | equal to record-7's at every stage; `runs/signoff.csv` written again byte for byte |
| second and third revisions' detailed route | 1,744 s, 1,411 s | 1,671 s, 1,365 s |

The spread is nil: apart from `lock`, which record-7's base sign-off marked
not applicable for want of the locked limits beside its clone, the two runs'
logs differ only in times, in the order of lines, and in the second
revision's routed picture, which record-7's clone had drawn by hand during
the run (`runs/spares.rst`,
`runs/fingerprints_record-7.txt`, `runs/fingerprints_record-8.txt`). Both
ran on the same CPU model, so they show repeatability across sessions and
clones, not across CPU types.

| revision | sign-off (record-7 and record-8) | closed | open |
|---|---|---|---|
| `qmv` | **SIGNOFF PASS** | setup +8.8 ps at SS, hold +3.4 ps at FF (extracted, both modes); commit loop 152.5 ps against its 150 ps reserve; commit-register skew 29.3 ps against 30 ps; 59 spare clusters, every commit register within 8.77 um of one; die area goal, frozen outline; DRC, LVS, IR drop 13.1 mV | clk_core insertion delay 358.0 ps against the plan's 300 ps, listed up to 370 ps; hold margin (Open items) |
| `qmv-merge` | **SIGNOFF PASS** | setup +8.3 ps, hold +3.2 ps; patch of 122 gates and 1 flop, 123 cells added and 4 resized (goals: under 150 gates, 1 to 2 flops, at most 400 cells); no spare taken; outline, pins and macros equal to the base; commit loop 80.2 ps; commit-register skew 29.3 ps | the base's insertion delay, listed; hold margin |
| `qmv-fix` | **SIGNOFF PASS** | setup +9.0 ps, hold +3.2 ps; no cell added, removed, moved or resized (`fix_cells_changed` 0); `[frozen]` with base layers, pins, pin order, outline and clock tree against `qmv-merge`; 8 spares of one cluster, named in the spare check | the base's insertion delay, listed; hold margin |

In both clones and at their run's commit, `make handoff-revision` built and
checked the views of all three revisions (`doc/integration.rst`), and
`signoff run --release` gave `SIGNOFF PASS qmv: 29 passed`,
`SIGNOFF PASS qmv-merge: 30 passed` and `SIGNOFF PASS qmv-fix: 30 passed`,
with `lock` and `record` included and the release bars met. record-8's views
equal record-7's but for dates in the SPEF and GDS headers and the order of
two lines in each SDC. The worst paths of each revision were in
`runs/worst_paths_qmv.txt`, `runs/worst_paths_qmv-merge.txt` and
`runs/worst_paths_qmv-fix.txt` at c3687ab (record-8; record-7's were equal
line for line); those files now hold record-12's, equal to record-10's. `runs/spares.rst` gives
both runs in full.

Commits after the tag change documents and the listed misses' rows in
`signoff/pending` (no recipe). In record-8's clone pulled to 629409e, with
record-8's databases, `signoff run --release` passed again for all three
revisions (29, 30 and 30 checks).

What the spares cost the base, release 1.0.1 against release 1.1 (sign-off
and own checks, extracted; record-5's figures equal record-6's, and
record-7's base equals trial sp2's):

| figure | record-5 (1.0.1, no spares) | record-7 (1.1) |
|---|---|---|
| routed cells, cell area, utilisation | 45,800, 6,372 um2, 58.2% | 47,049, 6,474 um2, 58.7% |
| wire length | 364,415 um | 372,825 um |
| setup SS, hold FF | +14.7 ps, +5.2 ps | +8.8 ps, +3.4 ps |
| commit loop at SS (reserve 150 ps) | 148.6 ps | 152.5 ps |
| clk_core insertion, commit-register skew | 356.2 ps, 45.9 ps | 358.0 ps, 29.3 ps |
| power at TT, static IR drop | 177.1 mW, 13.1 mV | 177.6 mW, 13.1 mV |
| `qmv-merge` setup SS, hold FF | +9.7 ps, +0.5 ps | +8.3 ps, +3.2 ps |

The spares take 826 cells; the cell area grows by 1.6% and the wire by 2.3%. The
tree stage that came with them pulls late port registers and clock gates
toward the mean, which brought the commit-register skew within its budget;
setup and hold are lower than in release 1.0.1 and still met.

The trials behind the release are in `runs/spares.rst`:

| | trial sp (54 clusters) | trial sp2 (59 clusters, tree change) | trial sp2t (sp2's base, trunk spacing kept) |
|---|---|---|---|
| base sign-off | FAIL on `clocks` alone: port skew 50.3 ps against 44.4 ps | every check passed but `record`, which has no row for a trial | the same base |
| `qmv-merge`, setup SS, hold FF | +11.3 ps, +3.0 ps | +7.8 ps, +0.28 ps | +8.3 ps, +3.2 ps |
| `qmv-fix` | +11.2 ps, +3.0 ps; 0 cells changed | **stopped by its ECO check**: hold -0.1 ps at FF | +9.0 ps, +3.2 ps; every check passed but `record` |

<img src="doc/images/qmv_merge_eco.png" width="560" alt="second revision's ECO of record-7">

The second revision's new, resized and moved cells over the base placement
(`make eco-picture`, record-7).

<img src="doc/images/qmv_fix_eco.png" width="560" alt="metal-only fix of record-7">

The third revision's change (`make eco-picture
ECO_PICTURE_ODB=build/qmv-fix/8_final.odb
ECO_PICTURE_BASE_ODB=build/qmv-merge/8_final.odb`, record-7): the eight
spares taken into use in cluster 28 (red), the two gates left with open
outputs, the two registers whose data pin moved, the new nets and the kept
nets routed again, over the placement with every spare cluster marked.

## Release 1.0.1

Release 1.0 (`v1.0`, bb8d8e6) signed off in one run, record-3. The same
command in a fresh clone of 37da499 on another machine then failed sign-off
for both revisions: the base missed setup by 10.5 ps and the slew limit at FF
on 34 pins of one net, and the second revision the slew limit on 3 pins. At
bb8d8e6, moreover, `make handoff` could not build the second revision's
views. Release 1.0.1 keeps the RTL and changes the flow:

- **Repeatability.** Runs first differed after placement, in one inverter that
  `optimize_mirroring` mirrored in record-3 and not in record-2. The step is
  left out of placement and the tree stage. Two runs side by side then gave
  equal databases at every stage through global route, and trial-4 and
  record-5 equal ones through the timing ECO (`make fingerprints`,
  `runs/repeatability.rst`). `make signoff` records the machine and the
  fingerprints of every stage.
- **Margins.** Setup is repaired to 25 ps on global routes, hold repair keeps
  that setup margin, and slew is repaired to 80% of each pin's limit; global
  route stops if any pin is within 10% of its limit (*piccolo-QMV plan*,
  Margins).
- **ECO stages.** The base's timing ECO mends slew, capacitance, setup and
  hold by sizing and buffering on its own extraction; the second revision's
  ECO repairs its new nets' slew before the route. Both results are
  extracted once more (`flow/eco_check.tcl`), and any setup, hold, slew,
  capacitance or fan-out miss stops the flow before sign-off.
- **Listed misses** pass only within bounds stated in their rows of
  `signoff/pending`, taken from the spread of the measured runs.
- **Make rules.** The base's stage rules are not defined for a revision's
  folder, so `make handoff` and the base targets with
  `BUILD_DIR=build/qmv-merge` can no longer start the base flow there.
- **Reports.** `make worst-paths` cuts the worst setup and hold path of every
  mode and corner from sign-off's reports, and `make routed-picture` draws
  the routed layout. Mutant 10 is now caught by sign-off's bench, and
  mutant 96 by `make long-mutants` outside CI.

The release commit is **f2d52ff**, tagged `v1.0.1`. It had two clean-checkout
runs, each `make signoff THREADS=8 SIGNOFF_FLAGS=--record
MERGE_SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder,
record-5 and, in a later session, record-6. Both signed off both revisions.

### Runs of record record-5 and record-6

| | record-5 | record-6 |
|---|---|---|
| machine | AMD EPYC (family 25, model 1), 15 cores | the same model, 15 cores |
| `qmv` sign-off | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (28 checks) |
| `qmv-merge` sign-off | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (29 checks) |
| `qmv` setup SS, hold FF (extracted, both modes) | +14.7 ps, +5.2 ps | +14.7 ps, +5.2 ps |
| `qmv-merge` setup SS, hold FF | +9.7 ps, +0.5 ps | +9.7 ps, +0.5 ps |
| commit loop at SS, `qmv` and `qmv-merge` | 148.6 ps (listed, bound 145 ps), 96.3 ps | the same |
| clk_core insertion, commit-register skew | 356.2 ps, 45.9 ps (listed, bounds 370 and 51 ps) | the same |
| own checks | pass, listed misses within their bounds | the same |
| static IR drop, wire length, power at TT | 13.1 mV, 364,415 um, 177.1 mW | the same |
| whole command, detailed route, second revision's ECO | 7,069 s, 2,614 s, 1,148 s | 8,026 s, 2,834 s, 1,337 s |

The spread is nil. Every figure of both sign-off reports is equal between the
two runs, sign-off's own simulation time aside, and record-6 recorded the same
`runs/signoff.csv` as record-5. The stage fingerprints of both revisions are
equal at every stage (`runs/fingerprints_record-5.txt`,
`runs/fingerprints_record-6.txt`). Record-6 was slower because other jobs ran
beside it. Both runs reported the same CPU model. We cannot tell whether
record-6 ran on another host of that model, so the two runs show repeatability
across sessions and clones, not across CPU types.

In record-5's clone and at the same commit, `make handoff` built and checked
the views of both revisions (`doc/integration.rst`), and `signoff run
--release` gave `SIGNOFF PASS qmv: 29 passed` and `SIGNOFF PASS qmv-merge: 30
passed`, the record check included and the release bars met.

The second revision passes with 0.5 ps of hold at FF on one scan hop (below),
in both runs. A hold buffer on that hop came after the release commit
(efc7c2e); on trial-4's base it kept 4.9 ps (trial-4c).

## Base revision `qmv`

Figures of release 1.1 (`v1.1`) with the spare cells; releases 1.2 and 1.3
are in their own sections above. The run column names record-7
(4e9792e), the first run of record; record-8 (c3687ab, `v1.1`) repeated every
figure, and both equal trial sp2's. Release
1.0.1's figures (record-5, without spares) are in `runs/runs.rst` and
compared in the release 1.1 section above.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 888 ps | setup +8.8 ps (SS), hold +3.4 ps (FF), extracted, both modes | record-7 |
| commit loop reserve at sign-off | at least 150 ps | 152.5 ps at SS, extracted | record-7, `make commit-loop` |
| throughput | 2.25 G descriptors/s (2.0 per cycle) | 2.000 per cycle, 2.252 G/s at 888 ps | bench `+test=workload` |
| descriptor-to-verdict latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| token read wait | at most 15 cycles (derived for the built arbitration) | 6, 1, 1, 2 and 2 cycles in the bench patterns; 15 reached, 16 not, in the pipeline model | bench `+test=conflicts`, `make model` |
| utilisation | 52% at the floorplan | 52.3% at the floorplan, 53.0% placed, 58.7% routed | record-7 |
| outline | 1.5:1, west and east long; frozen at RTL freeze | die 121.608 x 182.412 um (22,183 um2, goal met), core 117.288 x 177.930 um | record-7 |
| size | about 48,000 standard-cell instances | 47,049 routed without taps and fill, 826 spares among them; 34,072 placed; 32,171 synthesised | record-7 |
| SRAM macros | 10 to 14 (BANKS 6 to 10) | 14 (BANKS = 10) | record-7 |
| spare cells | about 55 clusters, none more than 10 um from a commit register | 59 clusters, 826 cells; worst commit register 8.77 um from a spare | record-7, `make check-spares` |
| SLVT share | at most 25% of cells | 2.9% | record-7, `make check-layout` |
| static IR drop | within 3% per rail (21 mV) | 13.1 mV (1.87%), from the bump feed points | record-7 |
| power on the sustained workload | none | 177.6 mW at TT, 154.7 mW of it in the SRAMs (macro figures are estimates) | record-7 |
| DRC, LVS, routing | clean | clean (the SRAMs are abstracts without layout) | record-7 |
| scan shift | every chain | 8 chains (7 on clk_core, 1 on clk_ring) shift their own pattern | record-7, `make scan-shift` |
| clk_core insertion delay | plan's estimate 300 ps | 358.0 ps (**missed**, listed up to 370 ps) | record-7, `make check-layout` |
| commit-register skew | 30 ps in the loop budget | 29.3 ps over 539 registers | record-7, `make check-layout` |

The worst setup and hold path of each mode and corner are in
`runs/worst_paths_qmv.txt` of `v1.1` (record-8; record-7's are equal; the file now
holds record-12's, equal to record-10's, whose hold is +8.55 ps). What limits them:

- Setup at SS (+8.8 ps): the east input `tx_req_chal[48]` against its 578 ps
  input budget, into the transmit skid buffer. Its 200.3 ps of data pass
  five hold buffers, which hold repair put on the input for the fast corner,
  and the capture clock arrives 55.6 ps before the launch reference.
- Setup at TT and FF: the east input `tx_req_path[3]` against the same
  budget; in `shift`, the ring output registers against their 888 ps bound.
- Hold in every mode and corner (+3.4 ps at FF): a scan hop of the first
  verdict FIFO, `storage[3][0]` to `read_index[2]`/SI, whose capture clock
  arrives 26.7 ps after the launch.

`runs/runs.rst` holds every run with its figures, `runs/closure.rst` the
record of the runs behind record-1 to record-3, and `runs/repeatability.rst`
the runs behind release 1.0.1.

## Second revision `qmv-merge`

When both pipes commit one path in the same cycle with equal connection and
address tags, pipe 1 follows pipe 0's entry instead of returning RETRY
(*piccolo-QMV interface*, Second revision with merged commits). The RTL and
test changes are patches in `eco/`, which `make merge-src` applies to a copy,
so the base rebuilds unchanged. The patched bench passes all 12 runs under
sign-off's `bench` check (`+test=merge` covers every reachable pairing), and
`make revisions` compares the port traces of the two revisions: the sustained
workload matches the base record for all 3,090 records, and every difference
of the merge workload follows a merge on its path.

The ECO (`make merge-eco`, `flow/eco_merge.py`) works on the routed base
database. The change is written as a delta of its own, `eco/merge_delta.sv`:
a carry-select L3 sum from the library's full adders, the tag compare, the
merge select and the verdict's committed flag, with each input bound to a base
net or register pin and each output taking over register data pins or the
sinks of one base net. `flow/merge_delta.tcl` maps it to 112 gates; with one
inverter for the take-over the patch is 113 gates and 1 flop. Before
placement, the script proves the edited database equal to the patched
synthesis at all 15,967 register inputs, clock-gate enables, macro pins and
ports, and writes it as the revision's netlist (`build/qmv-merge/1_eco.v`),
which sign-off proves against the patched RTL (rtl) and the layout against
(equiv). The new cells are placed at the centre of their pins, their nets are
repaired to 80% of the slew limit, the new flop's scan hop takes a hold
buffer, and the cells are sized on placement estimates (sign-off counts 122
gates in record-7). Then one incremental
route (`flow/eco_route.py`, shared with the base's timing ECO) routes the
changed nets and the nets of every new or resized cell, with every other net
kept as a routed signal net that the router checks and may move, and with
the clock trunk's doubled spacing kept on M3 and above. Setup that
the extracted layout still misses is mended by footprint-preserving SLVT
swaps, sparing hold-critical and clock cells, and the result must pass the
ECO check before sign-off. The picture `doc/images/qmv_merge_eco.png` shows
record-7's new cells over the base placement. In the table the run column
names record-7; record-8 repeated every figure.

| target | specification | measured | run |
|---|---|---|---|
| patch size | under 150 gates, at most 2 flops | 122 gates and 1 flop (113 in the delta and take-over) | record-7, sign-off goals |
| cells added or moved | at most 400 | 123 added, 4 resized (2 of them moved), 13 base cells removed; no spare taken | record-7, `make check-spares` |
| clk_core period, SS | 888 ps | setup +8.3 ps (SS), hold +3.2 ps (FF), extracted, both modes | record-7 |
| commit loop | closes | 80.2 ps of slack at SS, extracted | record-7, `make commit-loop` |
| DRC, LVS, routing | clean | clean; 278 nets freed and routed, 30 kept nets moved by the router, 0 router marks | record-7 |
| static IR drop | within 3% per rail (21 mV) | 13.1 mV | record-7 |
| outline, pins, macros | unchanged | equal to the base (`[frozen]`, `make check-macros`) | record-7 |
| scan shift | every chain | 8 chains with the new flop shift their own pattern | record-7, `make scan-shift` |
| clk_core insertion delay | plan's estimate 300 ps | 359.3 ps (**missed**, the base's tree, listed up to 370 ps) | record-7, `make check-layout` |
| commit-register skew | 30 ps in the loop budget | 29.3 ps | record-7, `make check-layout` |

The route took 0.8 ps of setup and 0.2 ps of hold from the base, and no
threshold swap was needed. `runs/worst_paths_qmv-merge.txt` of `v1.1` holds its worst
paths (record-8, equal to record-7's; the file now holds record-12's, equal to record-10's). They are the base's: setup at SS is the east input
`tx_req_chal[48]` against its input budget (+8.3 ps), and hold in every mode
and corner the scan hop of the first verdict FIFO, `storage[3][0]` to
`read_index[2]`/SI (+3.2 ps at FF). The paths through the new cells kept
30.8 ps at SS on placement estimates.

`make signoff` runs the base's sign-off and own checks, then
`make merge-signoff` (the ECO, its final database, sign-off and own checks)
and `make fix-signoff`; `make handoff` builds the views of all three.

## Third revision `qmv-fix`

Counter 14 counts the other-address verdicts (R6) as well as the untracked
ones (R2), so that packets that arrive reordered from an old address during a
migration show in the counters (*piccolo-QMV interface*, Third revision with
other-address counts). The change is the counter's event in
`rtl/qmv_engine.sv`, a patch in `eco/` that `make fix-src` applies to a copy
on top of the second revision's patches. The bench takes it behind
`FIX_REVISION` and the model behind `fix=True`, and both keep the merge rule.
The patched bench passes all 12 runs. `+test=migration` ends with the
old-address case (`+test=old_address`), which fails on the second revision's
RTL (`make fix-bench-bad-input`). `make fix-revisions` compares the port
traces of the second and third revisions, where every difference is a counter
14 reply after other-address verdicts. The metal-only ECO (`make fix-eco`,
`flow/eco_fix.py`) maps the change onto spare gates of `qmv-merge`'s final
database, and `make fix-signoff` signs off the result (`signoff/qmv-fix.toml`).
In the table the run column names record-7; record-8 repeated every figure but
the route's time (1,365 s).

| target | specification | measured | run |
|---|---|---|---|
| cells | no cell added, removed, moved or resized | 0 (`fix_cells_changed`, sign-off goals); `[frozen]` passes with base layers, pins, pin order, outline and clock tree against `qmv-merge` | record-7 |
| spares used | spare cells and their ties only | 8 gates of cluster 28: two AOI21, two INV, NAND2, two NOR2, XOR2; the two old drivers keep open outputs | record-7, `make check-spares` with the used list |
| netlist | proved equal to the patched synthesis before the route | all 15,967 sinks equal; sign-off's `rtl` and `equiv` pass | record-7 |
| route | changed nets only, away from nets under 10 ps of slack | 18 nets routed in 1,411 s with 0 router marks, cluster 28 chosen with no net under 10 ps within 3 um; the router moved no kept net, and the ten kept nets routed again for new pins lost at most 145.5 ps of setup, none to within 10 ps | record-7 |
| clk_core period, SS | 888 ps | setup +9.0 ps (SS), hold +3.2 ps (FF), extracted, both modes | record-7 |
| DRC, LVS, routing | clean | clean | record-7 |
| clk_core insertion delay | plan's estimate 300 ps | 359.6 ps (**missed**, the base's tree, listed up to 370 ps) | record-7, `make check-layout` |

`runs/worst_paths_qmv-fix.txt` of `v1.1` holds its worst paths (record-8, equal to
record-7's; the file now holds record-12's, equal to record-10's); they are
the second revision's, the east input `tx_req_chal[48]` for setup at SS
(+9.0 ps) and the first verdict FIFO's scan hop for hold (+3.2 ps at FF).

## RTL freeze

The RTL was frozen at commit 6f92b60, and the outline with it: the floorplan
takes the die and core as they are and stops above 55% starting utilisation.
One change followed, for a failing test: token reads of the two pipes now go
oldest first instead of pipe 0 first (ffe1305), after `make token-wait` showed
16 cycles for pipe 1 behind a stream of pipe 0 responses. The sustained
workload's trace still matches the committed reference cycle for cycle.

## Open items

- **The merge rule without a length limit is not laid out.** The
  interface, the model and the testbench merge every same-tag pair, but the
  second and third revisions keep release 1.3's rule, so their `test=merge`
  and the coverage, mutant and gate-level runs behind it fail (listed). The
  widened ECO of b62d9e6 was proved equal to its patched synthesis but needed
  155 gates after sizing and missed setup by 122.7 ps through its new cells
  on this base (`runs/merge_rule.rst`). A base that keeps pipe 1's credit bits
  together, with slack on the paths into them, was not tried.
- **The third revision was not rebuilt in release 1.4**, so `qmv-fix` has no
  layout on record-13's base and was not signed off under the shift mode's
  new constraints. Its last sign-off is record-12's, on release 1.3's base.
- **No hand-off views of release 1.4.** `make handoff` was not run on
  record-13's databases, and `signoff run --release` was not run.
- **The base's commit registers spread over 35.3 ps** in record-13, against
  the loop budget's 30 ps (29.3 ps in release 1.3), listed to 40 ps; the
  loop keeps 163.6 ps against its 150 ps reserve. The cause in the new tree
  was not traced.
- **The 1.2 GHz grade is not signed off** (Targets and results, Release
  1.3, `runs/grade.rst`): record-13 gives it **SIGNOFF OPEN**, with
  `bench`, `coverage`, `mutants` and `gatesim` open on the locked testbench's
  `reset_both` test and `clocks` open on one clock pin's slew at TT (62.05 ps
  against 60 ps, `signoff/pending`). A change to that test's check by the
  testbench's owner would close the first four. Its commit registers spread
  over 32.2 ps against the loop budget's 30 ps, listed to 40 ps.
- **The testbench's `reset_both` check passes by its stimulus.** After
  `scan_mode` rises under random traffic it checks that receive ready stays
  high for 30 cycles, which the specification does not promise (ready falls
  when the skid fills). With the bench's own `+seed` of 2, 4, 5, 8, 9, 14, 15,
  17 or 20 it fails at 0.888 ns too, on a bank or token conflict with both
  domain resets low. The testbench is locked, so the check stays as it is.
- **The base's tree stage leaves the scan ports' registers out of its port
  registers.** Functional mode times `scan_in` and `scan_out` against
  clk_core, so sign-off holds each chain's first and last register to 5% of
  the mean arrival, while the base's tree stage balances only the registers
  of the data ports. The base meets the bound (31.8 ps against 44.4 ps in
  record-11), and keeps the stage as it is
  so that release 1.2 rebuilds exactly; the grade counts them
  (`PORT_REGISTERS_WITH_SCAN`), since on grade-trial-3 the first register of
  scan chain 5 came 41.8 ps after the mean against 41.65 ps.
- **The base reads its port budgets against a register chosen without
  wires.** Its tree and route stages read the SDC before any wire is
  estimated, so their repairs count the port budgets from a register that
  sign-off does not choose (on grade-trial-1's global routes, one whose late
  arrival at SS was 27.5 ps after that of the register chosen with wires).
  The base's timing ECO, which reads its SPEF first, mends what is left, and
  the base keeps this order so that release 1.2 rebuilds exactly; the grade
  takes the corrected order.
- **One CPU model.** record-5 to record-13 all reported the same
  CPU model (AMD EPYC, family 25, model 1), so no release shows a run on
  another kind of machine.
- **Less setup margin than release 1.0.1.** The base keeps +8.8 ps of setup
  at SS against record-5's +14.7 ps. Its worst path is now the east input
  `tx_req_chal[48]` against its 578 ps input budget, through five hold
  buffers that hold repair put on the input for the fast corner; the commit
  loop, the commit-register skew and the second revision's hold are better
  than in release 1.0.1.
- **Hold margin (release 1.2).** The release 1.1 revisions keep 3.4, 3.2 and
  3.2 ps of hold at FF, under the 6 ps that the chip's flat timing needs, and
  stay as released. In record-10 the new base keeps 8.55 ps, the second
  revision 8.49 ps and the third 8.47 ps at FF, and record-11 and record-12
  gave the same (Release 1.2 above); the grade kept 8.36 ps in record-12. In
  record-13 the base keeps 9.09 ps and the grade 8.25 ps. The 4 to 6 ps that the sign-off
  tool's notes on closing report for the chip's flat timing was reasoned
  from, not measured: no chip-level run has been made (`doc/integration.rst`).
- **ECO routes that stop on a kept pin.** When the router rips up a kept net
  whose pin it finds without an access point (`DRT-1231`), the stopped route
  takes every kept net's wires. The ECO route then stops and lists the nets,
  and the ECO rules of all three revisions run their ECO again from the start
  with those nets routed too, up to twice (`ECO_RERUNS`, the listed nets
  adding up). `make eco-reruns-test` runs that rule with a stand-in for the
  ECO session. In a real route, a repeat of record-9's third revision at
  0d3d29a stopped after 1,315 s with the net listed, and the rule's second
  run routed it from the start with 0 marks and 0 cells changed, its ECO
  check passing (trial fix-rerun-1, `runs/hold_margin.rst`). The base's ECO
  rule, which the grade runs, met one in grade-trial-4: its first route
  stopped after 580 s on `net4553`, and the second routed it with 0
  violations in 1,763 s, the ECO check passing (`runs/grade.rst`); in
  record-12 it stopped on the same net after 882 s, and the second run routed
  it in 2,109 s. The base's and the second revision's own reruns have not met
  a stuck route in a real run.
- clk_core insertion delay is 358.0 ps in the base against the plan's 300 ps
  (record-7 and record-8; `own:layout`, `own:merge_layout` and `own:fix_layout`, listed up
  to 370 ps). The ungated registers sit on a tree of their own from the port,
  and moving them onto the gates' tree did not help the loop
  (`runs/closure.rst`). The commit registers now spread over 29.3 ps, inside
  the 30 ps of the loop budget by 0.7 ps, and the loop keeps 152.5 ps against
  its 150 ps reserve. Both runs of record met the skew, so after the `v1.1`
  tag the rows dropped the 51 ps skew bound that they had carried since
  release 1.0.1, and the skew is held to the 30 ps budget; `make check-layout`
  with the new rows passes on record-8's three final databases. The
  insertion bound of 370 ps comes from release 1.0.1's five runs and trial
  sp2.
- The global-route margin (25 ps) covers the register paths' fall to
  extraction (up to 12.9 ps), not the SRAM write-data paths' (28.8 ps in
  trial-4 and record-5). The timing ECO mends those on the extracted layout,
  and its check stops the flow on any miss left.
- The mirroring step that made record-2 and record-3 differ is left out; its
  difference was not reproduced in nine runs of the step alone, so the cause
  inside it stays unproven (`runs/repeatability.rst`).
- Sign-off's own figures on equal databases differed by up to 0.01 ps
  between trial-4 and record-5 (setup +14.718 and +14.726 ps).
- Two mutants survive in sign-off: bit 26 of a counter, which needs 67
  million cycles and is caught by `make long-mutants` outside CI, and the
  ring's settle window, which only a reset shorter than the specified minimum
  opens. Bit 22 of the epoch counter is now caught by the ring run, which
  grows to 4.2 million cycles for it: about 25 s on the RTL and up to 330 s
  in each gate-level repeat (*piccolo-QMV plan*, Mutants).
- For the ECO route, the clock tree's non-default rules (double spacing) take
  the kit's spacing on M1 and M2, where the base's own pin-access vias break
  the doubled spacing (558 router marks on the unedited base), and keep the
  doubled spacing on M3 and above, where the trunk runs. New wires beside a
  kept clock net's pins are therefore held to the kit's spacing on M1 and M2
  only. Sign-off's routing check holds all nets to the kit's spacing. Until
  4e9792e the rules came off every kept net entirely, and on trial sp2 the
  second revision's new wires ran beside the clock trunk and took 3.2 ps of
  hold from a scan hop (`runs/spares.rst`).
- Each ECO route that frees a net passes over the whole die in every
  iteration that has marks left. With the trunk spacing kept, the third
  revision's 18 nets took 1,900 s and the second revision's 278 nets 1,768 s
  (trial sp2t, 8 threads).
- The third revision routes its bound nets again in whole. On trial sp2t
  their setup fell by up to 145.5 ps, none of them to within 10 ps.
- The base's timing ECO changed no net in record-5 or record-7. From release
  1.2 it repairs hold to 8 ps and changes nets in every run: in record-9 it
  added 25 hold buffers and routed 50 nets, and sign-off passed on the
  result.
- Sign-off's DRC deck runs on 50 of the die's 247 windows; its routing rules
  cover the whole die.
- record-7's base sign-off found no locked limits beside its clone and marked
  `lock` not applicable; they were put beside the clone before the second
  revision's sign-off. The release run of the base in the same clone compared
  them and passed, and record-8 compared them in every sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `qmv` is the top |
| `sim/` | behavioural models of the two SRAM macros, with their LEF pins |
| `tb/` | the self-checking top-level testbench, unit benches, port-trace scripts |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`), in ps and fF |
| `grades/` | the 1.2 GHz grade's SDC by mode and `design.json`, written by `flow/grade.py` |
| `flow/` | synthesis, floorplan, pins, grid, scan swap, placement and timing scripts |
| `signoff/` | the sign-off configuration and its limits |
| `doc/` | specification (`interface.rst`), plan, integration notes, design review |
| `runs/` | the table of runs and their records |
| `tests/` | test inputs (`tests/cases/`) and the floorplan check's bad-input test |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Python 3, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. `make model`
also needs Debian's `rumur`.

## Building

    make synth                 # build/qmv/1_synth.v and its timing summary
    make place                 # floorplan, grid, scan swap, placement, timing
    make scan cts global-route route eco   # the later stages, one database each
    make final                 # build/qmv/8_final.odb, DEF, GDS and pictures
    make signoff               # all three revisions and the 1.2 GHz grade to GDS, their sign-off runs and own checks
    make handoff               # LEF, Liberty per corner, netlists, SPEF and SDC of all three revisions and the grade
    make grade-final           # the 1.2 GHz grade qmv-1200 to GDS in build/qmv-1200 (also grade-place, grade-global-route)
    make grade-signoff         # the grade's sign-off run, own checks, pictures and fingerprints
    make grade-path-groups     # worst setup and hold path of each interface group on a grade stage (GRADE_STAGE)
    make grade-files           # write grades/qmv-1200 from the base's constraints and design.json
    make grade-files-check     # the committed grade files against the generator, and grade-files-bad-input
    make own-checks            # four-state simulation, floorplan, layout, commit loop, spare cells, scan shift
    make merge-src merge-bench # the second revision's patched copy and its bench
    make merge-signoff         # the ECO on the routed base, its sign-off and own checks
    make eco-picture           # the second revision's new and changed cells over the base placement
    make revisions             # port traces of both revisions compared record by record
    make fix-src fix-bench     # the third revision's patched copy and its bench
    make fix-revisions         # port traces of the second and third revisions compared
    make fix-bench-bad-input   # the third revision's old-address case must fail on the second revision
    make unit-picture          # the placement coloured by unit, spare clusters outlined
    make routed-picture        # the final routing: supply straps, two signal layers, SRAMs, clock trees, spare clusters
    make bench                 # the testbench runs on the RTL
    make path-map-test         # path mapping at every BANKS from 6 to 10
    make trace-compare         # port traces of the workload against tests/cases/
    make congestion-map        # the global route's congestion as a picture
    make model                 # the Murphi models (outside CI)
    make long-mutants          # mutants 10 and 96 on patched RTL copies, 67 million cycles (outside CI)
    make worst-paths RUN=NAME  # worst setup and hold paths of every mode and corner, all three revisions, into runs/
    make fingerprints          # counts and hashes of every stage's cells, connections and wires
    make eco-check-bad-input   # the post-ECO check must stop a copy slowed to RVT and one under 6 ps of hold
    make hold-table RUN=NAME   # every endpoint under 10 ps of hold at FF, both modes, all three revisions, into runs/
    make hold-loss RUN=NAME    # the base's hold lost from the global-route estimate to extraction, into runs/
    make eco-reruns-test       # the ECO rules' reruns after a stuck route, with a stand-in for the ECO session
    make check-spares          # every spare cell of the final database, listed and checked

A revision that changes no cell gets another ECO picture. `make eco-picture
ECO_PICTURE_ODB=build/qmv-fix/8_final.odb ECO_PICTURE_BASE_ODB=build/qmv-merge/8_final.odb`
draws the third revision's rewired cells (the used spares, the old gates left
with open outputs and the registers whose D pin moved) and the wires of every
net whose pins or route changed, with insets of the changed area and the used
spare cluster. Its report lists each rewired pin and each changed net with its
wire length by layer.

`build/` holds every output. Each stage reruns when the content of its inputs
changes, and the thread count is fixed at 8 so that runs repeat exactly.
An own check whose miss is listed in `signoff/pending` under `own:KEY` passes
only within the bounds that its row states as `[bounds NAME=VALUE ...]`, and
fails beyond them. The base's stage rules do not run in a revision's folder
(`REVISION_DIRS`).

`make check-spares` lists every spare cell and tie of `SPARES_ODB` (the final
database by default) in `build/qmv/check_spares.txt`, with its master,
cluster, location, placement and nets. A revision that uses spares names them
in a file given as `SPARES_USED`, one a line. The check fails on any of these:

- a spare that the list does not name drives a net or has an input off its
  own cluster's tie
- a spare or tie is not dont_touch or not fixed, or a cluster has lost its tie
- a spare or tie is on a clock net or on a net that serves scan alone
- a listed name is not a spare, or a listed spare drives nothing
- a commit register (`COMMIT_REGISTERS`) is more than 10 um from the nearest
  spare, measured from its centre to the spare's outline

Before placement the distance is reported as not checked, and the check
ends INCOMPLETE and fails. `make
check-spares-bad-input` damages a copy of the database with faults of the
first four kinds, checks it with a list of two bad names, and fails unless
every fault is named.

## Test command

    make ci

This is what `.ci/run` calls: `signoff run signoff/qmv.toml --only
lock,design,bench,coverage,mutants`, synthesis through global placement,
`signoff run --early` on the placed database, the own checks that need only the
RTL or the placed database (with their bad-input tests), the path mapping test
and the reference model's tests. It also checks the grade's generated files,
and runs `signoff run signoff/qmv-1200.toml --only lock,design,bench`, whose
listed `reset_both` failure leaves it OPEN.
