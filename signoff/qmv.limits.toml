kind = "block"
kit = "asap7"
cells = 96000                       # planned 48,000; twice as a ceiling, since synthesis settings move the count by half

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # M1 to M7 for signals
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 6.0   # each 1R1W state bank
macro_mw.fakeram_256x64 = 5.0       # each single-port token SRAM

# CLOCKS
# 1.125 GHz is 888.9 ps; the limit is the next whole picosecond below it.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "rx*"                        # receive descriptors, west
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "vd*"                        # verdicts, west
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "tx_*"                       # transmit credit port, east
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "rtt_*"                      # RTT-reset events, north
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ring_*"                     # register ring, north, on clk_ring
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# GOALS
[[goal]]
figure = "bench_descriptors_per_cycle"   # both pipes together, sustained workload without bank conflicts
min = 2.0

[[goal]]
figure = "throughput_gdps"               # 2.25 G descriptors/s in all
value = "bench_descriptors_per_cycle / period_ns"
min = 2.25

[[goal]]
figure = "bench_latency_cycles"          # descriptor to verdict without contention
max = 10

[[goal]]
figure = "hold_slack_ns"                 # worst hold, every mode and corner; the chip's flat timing reads hold inside a block up to 6 ps worse than the block alone
min = 0.006

[[goal]]
figure = "die_area_um2"                  # outline at RTL freeze: 121.608 x 182.412 um, 1.5:1, from 52% starting utilization
min = 22182
max = 22183
