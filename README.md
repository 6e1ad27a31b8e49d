# piccolo-QMV

piccolo-QMV is the QUIC path-migration validator of a 400 GbE load-balancer
SmartNIC. One instance serves both Ethernet ports: each receive pipeline hands
it one 384-bit header descriptor per cycle, it looks up the connection's path
state in ten 1R1W state banks, applies the migration rules with a versioned
read-modify-write in a one-cycle commit loop, and returns a 64-bit verdict per
descriptor. The egress scheduler asks it, per transmitted packet, whether the
anti-amplification credit of an unvalidated path allows the send. The block is
laid out flat in ASAP7 at 888 ps (1.125 GHz) at SS, 0.63 V, 100 C, with 14 SRAM
macros.

<img src="doc/images/qmv_routed.png" width="240" alt="routed layout">

The picture is the routed layout of run full-pass-2: the two state-bank
columns around the commit channel, the token SRAM column and the transmit band
east. Power straps and fill are hidden.

## Targets and results

The routed design of run full-pass-2 passes the whole `signoff run` in both
modes (`func`, `shift`) at SS, TT and FF with extracted parasitics. Three
targets that the command does not measure are missed and listed in
`signoff/pending`: the commit loop's 150 ps reserve, the token read wait, and
the clock insertion and commit-register skew figures of the plan.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 888 ps | setup +18.1 ps, hold +3.9 ps (FF), extracted, both modes | full-pass-2 |
| commit loop reserve at sign-off | at least 150 ps | 131.3 ps at SS, extracted (**missed**) | full-pass-2 |
| throughput | 2.25 G descriptors/s (2.0 per cycle) | 2.000 per cycle, 2.252 G/s at 888 ps | bench `+test=workload` |
| descriptor-to-verdict latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| token read wait | at most 4 cycles | 6 and 16 cycles in two patterns (**missed**) | `make token-wait` |
| utilisation | 52% at the floorplan | 52.6% placed; 58.1% routed | full-pass-2 |
| outline | 1.5:1, west and east long | die 121.608 x 182.412 um (22,183 um2), core 117.288 x 177.930 um | full-pass-2 |
| size | about 48,000 cells; corrected to about 38,000 (estimate, see the plan) | 32,147 synthesised, 33,186 placed, 45,746 routed without taps and fill | full-pass-2 |
| SRAM macros | 10 to 14 (BANKS 6 to 10) | 14 (BANKS = 10) | full-pass-2 |
| SLVT share | at most 25% of cells | 3.1% | full-pass-2, `make check-layout` |
| static IR drop | within 3% per rail (21 mV) | 13.0 mV (1.86%) on VDD, 12.1 mV on VSS, from the bump feed points | full-pass-2 |
| power on the sustained workload | none | 177.3 mW, 154.7 mW of it in the SRAMs (macro figures are estimates) | full-pass-2 |
| DRC, LVS, routing | clean | clean (the SRAMs are abstracts without layout) | full-pass-2 |
| scan shift | every chain | 8 chains (7 on clk_core, 1 on clk_ring) shift their own pattern | full-pass-2, `make scan-shift` |

`runs/runs.rst` holds every run with its figures, and `runs/` a record of each
run that decided something. `runs/signoff.csv` holds the main figures of the
recorded sign-off run, and `runs/worst_paths.txt` its worst path for each
mode, corner and check. The congestion map of the global route and the drop
maps are in `doc/images/` (`qmv_congestion.png`, `qmv_drop_vdd.png`,
`qmv_drop_vss.png`; 3 um bins, congestion 0 to 100%, drop 0 to 21 mV).

## RTL freeze

The RTL is frozen at commit 6f92b60 (STATUS bit 1 with the reset hold, and
constant tables that Icarus reads). At the starting utilisation of 52% it gives
a die of 121.608 x 182.412 um, 22,183 um2, which is held as the area goal.
Later RTL changes need a reason from a report, a review or a failing test.

## Open items

- The commit loop keeps 131.3 ps at SS on the extracted layout against the
  150 ps reserve for the second revision (`make commit-loop`). Global routing
  estimated 156.8 ps, and the commit registers' clock arrivals spread over
  47 ps.
- The token read wait misses its bound of 4 cycles (`make token-wait`): a
  PATH_RESPONSE waits 6 cycles when it also loses its bank twice, and a pipe 1
  response waits 16 cycles behind 16 pipe 0 responses to its token SRAM. The
  pipeline Murphi model checks a stronger token rule than the RTL's one-cycle
  hold. The run stays out of the sign-off bench, since coverage and mutants
  are measured only when every run passes.
- clk_core insertion delay is 351 ps against the plan's estimate of 300 ps,
  and the commit registers spread over 47 ps against the 30 ps of skew in the
  loop budget (`make check-layout STAGE=8_final`).
- Coverage is 100% of lines and branches, with one exclusion. Four mutants
  survive: bit 22 of the epoch counter and bit 26 of a counter, which no short
  run reaches, the ring's settle window, which only a reset shorter than the
  specified minimum opens, and the configuration acknowledge compare, which
  only moves STATUS bit 1 within the cycles that the specification leaves
  free.
- The timing ECO stage (`make eco`) found nothing to repair on full-pass-2 and
  passed the routed database on unchanged. Its re-routing with new cells was
  tried once on full-pass-1 with a decap refill, which left spacing
  violations, and has not run since the refill was changed.
- The ring-started sweep relies on the receive front never leaving S2 empty
  for more than three cycles while it holds accepted requests.
- The control unit bench times out at power-up for some seeds at reset lengths
  of 9 to 13 ns, which is a limit of its ring monitor; the specification's
  minimum of 16 ns passes on every seed.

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
    make signoff               # the flow to GDS, the whole sign-off run and the own checks
    make handoff               # LEF, Liberty per corner, netlists, SPEF and SDC in build/qmv/handoff
    make own-checks            # four-state simulation, token wait, floorplan, layout, commit loop, scan shift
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
