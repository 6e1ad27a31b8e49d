# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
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
# Shift holds scan_mode high, so the reset pins drive the domain resets directly.
# scan_en stays free, so the shift paths, the capture paths and scan_en itself
# are all timed in this mode.
set_case_analysis 1 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester's side keeps half of the shift period on every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

set core_inputs [get_ports {rx0_valid rx0_desc rx1_valid rx1_desc vd0_ready vd1_ready tx_req_valid tx_req_path tx_req_len tx_req_chal_valid tx_req_chal scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rx0_ready rx1_ready vd0_valid vd0_data vd1_valid vd1_data tx_req_ready tx_gnt_valid tx_gnt tx_gnt_retry tx_gnt_credit rtt_valid rtt_path scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan_en is timed to clk_core with the same half period outside. Its clk_ring
# loads are bounded below, with the crossings.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

set ring_inputs [get_ports {ring_in_valid ring_in_data scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data scan_out[7]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# rst_core_n and rst_ring_n are asynchronous at the pin. With the synchronisers
# bypassed they reach the domain resets directly, so they are bounded to one
# shift period and not timed to an edge.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# clk_core and clk_ring stay asynchronous in shift, since the chains never
# cross between them. The crossings keep their functional bound of one clk_core
# period.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# scan_en changes only between shift and capture, so its clk_ring loads, the
# ring chain's flops and clock gates, take it within one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks clk_ring]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_ring]
