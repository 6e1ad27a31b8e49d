set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]
# SDC_DIR holds the constraints by mode: constraints for the base, a grade's own folder for a grade.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc [expr {[info exists ::env(ECO_SDC_FILE)] ? $::env(ECO_SDC_FILE) : "$sdc_dir/func.sdc"}]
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
source flow/repair_cells.tcl
set_repair_dont_use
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
# Slew, capacitance, setup and hold are mended by sizing and buffering on the extracted
# wires. This extraction reads the same slack as sign-off (setup 18.1 ps and hold 3.9 ps
# on full-pass-2 in both), so the margins only cover the new cells' own wires. Fill
# leaves the rows so that new buffers find room.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -skip_buffer_removal

# SWAPS THAT COST HOLD
# A threshold swap on a routed database has moved hold at FF by 6.6 ps in one round
# (5.4 to -1.2 ps in merge-delta-9). With SWAP_HOLD_FLOOR_PS (the grade: 13), a cell
# that setup repair moved to another flavour keeps it only if each of its pins keeps
# that much hold; the others go back and are kept out of a second round of setup repair,
# which then mends their paths by other means.
if {[info exists ::env(SWAP_HOLD_FLOOR_PS)] && $::env(SWAP_HOLD_FLOOR_PS) ne ""} {
  set swap_floor $::env(SWAP_HOLD_FLOOR_PS)
  set swapped 0
  set reverted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    set old_master [lindex [dict get $cells_before $name] 0]
    set new_master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(R|L|SL)$} $old_master {} old_base
    regsub {_ASAP7_75t_(R|L|SL)$} $new_master {} new_base
    if {$old_master eq $new_master || $old_base ne $new_base} {
      continue
    }
    incr swapped
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < $swap_floor} {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      lappend reverted $inst
    }
  }
  puts "eco: $swapped threshold swaps, [llength $reverted] undone for pins under $swap_floor ps of hold"
  if {[llength $reverted]} {
    set kept [lmap inst $reverted { get_cells [$inst getName] }]
    set_dont_touch $kept
    repair_timing -setup -setup_margin 5 -skip_buffer_removal
    unset_dont_touch $kept
  }
}

# HOLD
# Sign-off keeps 6 ps of hold at every corner for the chip's flat timing, which reads
# hold inside the block up to 6 ps worse, and the later revisions' routes cost a part of
# a picosecond more. So the repair aims at 8 ps here. On record-8's base, extraction
# took up to 15.5 ps of hold from the global-route estimate on scan hops and up to
# 16.5 ps on other paths, 0.6 ps at the median (runs/hold_margin.rst), so no global-route
# margin of a reasonable size would reach 8 ps everywhere, while the 13 endpoints under
# 8 ps of that run are mended here on extracted wires at little cost.
# Scan hops come first, with a larger margin of their own: their scan inputs keep
# hundreds of ps of setup. Every other endpoint gets HOLD_MARGIN and keeps 5 ps of setup.
# ECO_HOLD_MARGIN is set only to try the path with changed nets on a database that
# already meets hold.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set scan_hold_margin [expr {$hold_margin + 2}]
set scan_ends {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $scan_hold_margin] {
  set end [get_full_name [get_property $path endpoint]]
  if {[regexp {/SI$} $end]} {
    lappend scan_ends $end
  }
}
set before_scan [llength [$block getInsts]]
foreach end $scan_ends {
  # Margins in seconds; setup keeps 5 ps, and no more than 1% of the cells are added.
  rsz::repair_hold_pin [get_pins $end] 5e-12 [expr {$scan_hold_margin * 1e-12}] 0 1.0 1
}
puts "eco: [llength $scan_ends] scan inputs under $scan_hold_margin ps of hold, [expr {[llength [$block getInsts]] - $before_scan}] cells added for them"
source flow/hold_branches.tcl
set branch_ports [hold_branch_ports]
if {$branch_ports ne ""} {
  keep_hold_branch_nets $branch_ports 1
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 2
if {$branch_ports ne ""} {
  keep_hold_branch_nets $branch_ports 0
}

# SCAN ENABLE HOLD
# The functional constraints hold scan_en at 0, so the repair above never sees its
# loads. The shift mode times it from the mean clock arrival of each clock with no
# minimum outside. That case is set up here alone and repaired to the same margin;
# every other endpoint already meets it.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 -add_delay [get_ports scan_en]
set enable_ends [llength [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes fast \
                            -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin]]
set before_enable [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
puts "eco: $enable_ends scan_en loads under $hold_margin ps of hold, [expr {[llength [$block getInsts]] - $before_enable}] cells added for them"

# Every cell that kept its master and place is locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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

# With no edit at all the routed database passes on as it is. The extraction above
# reorders the routed wires and drops the router's enclosure patches, so this session's
# database is never written (its wires gave thousands of M2 and M3 violations in the
# run of record).
set removed [llength [regexp -all -inline -line {^remove } [exec cat $build/eco_edits.txt]]]
set moved [llength [regexp -all -inline -line {^place } [exec cat $build/eco_edits.txt]]]
set handle [open $build/eco_report.txt w]
puts $handle "eco: $before_line"
puts $handle "eco: [slack_line repaired] (estimated for new wires)"
puts $handle "eco: $changed nets changed, $added cells added, $resized swapped or resized, $removed removed, $moved moved"
close $handle
if {$changed + $added + $resized + $removed + $moved == 0} {
  file delete $build/eco_edits.txt
  file copy -force $input $output
  set handle [open $build/eco_report.txt a]
  puts $handle "eco: no edit, the routed database is kept"
  close $handle
} else {
  set handle [open $build/eco_report.txt a]
  puts $handle "eco: edits in $build/eco_edits.txt"
  close $handle
}
puts [exec cat $build/eco_report.txt]
