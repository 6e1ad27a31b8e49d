# Releases and their runs of record

The sections below were the README's account of each release and its runs of
record when that release was current; they describe those runs and are kept as
they were written, apart from heading levels. Figures name their run. What is
true of the current release is in the README.

## Release 1.4, first run of record record-13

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

## Release 1.1's figures by revision

These were the README's sections on the three revisions from release 1.1 to
release 1.3, with the figures of record-7 and record-8.

### Base revision `qmv`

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

### Second revision `qmv-merge`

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

### Third revision `qmv-fix`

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
