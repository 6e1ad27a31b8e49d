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

<img src="doc/images/qmv_placed.png" width="240" alt="placed layout">

The picture is the placement of run trial-place-b10: the two bank columns
around the commit channel, the token store column and the transmit band east.

## Targets and results

The design is **not signed off**. CI takes it through global placement, and
one run reached detailed routing; GDS and the whole sign-off run are the next
work.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period, SS | 888 ps | WNS +36.8 ps at placement, ideal clocks | loop-place-1 |
| commit loop slack at sign-off | at least 150 ps | 156.6 ps at placement; 58.2 ps at global route before the loop change | loop-place-1, first-pass-1 |
| throughput | 2.25 G descriptors/s (2.0 per cycle) | 2.000 per cycle, 2.252 G/s at 888 ps | bench `+test=workload` |
| descriptor-to-verdict latency | at most 10 cycles | 9 cycles | bench `+test=workload` |
| utilisation at the floorplan | 52% | 52% (cells, taps and macros over the core) | trial-place-b10 |
| outline | 1.5:1, west and east long | die 120.42 x 180.63 um | trial-place-b10 |
| size | about 48,000 cells; corrected to about 38,000 (estimate, see the plan) | 32,409 synthesised, 31,608 placed; 40,414 after the tree and hold repair before the loop change | loop-place-1, first-pass-1 |
| SRAM macros | 10 to 14 (BANKS 6 to 10) | 14 (BANKS = 10) | trial-place-b10 |
| SLVT share | at most 25% of cells | 8.1% | loop-place-1 synthesis |
| static IR drop | within 3% per rail | not analysed yet | |
| setup and hold in both modes, extracted | no violation | not run (no routed layout yet) | |

`runs/runs.rst` holds every run with its figures, and `runs/` a record of each
run that decided something.

## Open items

- Scan stitching, the clock trees, hold repair and routing exist as stages
  and reached detailed routing once (run first-pass-1: overflow 0, three M4
  spacing violations between abutted token SRAMs, WNS +11.1 ps and hold
  -5.1 ps at global route). GDS and the whole sign-off run are not built yet,
  so no sign-off figure exists.
- The commit loop has 156.6 ps of slack at placement (loop-place-1). The
  first pass through the tree, on the RTL before the loop change, lost about
  80 ps of it to clock skew, so the 150 ps reserve at sign-off is open.
- The token read wait misses its bound of 4 cycles (`make token-wait`,
  listed in `signoff/pending`): a PATH_RESPONSE waits 6 cycles when it also
  loses its bank twice, and a pipe 1 response waits 16 cycles behind 16 pipe 0
  responses to its token SRAM. The pipeline Murphi model checks a stronger
  token rule than the RTL's one-cycle hold. The run stays out of the sign-off
  bench, since coverage and mutants are measured only when every run passes.
- Coverage is 100% of lines and branches, with one exclusion. Four mutants
  survive: bit 22 of the epoch counter and bit 26 of a counter, which no short
  run reaches, the ring's settle window, which only a reset shorter than the
  specified minimum opens, and the configuration acknowledge compare, which
  only moves STATUS bit 1 within the cycles that the specification leaves
  free.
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
    make scan cts global-route route   # the later stages, one database each
    make check-place           # the placed design against the floorplan and scan targets
    make bench                 # the twelve testbench runs on the RTL
    make path-map-test         # path mapping at every BANKS from 6 to 10
    make trace-compare         # port traces of the workload against tests/cases/
    make model                 # the Murphi models (outside CI)

`build/` holds every output. Each stage reruns when the content of its inputs
changes, and the thread count is fixed at 8 so that runs repeat exactly.

## Test command

    make ci

This is what `.ci/run` calls: `signoff run signoff/qmv.toml --only
lock,design,bench,mutants`, synthesis through global placement, the floorplan check and
its bad-input test, `signoff run --early` on the placed database, the path
mapping test and the reference model's tests.
