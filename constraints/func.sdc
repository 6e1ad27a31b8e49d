# CLOCKS
create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays carry twice the margin.
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# MODE
# Functional mode holds scan_mode low, so the reset synchronisers are not
# bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds scan_en low: the scan flops take D and the clock gates
# follow their functional enables. scan_en and the shift paths are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# receive descriptors and verdicts, west
set west_inputs [get_ports {rx0_valid rx0_desc rx1_valid rx1_desc vd0_ready vd1_ready}]
set west_outputs [get_ports {rx0_ready rx1_ready vd0_valid vd0_data vd1_valid vd1_data}]
set_input_delay {*}$core_outside -max 356 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 356 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# transmit credit, east
set east_inputs [get_ports {tx_req_valid tx_req_path tx_req_len tx_req_chal_valid tx_req_chal}]
set east_outputs [get_ports {tx_req_ready tx_gnt_valid tx_gnt tx_gnt_retry tx_gnt_credit}]
set_input_delay {*}$core_outside -max 578 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 578 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# RTT-reset events, north
set event_outputs [get_ports {rtt_valid rtt_path}]
set_output_delay {*}$core_outside -max 445 $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs

# register ring, north
set ring_inputs [get_ports {ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan, north
# Chains 0 to 6 shift on clk_core and chain 7 on clk_ring. Here the tester's
# side keeps half of each period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 444 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 444 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_core_n and rst_ring_n are asynchronous at the pin and feed the first
# stage of their own synchronisers, so they are bounded, not timed to an edge.
set_max_delay -ignore_clock_latency 888 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# clk_core and clk_ring are asynchronous. Every crossing is a two-flop
# synchroniser or data held stable behind one, so a wire is only bounded to one
# clk_core period, which settles the data before its qualifier is seen.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
