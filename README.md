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
fix on spare cells of `qmv-merge`. `qmv-1200` is a grade of the base whose
clk_core runs at 833 ps (1.2 GHz), built into the base's outline and pins so
that it drops into the base's place.

<img src="doc/images/qmv_routed.png" width="560" alt="routed layout of record-14">

The picture is the routed base of release 1.4's run of record, record-14
(`make routed-picture`): the M8 and M9 supply straps, M4 and M5 signal
wiring, the 14 SRAM macros, the 59 spare clusters and the clk_core and
clk_ring trees traced from their ports. `doc/images/qmv_merge_routed.png` is
the same picture of the second revision and `doc/images/qmv_1200_routed.png`
the grade's, both drawn in record-14 (each equal byte for byte to the one
drawn in the development runs tree-fix-1 and merge-layout-1), and
`doc/images/qmv_units.png` record-1's placement coloured by unit.

## Targets and results

The figures are those of **record-14**, release 1.4's run of record: `make
signoff THREADS=8 SIGNOFF_FLAGS=--record MERGE_SIGNOFF_FLAGS=--record
FIX_SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record` from an empty build
folder in a clean clone of commit 9008744, which built all four levels to
GDS and signed each off. It took 4 h 08 min and exited 0, on an Intel Xeon
(family 6, model 106, stepping 6) with 15 cores, the revisions at 8 threads
and the grade at 6 beside them; memory peaked at 22.9 GB in one process.
**`qmv`, `qmv-merge`, `qmv-fix` and `qmv-1200` each gave SIGNOFF PASS** (28,
29, 29 and 29 checks, `record` written), and every own check of all four
passed, the listed insertion delay within its bound. Every sign-off figure of
the four equals that of the development runs that closed them (tree-fix-1,
merge-layout-1, fix-layout-1), and so does each final database by
fingerprint; the base's and the grade's floorplan, placement and scan
databases equal record-13's, and the base's later stages tree-fix-1's
(`runs/fingerprints_record-14.txt`). The recorded figures are committed as
40136d1, the release commit, whose stage inputs are 9008744's. In the same
clone at 40136d1, `make handoff` built and checked the views of all four
levels (`doc/integration.rst`), and `signoff run --release` gave **SIGNOFF PASS** for all four (29 checks for
`qmv`, 30 for each of the others, `record` included).
The first attempt at the release runs, all four side by side with the
hand-off, ran the machine out of memory; it was stopped and the runs made
again two at a time (`runs/tree_and_merge.rst`).

| target | base `qmv`: specification | base: record-14 | grade `qmv-1200`: specification | grade: record-14 |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks and `record` written; release run: **SIGNOFF PASS**, 29 checks, `record` included | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks and `record` written, `reset_both` and `frozen` among them; release run: **SIGNOFF PASS**, 30 checks, `record` included |
| clk_core period at SS, uncertainty | 888 ps, 27/8 ps | setup +8.6 ps at SS, extracted, both modes | 833 ps, 27/8 ps | setup +12.9 ps at SS |
| hold at sign-off (goal) | at least 6 ps | +8.80 ps at FF, both modes | at least 6 ps | +8.54 ps at FF |
| `scan_en` in shift (10 ns) | timed to both clocks | timed: clk_core loads against half the shift period outside, clk_ring loads bounded to 10 ns; shift-mode timing passes | the base's | the same |
| outside delays west, east, north | 356, 578, 445 ps | in the SDC; `sdc` and `slack` pass | the base's | in the grade's SDC; `sdc` and `slack` pass |
| port skew against the mean clk_core arrival | 5% of the mean | 32.2 ps in `func` (limit 44.4 ps); 43.5 ps in `shift` over scan_en's 6,855 loads (limit 500 ps) | 5% of the mean | 31.9 ps in `func` (limit 41.65 ps); 56.8 ps in `shift` |
| clock-pin slew at TT | the kit's 60 ps | 41.2 ps at most | the kit's 60 ps | 45.2 ps at most |
| commit-loop slack at sign-off (own check) | 150 ps reserve | 179.8 ps | 80 ps reserve | 92.4 ps |
| commit-register spread (own check) | 30 ps of the loop budget | 24.9 ps | the same | 23.2 ps |
| throughput (goal) | 2.25 G/s | 2.252 G/s (2 per cycle) | 2.4 G/s | 2.401 G/s (2 per cycle) |
| descriptor-to-verdict latency | at most 10 cycles | 9 cycles | the same | 9 cycles |
| SLVT share (own check) | at most 25% | 3.0% | at most 25% | 3.0% |
| static IR drop | 3% | 1.87% | 3% | 1.99% |
| power at TT, sustained workload | none; SRAMs assumed 6 and 5 mW | 177.8 mW | against the base's; SRAMs assumed 6.4 and 5.34 mW | 189.4 mW |
| outline, pins, routing layers | die 121.608 x 182.412 um, M1 to M7 | die 121.608 x 182.412 um, wires on M2 to M7 | the base's | the same; `frozen` passes against the base's pins, pin order and outline |
| cells | about 48,000 | 47,307 placed | - | 48,534 placed |
| DRC, LVS, routing | clean | `drc` (the deck on 50 of the die's 247 windows), `lvs` and `routing` pass | clean | the same three pass |
| clk_core insertion (own check) | plan's estimate 300 ps | 357.5 ps (**missed**, listed to 370 ps) | the same | 362.4 ps (**missed**, listed to 370 ps) |

| target | second revision `qmv-merge`: specification | record-14 | third revision `qmv-fix`: specification | record-14 |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks and `record` written, `frozen` against the base among them; release run: **SIGNOFF PASS**, 30 checks, `record` included | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks and `record` written, `frozen` against the second revision among them; release run: **SIGNOFF PASS**, 30 checks, `record` included |
| rule | a same-tag pair merges, credits summed, whatever the L3 sum | `test=merge` with `merge_large_sum` passes on the RTL and at gate level | other-address verdicts counted in counter 14, merge rule kept | `test=merge` and `test=old_address` pass |
| ECO size | under 150 gates, at most 2 flops, at most 400 cells added or moved | 148 gates (one hold buffer) and 2 flops; sign-off counts 150 cells added and 4 moved (154); the ECO resized or moved 23 and routed 457 nets in two routes with 0 router marks (3,207 s for the whole ECO) | spare cells only, no cell added or moved | 0 cells added, removed, moved or resized (`fix_cells_changed`); 12 cells rewired on spare cluster 27; 18 nets routed with 0 router marks |
| clk_core period at SS | 888 ps | setup +1.8 ps at SS, extracted | 888 ps | setup +1.8 ps at SS, extracted |
| hold at sign-off (goal) | at least 6 ps | +8.46 ps at FF | at least 6 ps | +8.56 ps at FF |
| commit loop (own check) | closes | 14.6 ps at SS | closes | 14.6 ps at SS |
| commit-register spread (own check) | 30 ps | 25.7 ps | 30 ps | 25.7 ps |
| clk_core insertion (own check) | plan's estimate 300 ps | 357.8 ps (**missed**, the base's tree, listed to 370 ps) | the same | 357.8 ps (**missed**, listed to 370 ps) |

## Release 1.4

Release 1.4's release commit is **40136d1**, with the figures that its run
of record, record-14, wrote (Targets and results). It changes these against
release 1.3 (0df1a66):

- **scan_en is timed in the shift mode.** `constraints/shift.sdc` leaves it
  free, with half the 10 ns shift period outside against clk_core, and bounds
  its clk_ring loads to one shift period with hold cut; `func.sdc` holds it
  low and says so. The tree stage gives the port a buffer of its own and
  builds scan_en's tree with 30% of slew in hand, and the timing ECO repairs
  hold on its loads with that case set up alone.
- **The merge rule has no length condition.** When both pipes commit one
  path in the same cycle with equal tags, pipe 1 merges whatever the two L3
  values add up to (*piccolo-QMV interface*, Second revision with merged
  commits). Pipe 1's L3 copies take the low 16 bits of the pair's sum and a
  second new flop its seventeenth, which steps the top byte of pipe 1's
  credit after its unit, or saturates the credit. The second revision's
  testbench patch has a directed test of long pairs (`merge_large_sum`).
- **The tree stage holds the commit registers and the clock pins.** It sizes
  the clock buffers above the latest and earliest commit registers until
  they spread over 20 ps at most (the loop budget allows 30 ps), gives any
  register clock pin over 55 ps of slew at SS a buffer of its own, and, with
  the route stage, holds the paths from the RQ registers into pipe 1's
  credit to the commit loop's reserve, since the second revision's pair carry
  sits on them.
- **The locked testbench's `reset_both` test** now bounds how long ready may
  stay low after `scan_mode` rises; the grade passes it.

`runs/tree_and_merge.rst` is the record of the causes, the attempts and the
runs behind the last three, and `runs/merge_rule.rst` of the first and of
release 1.4's first run of record, record-13; `runs/tree_and_merge.rst`
also gives record-14. The scripts and patches of
release 1.3's merge rule are in `eco/release_1_3`, outside the build and CI;
they run as part of the tree at commit 19ba964.

## Releases

| release | release commit | run of record | what it brought |
|---|---|---|---|
| 1.0.1 | f2d52ff | record-5, record-6 | the three revisions signed off |
| 1.1 | c3687ab | record-7, record-8 | spare cells, the metal-only third revision |
| 1.2 | 266a75c | record-9 to record-11 | 8 ps of hold at FF, 6 ps at sign-off |
| 1.3 | 0df1a66 | record-12 | the 1.2 GHz grade `qmv-1200` (sign-off OPEN on the locked `reset_both` test) |
| 1.4 | 40136d1 | record-14 (record-13 signed off the base alone, on recipes since changed) | scan_en timed in shift, the merge rule without a length condition, the tree stage's commit-register and clock-pin repairs |

The release sections of `runs/releases.md` name the tags that those
releases were given (`v1.0.1` to `v1.3`); this checkout holds their commits.
`runs/releases.md` keeps the README's account of each earlier release and
its runs of record as it stood in that release, and `runs/runs.rst` every
run with its figures.

## Base revision `qmv`

The base is built by the stages of `make final` (Building), each with one
database: synthesis, floorplan with grid and pins, placement with the scan
swap, scan stitching, the clock tree with timing repair at SS and FF, global
and detailed routing with repair on the global routes, and the timing ECO on
the extracted layout, which must pass its own check before sign-off. The tree
stage keeps the commit loop's reserve (150 ps) for the second revision's
merge logic, and the port registers within 5% of the mean clock arrival.
`runs/worst_paths_qmv.txt` holds the worst setup and hold path of every mode
and corner of the run named in its header (`make worst-paths RUN=NAME`).

## Second revision `qmv-merge`

When both pipes commit one path in the same cycle with equal connection and
address tags, pipe 1 follows pipe 0's entry instead of returning RETRY, its
credit the sum of both, whatever that sum (*piccolo-QMV interface*, Second
revision with merged commits). The RTL and test changes are patches in
`eco/`, which `make merge-src` applies to a copy, so the base rebuilds
unchanged. The patched bench passes all its runs under sign-off's `bench`
check, `+test=merge` with the directed long pairs of `merge_large_sum`
among them, and `make revisions` compares the port traces of the two
revisions record by record.

The ECO (`make merge-eco`, `flow/eco_merge.py`) works on the routed base
database. The change is written as a delta of its own, `eco/merge_delta.sv`:
the tag compare, a carry-select L3 sum from the library's full adders with
bit 9 summed both ways, the pair carry's step on pipe 1's credit written as
cells, the merge select and the verdict's committed flag, with each input
bound to a base net or register pin and each output taking over register
data pins or the sinks of one base net. `flow/merge_delta.tcl` maps it to 144
gates; with one inverter for the take-over the patch is 145 gates and 2 flops.
Before placement, the script proves the edited database equal to the patched
synthesis at all 15,969 register inputs, clock-gate enables, macro pins and
ports, and writes it as the revision's netlist (`build/qmv-merge/1_eco.v`),
which sign-off proves against the patched RTL (rtl) and the layout against
(equiv). The new cells are placed at the centre of their pins, a take-over's
driver beside the register whose sinks it takes; the drivers on the change's
nets are sized before any buffer; the new flops' scan hops take a hold buffer
each; and the cells are sized on placement estimates, with the route started
only when the placed change keeps 10 ps. Then one incremental route
(`flow/eco_route.py`, shared with the base's timing ECO) routes the changed
nets and the nets of every new or resized cell, with every other net kept as
a routed signal net that the router checks and may move, and with the clock
trunk's doubled spacing kept on M3 and above. Setup that the extracted layout
still misses is mended by footprint-preserving SLVT swaps, sparing
hold-critical and clock cells, hold under 8 ps takes buffers within the gate
limit, and the result must pass the ECO check before sign-off. The picture
`doc/images/qmv_merge_eco.png` shows merge-layout-1's 150 new cells and 23
moved or resized ones over the base placement (`make eco-picture`); record-14's
second revision is the same database.

## Third revision `qmv-fix`

Counter 14 counts the other-address verdicts (R6) as well as the untracked
ones (R2), so that packets that arrive reordered from an old address during a
migration show in the counters (*piccolo-QMV interface*, Third revision with
other-address counts). The change is the counter's event in
`rtl/qmv_engine.sv`, a patch in `eco/` that `make fix-src` applies to a copy
on top of the second revision's patches. The bench takes it behind
`FIX_REVISION` and the model behind `fix=True`, and both keep the merge rule.
`+test=migration` ends with the old-address case (`+test=old_address`), which
fails on the second revision's RTL (`make fix-bench-bad-input`). `make
fix-revisions` compares the port traces of the second and third revisions,
where every difference is a counter 14 reply after other-address verdicts.
The metal-only ECO (`make fix-eco`, `flow/eco_fix.py`) maps the change onto
spare gates of `qmv-merge`'s final database, routes the changed nets alone,
and `make fix-signoff` signs off the result (`signoff/qmv-fix.toml`), whose
`[frozen]` check holds the base layers, pins, outline and clock tree to the
second revision's.

## RTL freeze

The RTL was frozen at commit 6f92b60, and the outline with it: the floorplan
takes the die and core as they are and stops above 55% starting utilisation.
One change followed, for a failing test: token reads of the two pipes now go
oldest first instead of pipe 0 first (ffe1305), after `make token-wait` showed
16 cycles for pipe 1 behind a stream of pipe 0 responses. The sustained
workload's trace still matches the committed reference cycle for cycle.

## Open items

- **The second revision keeps little setup.** Its ECO's extraction reads
  +1.8 ps at SS after six SLVT swaps: the route took 38.7 ps from the placed
  estimate, where the base's flow keeps 10 ps for that step. Its commit loop
  keeps 14.6 ps (the loop's own check holds it to 0 ps in the second
  revision).
- **The base's tree stage leaves the scan ports' registers out of its port
  registers.** Functional mode times `scan_in` and `scan_out` against
  clk_core, so sign-off holds each chain's first and last register to 5% of
  the mean arrival, while the base's tree stage balances only the registers
  of the data ports. The base meets the bound (32.2 ps against 44.4 ps in
  record-14); the grade counts them (`PORT_REGISTERS_WITH_SCAN`), since on
  grade-trial-3 the first register of scan chain 5 came 41.8 ps after the
  mean against 41.65 ps.
- **The base reads its port budgets against a register chosen without
  wires.** Its tree and route stages read the SDC before any wire is
  estimated, so their repairs count the port budgets from a register that
  sign-off does not choose (on grade-trial-1's global routes, one whose late
  arrival at SS was 27.5 ps after that of the register chosen with wires).
  The base's timing ECO, which reads its SPEF first, mends what is left; the
  grade takes the corrected order.
- **Two CPU models, compared on the placement only.** record-5 to record-13
  ran on an AMD EPYC (family 25, model 1) and record-14 on an Intel Xeon
  (family 6, model 106). record-14's floorplan, placement and scan databases
  of the base and the grade equal record-13's by fingerprint; the later
  stages changed recipes between the two runs, so they were not compared
  across the two models. The development runs' machine was not written down,
  so their equality with record-14 says nothing about the CPU model.
- **Less setup margin than release 1.0.1.** The base keeps +8.6 ps of setup
  at SS (record-14) against record-5's +14.7 ps; its worst path is the east
  input `tx_req_chal[52]` against its 578 ps input budget.
- **Chip-level hold is reasoned, not measured.** Every revision keeps at
  least 6 ps of hold at sign-off and the flow aims at 8 ps at FF, to cover
  the 4 to 6 ps that the sign-off tool's notes on closing report for a
  chip's flat timing (`doc/integration.rst`). No chip-level run has been
  made. The release 1.1 revisions keep only 3.2 to 3.4 ps and are not
  covered.
- **ECO routes that stop on a kept pin.** When the router rips up a kept net
  whose pin it finds without an access point (`DRT-1231`), the stopped route
  takes every kept net's wires. The ECO route then stops and lists the nets,
  and the ECO rules of all three revisions run their ECO again from the start
  with those nets routed too, up to twice (`ECO_RERUNS`). `make
  eco-reruns-test` runs that rule with a stand-in for the ECO session; real
  routes met it in trial fix-rerun-1, grade-trial-4 and record-12
  (`runs/hold_margin.rst`, `runs/grade.rst`), and in the base's timing ECO
  of tree-fix-1 and record-14, each time on the same pin
  (`u_engine.verdicts[0].fifo.storage[6][50]` scan enable, net4396, after
  about 420 s); the rerun routed it with the rest and passed. The second
  revision's own rerun has not met a stuck route in a real run.
- clk_core insertion delay is 357.5 ps in the base against the plan's 300 ps
  (record-14; `own:layout`, `own:merge_layout`, `own:fix_layout` and
  `own:grade_layout`, listed up to 370 ps). The ungated registers sit on a
  tree of their own from the port, and moving them onto the gates' tree did
  not help the loop (`runs/closure.rst`).
- The global-route margin (25 ps) covers the register paths' fall to
  extraction (up to 12.9 ps), not the SRAM write-data paths' (28.8 ps in
  trial-4 and record-5). The timing ECO mends those on the extracted layout,
  and its check stops the flow on any miss left.
- The mirroring step that made record-2 and record-3 differ is left out; its
  difference was not reproduced in nine runs of the step alone, so the cause
  inside it stays unproven (`runs/repeatability.rst`).
- Two mutants survive in sign-off: bit 26 of a counter, which needs 67
  million cycles and is caught by `make long-mutants` outside CI, and the
  ring's settle window, which only a reset shorter than the specified minimum
  opens (*piccolo-QMV plan*, Mutants).
- For the ECO route, the clock tree's non-default rules (double spacing) take
  the kit's spacing on M1 and M2, where the base's own pin-access vias break
  the doubled spacing (558 router marks on the unedited base), and keep the
  doubled spacing on M3 and above, where the trunk runs. Sign-off's routing
  check holds all nets to the kit's spacing (`runs/spares.rst`).
- Each ECO route that frees a net passes over the whole die in every
  iteration that has marks left: record-14's second-revision ECO took
  1,499 s (366 nets) and 1,351 s (38 nets) for its two routes at 8 threads.
- The third revision routes its bound nets again in whole. On trial sp2t
  their setup fell by up to 145.5 ps, none of them to within 10 ps.
- Sign-off's DRC deck runs on 50 of the die's 247 windows; its routing rules
  cover the whole die.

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
and runs `signoff run --only lock,design,bench` of the second and third
revisions and the grade on their patched copies and constraints.
