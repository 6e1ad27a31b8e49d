set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]
set sdc [expr {[info exists ::env(ECO_SDC_FILE)] ? $::env(ECO_SDC_FILE) : "constraints/func.sdc"}]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/7_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/7_eco.odb"}]
set start [clock seconds]
set_thread_count $::env(THREADS)

# READ
# The routed database is extracted with the kit's RC rules, the one set that serves
# both corners, and each corner reads the same SPEF.
suppress_message STA 1212
read_db $input
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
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
# The SPEF goes in ahead of the SDC, as in sign-off, so that the port budgets count
# from the register nearest the mean arrival with extracted wires. Read after it, the
# reference register of full-pass-1 read setup 24 ps better than sign-off.
source $platform/setRC.tcl
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
set ::clock_tree_built 1
read_sdc $sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

proc slack_line {label} {
  return [format "%-8s setup SS %7.1f ps, hold FF %7.1f ps" $label \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
}
set before_line [slack_line before]
puts "eco: $before_line"

# CELLS BEFORE
set cells_before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# SLEW BY THRESHOLD SWAP
# A driver whose extracted slew still breaks the limit takes its SLVT twin, which has the
# same footprint and pins, so its wires stay as they are. In the first run of record a
# placement buffer (BUFx2) on 24 loads gave 338 ps against 320 ps.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 4
  set text [utl::teeStringEnd]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return $pins
}
set swapped {}
set swap_masters {}
foreach pin [slew_violators] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $swapped [$inst getName]] >= 0 || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    lappend swapped [$inst getName]
    dict set swap_masters [$inst getName] ${stem}SL
    puts "eco: [$inst getName] $master_name to ${stem}SL for the slew at $pin"
  }
}
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
set slew_left [llength [slew_violators]]
puts "eco: [llength $swapped] drivers swapped to SLVT, $slew_left pins still over the slew limit"

# CONNECTIONS BEFORE
# Supply nets are left out, because taking the fill out changes their pins.
proc connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [connections]

# REPAIR
# Fill leaves the rows so that new buffers find room, and every placed cell is
# locked, so only new cells move.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# This extraction reads the same slack as sign-off (setup 18.1 ps and hold 3.9 ps on
# full-pass-2 in both), so the repair keeps no margin and touches only real misses.
repair_timing -setup -setup_margin 0 -skip_buffer_removal
# ECO_HOLD_MARGIN is set only to try the path with changed nets on a database that
# already meets hold.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGED NETS
set after [connections]
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend changed_nets $net
  }
}
set changed [llength $changed_nets]
puts "eco: $changed nets changed after [expr {[clock seconds] - $start}] s"
global_route -end_incremental

# With nothing changed the routed database passes on as it is, with the threshold swaps
# made in a fresh copy of it. The extraction above reorders the routed wires and drops
# the router's enclosure patches, so this session's database is never written (its
# wires gave thousands of M2 and M3 violations in the run of record).
if {$changed == 0} {
  set handle [open $build/eco_report.txt w]
  puts $handle "eco: $before_line"
  puts $handle "eco: [llength $swapped] drivers swapped to SLVT for slew, $slew_left pins still over the slew limit"
  puts $handle "eco: no net changed, the routed database is kept"
  close $handle
  puts [exec cat $build/eco_report.txt]
  if {![llength $swapped]} {
    file copy -force $input $output
    exit
  }
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $input
  set copy_block [[$copy getChip] getBlock]
  dict for {name master} $swap_masters {
    if {![[$copy_block findInst $name] swapMaster [$copy findMaster $master]]} {
      error "eco: $name cannot take $master in the copy"
    }
  }
  odb::write_db $copy $output
  exit
}

# EDITS
# The edits go to a file, and flow/eco_apply.py makes them in a fresh copy of the
# routed database, where only the changed nets are routed again.
set handle [open $build/eco_edits.txt w]
set added 0
set resized 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    puts $handle "remove $name"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![dict exists $cells_before $name]} {
    puts $handle "cell $name $master_name $x $y [$inst getOrient]"
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master_before location_before orient_before
  if {$master_name ne $master_before} {
    puts $handle "swap $name $master_name"
    incr resized
  }
  if {[list $x $y] ne $location_before || [$inst getOrient] ne $orient_before} {
    puts $handle "place $name $x $y [$inst getOrient]"
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    puts $handle "drop $name"
  }
}
foreach net $changed_nets {
  puts $handle "net [$net getName]"
  foreach iterm [$net getITerms] {
    puts $handle "pin [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    puts $handle "port [$net getName] [$bterm getName]"
  }
}
close $handle

set handle [open $build/eco_report.txt w]
puts $handle "eco: $before_line"
puts $handle "eco: [llength $swapped] drivers swapped to SLVT for slew, $slew_left pins still over the slew limit"
puts $handle "eco: $changed nets changed, $added cells added, $resized swapped or resized, edits in $build/eco_edits.txt"
close $handle
puts [exec cat $build/eco_report.txt]
