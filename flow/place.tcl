set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]
# SDC_DIR holds the constraints by mode: constraints for the base, a grade's own folder for a grade.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$sdc_dir/func.sdc"}]
set start [clock seconds]

# READ
read_db $build/2_floorplan.odb
foreach liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*]] {
  read_liberty $liberty
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_sdc $sdc

source $platform/setRC.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Every macro must stay fixed, inside the core, on sites and M4 tracks, and clear of the others.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_errors {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_errors "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_errors "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $track_pitch} {
    lappend macro_errors "$name is off the site grid or the M4 tracks"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_errors "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend macro_errors "no macro in the design"
}
if {[llength $macro_errors]} {
  error "place: illegal macros: [join $macro_errors {; }]"
}

source flow/spares.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
puts "place: global placement done after [expr {[clock seconds] - $start}] s"

# TIES AND PORT BUFFERS
# Synthesis leaves one tie cell for each constant. The constant 1 reached 642 pins
# across the die from a single tie, 9.8 ns of slew in full-pass-1, so each load now
# gets a tie beside it.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# Every data port gets a buffer of its own. Setup repair runs without buffer removal in
# every stage, so that none of them is taken out again. Marked dont_touch instead, they
# stopped hold repair at the inputs (RSZ-3009).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
puts "place: [llength $port_buffers] port buffers"

# DESIGN REPAIR
# Slew is repaired to 80% of each pin's limit at every stage up to global route, so
# that extraction cannot push a net over it (doc/plan.rst, "Margins").
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_buffer_removal
puts "place: repair done after [expr {[clock seconds] - $start}] s"

# LEGALISATION
# optimize_mirroring is left out: its candidate order comes from a map keyed by net
# addresses, so equal-length nets are taken in a different order from run to run, and
# record-3 mirrored one inverter that record-2 did not (runs/repeatability.rst).
detailed_placement
check_placement -verbose

# SUPPLY
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "place: [llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/3_place_$net.rpt
}

write_db $build/3_place.odb

# REPORTS
estimate_parasitics -placement
report_design_area
set cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
puts "place: [llength $macros] macros and $cells cells placed, taps not counted"
report_worst_slack -max
report_tns
puts "place: done after [expr {[clock seconds] - $start}] s"

# PICTURE
source flow/picture.tcl
draw_layout $build/3_place.odb $build/3_place.png $build/3_place_picture.tcl
