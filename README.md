# piccolo-QMV

piccolo-QMV is the QUIC path-migration validator of a 400 GbE load-balancer
SmartNIC. One instance serves both Ethernet ports: each receive pipeline hands
it one 384-bit header descriptor per cycle, it looks up the connection's path
state in ten 1R1W state banks, applies the migration rules with a versioned
read-modify-write in a one-cycle commit loop, and returns a 64-bit verdict per
descriptor. The egress scheduler asks it, per transmitted packet, whether the
anti-amplification credit of an unvalidated path allows the send. The block is
laid out flat in ASAP7 at 888 ps (1.125 GHz) at SS, 0.63 V, 100 C, with 14 SRAM
macros. It comes in two revisions: the base `qmv`, and `qmv-merge`, which adds
one rule by a functional ECO on the routed base.

<img src="doc/images/qmv_units.png" width="480" alt="placement coloured by unit">

The picture is the placement of the run of record (record-1), routing hidden,
with each standard cell coloured by the unit it belongs to: receive pipes
west, the bank columns with the arbiter, crossbar and commit units between
them, the token SRAMs and the transmit port east. Combinational cells take the
unit of the registers they drive (`flow/unit_picture.py`). The routed layout is
in `doc/images/qmv_routed.png`.

## Base revision `qmv`

The run of record is record-2: `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
in a fresh clone of 09b61ae with an empty build folder. It gives SIGNOFF PASS
for `qmv` (28 checks passed) in both modes at SS, TT and FF with extracted
parasitics, and `runs/signoff.csv` was recorded from it. Each of its 116
sign-off figures equals that of record-1, the earlier run of record at 277f2e6,
except the run time of one simulation: the scripts of the stages up to routing
are the same, and the timing ECO changed no net in either. Stage times: synthesis 43 s, floorplan 35 s, placement
175 s, scan 10 s, clock tree 299 s, global route 724 s, detailed route
3,408 s, timing ECO 118 s, final 18 s, sign-off 705 s. The same command then
went on to the second revision, whose ECO at that commit was stopped (see
below).

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 888 ps | setup +1.3 ps (SS), hold +6.3 ps (FF), extracted, both modes | record-2 |
| commit loop reserve at sign-off | at least 150 ps | 149.9 ps at SS, extracted (**missed by 0.1 ps**) | record-2 |
| throughput | 2.25 G descriptors/s (2.0 per cycle) | 2.000 per cycle, 2.252 G/s at 888 ps | bench `+test=workload` |
| descriptor-to-verdict latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| token read wait | at most 15 cycles (derived for the built arbitration) | 6, 1, 1, 2 and 2 cycles in the bench patterns; 15 reached, 16 not, in the pipeline model | bench `+test=conflicts`, `make model` |
| utilisation | 52% at the floorplan | 52.1% at the floorplan, 52.7% placed, 58.2% routed | record-2 |
| outline | 1.5:1, west and east long; frozen at RTL freeze | die 121.608 x 182.412 um (22,183 um2, goal met), core 117.288 x 177.930 um | record-2 |
| size | about 48,000 standard-cell instances | 45,887 routed without taps and fill; 33,245 placed; 32,171 synthesised | record-2 |
| SRAM macros | 10 to 14 (BANKS 6 to 10) | 14 (BANKS = 10) | record-2 |
| SLVT share | at most 25% of cells | 3.1% | record-2, `make check-layout` |
| static IR drop | within 3% per rail (21 mV) | 13.4 mV (1.91%), from the bump feed points | record-2 |
| power on the sustained workload | none | 177.3 mW, 154.7 mW of it in the SRAMs (macro figures are estimates) | record-2 |
| DRC, LVS, routing | clean | clean (the SRAMs are abstracts without layout) | record-2 |
| scan shift | every chain | 8 chains (7 on clk_core, 1 on clk_ring) shift their own pattern | record-2, `make scan-shift` |
| clk_core insertion delay | plan's estimate 300 ps | 358.0 ps (**missed**) | record-2, `make check-layout` |
| commit-register skew | 30 ps in the loop budget | 38.6 ps over 539 registers (**missed**) | record-2, `make check-layout` |

`runs/runs.rst` holds every run with its figures, `runs/closure.rst` the
record of the runs behind record-1 and record-2, and `runs/worst_paths.txt`
the worst path of record-1 for each mode, corner and check.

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
inverter for the take-over the patch is **113 gates and 1 flop**, against the
specification's under 150 and at most 2. Before placement, the script proves
the edited database equal to the patched synthesis at all 15,967 register
inputs, clock-gate enables, macro pins and ports. The new cells are placed at
the centre of their pins, sized on placement estimates (+31.8 ps through the
new cells, commit loop 57.1 ps), and their 263 changed nets are routed with
every other net held as it stands. The picture `doc/images/qmv_merge_eco.png`
shows the new cells of run merge-delta-9 over the base placement.

The second revision is **not signed off**, and release 1.0 is not made.
Its best result is run merge-delta-9, on the routed base of record-1, whose
sign-off figures equal record-2's but for one simulation's run time
(`runs/closure.rst`): 114 cells added
(113 gates and the flop), 14 base buffers removed, 70 base cells resized or
swapped in threshold, and after the route and 65 residual threshold swaps,
setup +0.3 ps at SS, the commit loop 66.0 ps, and hold -1.2 ps at FF on a scan
path, all from the script's own extraction. A sign-off run on that database
before its residual swaps passed frozen, equivalence, bench, LVS, coverage,
macros and gate simulation, and failed DRC with 103 corner-to-corner spacing
marks on M2 and M3 between re-routed and held wires, and setup by 2.4 ps. The
router leaves 18 end-of-line and spacing marks against held nets. In record-2,
`make signoff` signed off the base and was stopped at the second revision's
ECO, whose routing at that commit was known to leave these marks.
Run merge-delta-10, with the residual swaps sparing hold-critical and clock
cells, reached setup +0.1 ps, hold +5.4 ps and the commit loop 40.8 ps with 21
swaps and 140 cells added or changed (own extraction, no sign-off run); its
route is merge-delta-9's, so the DRC marks stand.

`make signoff` runs the base's sign-off and own checks and then
`make merge-signoff` (the ECO, its final database, sign-off and own checks);
`make handoff` builds the views of both.

## RTL freeze

The RTL was frozen at commit 6f92b60, and the outline with it: the floorplan
takes the die and core as they are and stops above 55% starting utilisation.
One change followed, for a failing test: token reads of the two pipes now go
oldest first instead of pipe 0 first (ffe1305), after `make token-wait` showed
16 cycles for pipe 1 behind a stream of pipe 0 responses. The sustained
workload's trace still matches the committed reference cycle for cycle.

## Open items

- The commit loop keeps 149.9 ps at SS against its 150 ps reserve
  (`make commit-loop`). On the routed second revision the merge takes 84 to
  108 ps of it (`runs/closure.rst`), so the reserve covers the merge, but it
  stays until that revision signs off.
- clk_core insertion delay is 358.0 ps against the plan's 300 ps, and the
  commit registers spread over 38.6 ps against the 30 ps of the loop budget.
  The ungated registers sit on a tree of their own from the port, and moving
  them onto the gates' tree did not help the loop (`runs/closure.rst`).
- Three mutants survive: bit 22 of the epoch counter and bit 26 of a counter,
  which no short run reaches, and the ring's settle window, which only a reset
  shorter than the specified minimum opens (*piccolo-QMV plan*, Mutants).
- The worst setup path of the base (+1.3 ps) is the east input
  `tx_req_chal[8]` into the transmit skid.
- The timing ECO changes no net in record-2. When it does change nets, a
  second session makes its edits in a fresh copy of the routed database and
  routes only the changed nets, with every other net held as it was routed,
  patches included (`flow/eco_apply.py`). This was tried on record-1 with a
  7 ps hold margin (`ECO_HOLD_MARGIN=7`): 4 hold buffers went in, and 16 nets
  were routed with no router violation in 106 s. No sign-off run has checked
  such a result, and the second revision shows that held wiring can leave
  corner-to-corner marks that the router does not report.
- Second revision: DRC (103 corner-to-corner marks around the re-routed
  nets), setup (-2.4 ps before and +0.3 ps after the residual swaps) and hold
  (-1.2 ps at FF after them in merge-delta-9, +5.4 ps in merge-delta-10,
  which sign-off has not judged) are open, and so are its own checks,
  hand-off views, the clean-checkout `make signoff` of both revisions,
  `signoff run --release` on either, and the `v1.0` tag.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `qmv` is the top |
| `sim/` | behavioural models of the two SRAM macros, with their LEF pins |
| `tb/` | the self-checking top-level testbench, unit benches, port-trace scripts |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`), in ps and fF |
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
    make signoff               # both revisions to GDS, their sign-off runs and own checks
    make handoff               # LEF, Liberty per corner, netlists, SPEF and SDC of both revisions
    make own-checks            # four-state simulation, floorplan, layout, commit loop, scan shift
    make merge-src merge-bench # the second revision's patched copy and its bench
    make merge-signoff         # the ECO on the routed base, its sign-off and own checks (not passing yet)
    make eco-picture           # the second revision's new and changed cells over the base placement
    make revisions             # port traces of both revisions compared record by record
    make unit-picture          # the placement coloured by unit
    make bench                 # the testbench runs on the RTL
    make path-map-test         # path mapping at every BANKS from 6 to 10
    make trace-compare         # port traces of the workload against tests/cases/
    make congestion-map        # the global route's congestion as a picture
    make model                 # the Murphi models (outside CI)

`build/` holds every output. Each stage reruns when the content of its inputs
changes, and the thread count is fixed at 8 so that runs repeat exactly.
An own check whose miss is listed in `signoff/pending` under `own:KEY` reports
the miss and passes.

## Test command

    make ci

This is what `.ci/run` calls: `signoff run signoff/qmv.toml --only
lock,design,bench,coverage,mutants`, synthesis through global placement,
`signoff run --early` on the placed database, the own checks that need only the
RTL or the placed database (with their bad-input tests), the path mapping test
and the reference model's tests.
