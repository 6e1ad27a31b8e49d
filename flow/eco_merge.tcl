set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv-merge"}]
set block [ord::get_db_block]

# READ
# The ECO session sources this file once for each step, with merge_step set.
if {$merge_step eq "read"} {
  set_thread_count $::env(MERGE_THREADS)
  suppress_message STA 1212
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
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  return
}

# SLACK QUERIES
proc commit_registers {} {
  set registers {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    foreach pattern $::env(COMMIT_REGISTERS) {
      if {[string match $pattern $name]} {
        lappend registers $register
        break
      }
    }
  }
  return $registers
}

proc commit_loop_slack {} {
  set registers [commit_registers]
  set loop [lindex [find_timing_paths -from $registers -to $registers -path_delay max -scenes slow] 0]
  return [get_property $loop slack]
}

proc new_cell_slack {} {
  set paths [find_timing_paths -through [get_cells eco_merge_*] -path_delay max -group_path_count 1 -scenes slow]
  return [get_property [lindex $paths 0] slack]
}

# TIMING
# The routed layout is extracted with the kit's RC rules, as in the base's timing ECO,
# and the SPEF goes in ahead of the SDC, as in sign-off. This runs in a session of its
# own on a written database, because extraction rewrites every wire in order and drops
# the router's patches, which would then go into the ECO's result.
if {$merge_step eq "timing"} {
  # A database written after define_process_corner can no longer be read (ODB "is
  # invalid"), so the corner is defined only in this session, which writes none.
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/merge_$merge_label.spef
  read_spef -corner slow $build/merge_$merge_label.spef
  read_spef -corner fast $build/merge_$merge_label.spef
  read_sdc $::env(MERGE_SDC_FILE)

  # The worst slacks are asked for first. With find_timing_paths as the first query,
  # a session driven from Python stopped with signal 11.
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  set loop_slack [commit_loop_slack]

  # A new search frees the path ends of the last one, so the reports come after.
  report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout cap slew} -digits 1 \
    > $build/merge_${merge_label}_paths.rpt
  set registers [commit_registers]
  report_checks -from $registers -to $registers -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 \
    >> $build/merge_${merge_label}_paths.rpt
  set ::merge_timing($merge_label) [format "%-8s setup SS %7.1f ps, hold FF %7.1f ps, commit loop %7.1f ps" \
    $merge_label $setup $hold $loop_slack]
  puts "eco_merge: $::merge_timing($merge_label)"
  set handle [open $build/merge_$merge_label.timing w]
  puts $handle $::merge_timing($merge_label)
  close $handle
  return
}

# SIZING BEFORE THE ROUTE
# The new cells, and the base cells that drive them, are sized and swapped in
# threshold on placement estimates, before any wire is drawn, and their nets are
# repaired to 80% of the slew limit, as in the base flow. The caller marks every
# other cell and net do-not-touch. The worst paths through the new cells and the commit loop
# are written for the run record.
# Each new cell counts against the specification's gate limit and a resized base cell
# does not, so the drivers on the change's nets are sized before any buffer goes in: a
# driver whose loads come within 20% of their slew limit takes the next larger cell of
# its kind and flavour, up to three times. repair_design then buffers what sizing left,
# and splits no wire for its length alone, since sign-off judges slew and capacitance.
# On record-13's base the repair put 12 buffers on five nets, eight of them on the
# base's inverters of pipe 0's rd_len3 bits 5, 7, 9 and 10, which the adder now loads.
proc drive_of {master} {
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(p([0-9]+))?(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive - fraction fast vt]} {
    return ""
  }
  return [list $kind [expr {$drive + ($fraction eq "" ? 0.0 : double("0.$fraction"))}] $vt]
}
proc larger_cell {master} {
  lassign [drive_of $master] kind here vt
  if {$kind eq ""} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet "*/${kind}x*_ASAP7_75t_$vt"] {
    set name [get_name $cell]
    if {[string match *xp* $name] || [string match *x1p* $name]} {
      continue
    }
    lassign [drive_of $name] other_kind there
    if {$other_kind eq $kind && $there > $here && ($best eq "" || $there < $best_drive)} {
      set best $name
      set best_drive $there
    }
  }
  return $best
}
proc size_change_drivers {} {
  set resized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set nets {}
    foreach inst [get_cells eco_merge_*] {
      foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && ![string match clk* [get_full_name $net]]} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
    set changed 0
    dict for {name net} $nets {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [[sta::sta_to_db_inst [$driver instance]] isDoNotTouch]} {
        continue
      }
      set worst 0.0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      # The kit's limit is 320 ps on every pin, as sign-off reads it.
      if {$worst <= 0.8 * 320.0} {
        continue
      }
      set cell [$driver instance]
      set bigger [larger_cell [get_property $cell ref_name]]
      if {$bigger eq ""} {
        continue
      }
      replace_cell $cell $bigger
      incr changed
    }
    if {!$changed} {
      break
    }
    incr resized $changed
    estimate_parasitics -placement
  }
  puts "eco_merge: $resized drivers on the change's nets sized before buffering"
}

if {$merge_step eq "presize"} {
  read_sdc $::env(MERGE_SDC_FILE)
  estimate_parasitics -placement
  set before [new_cell_slack]
  size_change_drivers
  repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 1000
  repair_timing -setup -setup_margin $::env(MERGE_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -max_passes 100
  set after [new_cell_slack]
  set loop [commit_loop_slack]
  set ::merge_presize [format "placed   through new cells %7.1f ps before sizing, %7.1f ps after, commit loop %7.1f ps" \
    $before $after $loop]
  puts "eco_merge: $::merge_presize"
  report_checks -through [get_cells eco_merge_*] -path_delay max -group_path_count 5 -scenes slow \
    -fields {fanout cap slew} -digits 1 > $build/merge_presize_paths.rpt
  return
}

# RESIDUAL SETUP
# Setup that the extracted layout still misses is mended without moving a wire: each
# L or R cell on a failing path takes its SLVT twin, which has the same footprint and
# pins. The SPEF of the timing session stays valid, and the next timing session
# extracts again.
if {$merge_step eq "residual"} {
  set db [ord::get_db]
  set ::merge_swapped {}
  for {set round 0} {$round < 4} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0 -scenes slow] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL"} {
          dict set candidates [$inst getName] [list $inst [$pin instance]]
        }
      }
    }
    set count 0
    dict for {name pair} $candidates {
      lassign $pair inst sta_inst
      set master_name [[$inst getMaster] getName]

      # A cell on a path with little hold slack keeps its threshold: in merge-delta-9
      # the swaps took fast-corner hold from 5.4 to -1.2 ps.
      set hold_room 1e9
      foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction==output"] {
        set hold_room [expr {min($hold_room, [get_property $pin slack_min])}]
      }
      if {$hold_room < $::env(MERGE_HOLD_ROOM_PS)} {
        continue
      }

      # The clock tree is frozen.
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell} {
        continue
      }
      if {[string match {SDFH*} $master_name] || [string match {ICG*} $master_name]
          || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        lappend ::merge_swapped "$name $master_name ${stem}SL"
        incr count
      }
    }
    puts "eco_merge: residual round $round, [dict size $candidates] cells on failing paths, $count swapped to SLVT"
    if {$count == 0} {
      break
    }
  }
  return
}

# HOLD REPAIR ON THE REVISION'S OWN EXTRACTION
# Endpoints under MERGE_HOLD_TARGET_PS of hold at the fast corner, worst first, take hold
# buffers (the resizer's repair at one pin, keeping 5 ps of setup), until the gates that
# the specification leaves to the revision (merge_hold_budget) are spent. The caller has
# read the extracted parasitics (the parasitics step) and routes the new nets.
if {$merge_step eq "hold"} {
  set target $::env(MERGE_HOLD_TARGET_PS)
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $target] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set start_count [llength [$block getInsts]]
  set ::merge_hold_ends 0
  foreach item [lsort -real -index 1 $ends] {
    lassign $item end slack
    set pin [get_pins -quiet $end]
    set added [expr {[llength [$block getInsts]] - $start_count}]
    if {$pin eq "" || $added >= $::merge_hold_budget} {
      continue
    }
    # Margins in seconds; the buffer share is what is left of the budget.
    set share [expr {100.0 * ($::merge_hold_budget - $added) / $start_count}]
    rsz::repair_hold_pin $pin 5e-12 [expr {$target * 1e-12}] 0 $share 1
    incr ::merge_hold_ends
  }
  set ::merge_hold_added [expr {[llength [$block getInsts]] - $start_count}]
  puts "eco_merge: hold, [llength $ends] endpoints under $target ps, $::merge_hold_ends repaired with $::merge_hold_added cells"
  return
}

# PARASITICS FOR REPAIR
# The ECO session reads the SPEF that a timing session wrote and extracts nothing itself.
if {$merge_step eq "parasitics"} {
  read_spef -corner slow $build/merge_$merge_label.spef
  read_spef -corner fast $build/merge_$merge_label.spef
  read_sdc $::env(MERGE_SDC_FILE)
  return
}

# OPEN A ROUND
# Every signal pin is noted, so that the nets whose pins change can be found after the
# edits. Fill leaves the rows, each cell noted first so that it can go back where no new
# cell stands.
proc connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

if {$merge_step eq "open"} {
  set ::merge_connections [connections]
  set ::merge_masters {}
  set ::merge_fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set ::merge_masters [$inst getName] [$master getName]
    if {[$master isFiller]} {
      lappend ::merge_fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  if {![info exists ::merge_keep_fill] || !$::merge_keep_fill} {
    remove_fillers
  }
  global_route -start_incremental
  return
}

# PLACEMENT
# Only the new and resized cells move. Every other placed cell is locked around the
# legaliser and freed after it.
if {$merge_step eq "place"} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::merge_masters $name]
        && [dict get $::merge_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  return
}

# GLOBAL ROUTE AND FILL
# A net whose pins changed, or that the caller names in merge_extra (the nets of new,
# moved and resized cells), loses its wires and is routed again. Fill goes back where its
# place is still free, and plain FILLERxp5 of the same flavour fills the gaps beside new
# cells. A decap cell in a new gap broke M1 and M2 spacing to the routes made with the
# old fill (base timing ECO, full-pass-1).
if {$merge_step eq "reroute"} {
  set after [connections]
  set ::merge_changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $::merge_connections $name] || [dict get $::merge_connections $name] ne [dict get $after $name]
        || $name in $::merge_extra} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::merge_changed $name
    }
  }
  puts "eco_merge: [llength $::merge_changed] nets lose their wires"
  global_route -end_incremental -verbose
  if {[info exists ::merge_keep_fill] && $::merge_keep_fill} {
    return
  }

  source [file join [file dirname [info script]] eco_fill.tcl]
  lassign [eco_fill_restore $::merge_fill $::merge_masters] restored plain
  check_placement
  puts "eco_merge: [llength $::merge_fill] fill cells noted, $restored put back, $plain plain fillers in the gaps"
  return
}

# NET SLACKS
# The worst setup and hold slack at each signal net's driver, for the metal-only fix,
# which keeps its changes away from nets with little slack and reports the kept nets
# that its route moved.
if {$merge_step eq "slacks"} {
  set handle [open $build/merge_${merge_label}_slacks.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          error "eco_merge: no timing pin for the driver of [$net getName]"
        }
        puts $handle "[$net getName] [get_property $pin slack_max] [get_property $pin slack_min]"
        break
      }
    }
  }
  close $handle
  return
}

# ANTENNAS
# The kit's LEF has no antenna rule and no diode, so antennas are counted, not repaired.
# The count runs in the timing session, on the written database.
if {$merge_step eq "antennas"} {
  set ::merge_antennas [check_antennas -report_file $build/merge_antenna_$merge_label.rpt]
  puts "eco_merge: $::merge_antennas antenna violations"
  set handle [open $build/merge_$merge_label.antennas w]
  puts $handle $::merge_antennas
  close $handle
  return
}

error "eco_merge: unknown step $merge_step"
