set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]
# SDC_DIR holds the constraints by mode: constraints for the base, a grade's own folder for a grade.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc [expr {[info exists ::env(ROUTE_SDC_FILE)] ? $::env(ROUTE_SDC_FILE) : "$sdc_dir/func.sdc"}]
set step $::env(ROUTE_STEP)
set start [clock seconds]

# The router's results depend on the thread count, so it is fixed by the Makefile.
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# It starts only from a global route without overflow, and reads that route's guides
# from the database.
if {$step eq "detailed"} {
  set handle [open $build/6_grt_report.txt]
  set global_report [read $handle]
  close $handle
  if {![regexp -line {^overflow (\d+)} $global_report -> overflow]} {
    error "route: no overflow figure in $build/6_grt_report.txt"
  }
  if {$overflow > 0} {
    error "route: global route left $overflow overflowing tracks, detailed route not started"
  }
  read_db $build/6_grt.odb
  set_routing_layers -signal M2-M7 -clock M4-M7

  # FILL AND DECAP
  # Decap cells carry M1 shapes, so they go in before the router and not after it. A gap
  # takes the threshold flavour of its neighbours, so every flavour is offered.
  set fill_cells {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $build/7_route_drc.rpt -verbose 1
  write_db $build/7_route.odb

  set violations 0
  if {[file exists $build/7_route_drc.rpt]} {
    set handle [open $build/7_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  set handle [open $build/7_route_report.txt w]
  puts $handle "7_route: $violations router violations after [expr {[clock seconds] - $start}] s"
  close $handle
  puts [exec cat $build/7_route_report.txt]
  exit
}

# READ
suppress_message STA 1212
read_db $build/5_cts.odb
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $pvt]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
# With REFERENCE_WITH_PARASITICS=1 the SDC is read here without the port budgets'
# reference register, and read again once the global routes give the wires (below).
set reference_with_parasitics [expr {[info exists ::env(REFERENCE_WITH_PARASITICS)] && $::env(REFERENCE_WITH_PARASITICS)}]
set ::clock_tree_built [expr {!$reference_with_parasitics}]
read_sdc $sdc
source $platform/setRC.tcl

# LAYERS
# M1 carries the cells' pins and rails and is left to pin access. The clock stays on
# M4 to M7, where the tree was estimated.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 lose most to the rails, the pin access and the cell-level vias, so they get
# the largest reduction. Above M3 the grid's M5 and M6 straps already take their share.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# GLOBAL ROUTE
# Overflow is allowed here so that the database and the congestion report are written,
# and the detailed step then refuses to start.
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/6_grt_congestion.rpt \
  -allow_congestion -verbose
set route_log [utl::teeStringEnd]
set overflow 0
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "route: no total overflow in the global route's report"
}
puts "route: global route done after [expr {[clock seconds] - $start}] s, overflow $overflow"

# COMMIT REGISTERS
set commit_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach pattern $::env(COMMIT_REGISTERS) {
    if {[string match $pattern $name]} {
      lappend commit_registers $register
      break
    }
  }
}

# REPAIR ON GLOBAL ROUTES
# The routed clock nets left fast-corner hold 12 ps short where the tree's estimate had
# met it (tree-2), so slew, setup and hold are repaired again on the global routes. The commit loop keeps
# the reserve bound of the tree stage while buffers go in.
# The margins are derived in doc/plan.rst ("Margins"): extracted setup came out up to
# 12.9 ps below this stage's estimate, so setup is repaired to 25 ps here, and hold
# repair keeps that setup margin. Slew is repaired to 80% of each pin's limit.
set setup_margin 25
source flow/repair_cells.tcl
set_repair_dont_use
set_max_delay [expr {$::env(CLOCK_PERIOD_PS) - $::env(COMMIT_RESERVE_PS)}] -from $commit_registers -to $commit_registers
lassign [bound_credit_paths $::env(CLOCK_PERIOD_PS) $::env(COMMIT_RESERVE_PS)] credit_stage credit_registers
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean arrival, chosen here with
# the global routes' wires when REFERENCE_WITH_PARASITICS=1 (flow/cts.tcl, CONSTRAINTS
# AFTER THE TREE). A port delay without a reference register may be set again.
if {$reference_with_parasitics} {
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -global_routing
}
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
source flow/hold_branches.tcl
set branch_ports [hold_branch_ports]
if {$branch_ports ne ""} {
  keep_hold_branch_nets $branch_ports 1
}
repair_timing -hold -hold_margin 15 -setup_margin $setup_margin -max_buffer_percent 10
if {$branch_ports ne ""} {
  keep_hold_branch_nets $branch_ports 0
}
unset_path_exceptions -from $commit_registers -to $commit_registers
unset_path_exceptions -from $credit_stage -to $credit_registers
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/6_grt_congestion_repair.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "route: no total overflow in the incremental global route's report"
}
check_placement
puts "route: repair and incremental route done after [expr {[clock seconds] - $start}] s, overflow $overflow"
write_db $build/6_grt.odb

# REPORTS
estimate_parasitics -global_routing
set rows {}
foreach corner {slow fast} {
  lappend rows [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

set loop_line "commit loop: no register matches $::env(COMMIT_REGISTERS)"
if {[llength $commit_registers]} {
  set path [lindex [find_timing_paths -from $commit_registers -to $commit_registers -path_delay max -scenes slow] 0]
  set loop_line [format "commit loop, %d registers: %.1f ps slack from %s to %s" [llength $commit_registers] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# SLEW AFTER GLOBAL ROUTE
# No pin may come within 10% of its slew limit at either corner here (doc/plan.rst,
# "Margins"). The ratio is the worst slack over limit of any pin, both corners together.
set slew_lines {}
foreach corner {slow fast} {
  utl::teeStringBegin
  report_check_types -max_slew -scenes $corner -digits 4
  set text [utl::teeStringEnd]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> pin limit slew slack]} {
    error "route: no max slew line for corner $corner"
  }
  lappend slew_lines [format "slew %-4s worst %s %.1f ps of %.1f ps (%.0f%%)" $corner $pin $slew $limit [expr {100.0 * $slew / $limit}]]
}
set slew_ratio [sta::max_slew_check_slack_limit]
set slew_floor 0.10

set handle [open $build/6_grt_report.txt w]
puts $handle "6_grt, mode func, global routing parasitics"
puts $handle [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $rows {
  puts $handle $row
}
puts $handle $loop_line
foreach line $slew_lines {
  puts $handle $line
}
puts $handle [format "slew margin %.3f of the limit (at least %.2f)" $slew_ratio $slew_floor]
puts $handle "overflow $overflow"
close $handle
puts [exec cat $build/6_grt_report.txt]
if {$slew_ratio < $slew_floor} {
  file rename -force $build/6_grt.odb $build/6_grt_slew_miss.odb
  error "route: a pin's slew is within [expr {int(100 * $slew_floor)}]% of its limit after global route (ratio $slew_ratio); database kept as 6_grt_slew_miss.odb"
}
puts "route: done after [expr {[clock seconds] - $start}] s"
