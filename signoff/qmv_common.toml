# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_control.u_core_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "core reset pin, asserted and released through the core domain's two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_control.u_ring_reset_sync.u_sync.first_stage"]
modes = ["func"]
reason = "ring reset pin, asserted and released through the ring domain's two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_control.u_core_reset_sync.reset_q", "u_control.u_ring_reset_sync.reset_q"]
modes = ["func"]
reason = "each domain sees the other's registered reset through a two-flop synchroniser of its own"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "u_control.u_core_reset_sync.reset_q", "u_control.u_ring_reset_sync.reset_q"]
modes = ["shift"]
reason = "with scan_mode high the reset pins drive both domains' resets past their synchronisers, held by the tester through shift and capture"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan enable, changed by the tester only between shift and capture, half a shift period from the clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_snapshot_request.snap_req", "u_control.u_snapshot.snap_ack", "u_control.u_config_xfer.xfer_req", "u_control.u_core_config.xfer_ack"]
reason = "toggle request and acknowledge of the snapshot and configuration handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_snapshot.snapshot"]
to = ["u_control.u_ring_node.ring_out_data"]
reason = "counter holding register, written before the acknowledge toggles and read by the ring side only after it sees the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_xfer.xfer_data"]
reason = "configuration word held stable from the request toggle until the core's acknowledge, loaded only on the synchronised request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rx0_desc[0]", "rx1_desc[0]"]
reason = "flag bit 0 (PATH_CHALLENGE present) is part of the descriptor format but no rule of this block reads it"

# PORTS
# Every input, clocks included, is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports are static in func and get half the 10 ns shift period in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# COVERAGE
[[coverage.exclude]]
module = "qmv_engine"
text = ["if (!cm_valid[2])"]
reason = "At 10 banks the capacity is 1,024 paths, so every 10-bit transmit path index is in range and a transmit request in CM always holds cm_valid[2]. The zero credit of an out-of-range request needs BANKS of 7 or less."
