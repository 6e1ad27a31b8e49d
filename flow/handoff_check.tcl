set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(CHECK_DIR)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set summary_file $::env(CHECK_SUMMARY)

suppress_message STA 1212

set failures {}
set lines [list "hand-off views in $folder"]
define_corners {*}$corners

proc finish {} {
  foreach failure $::failures {
    lappend ::lines "FAIL: $failure"
  }
  lappend ::lines [expr {[llength $::failures] ? "handoff check: FAIL" : "handoff check: PASS"}]
  set handle [open $::summary_file w]
  puts $handle [join $::lines \n]
  close $handle
  puts [join $::lines \n]
  exit [expr {[llength $::failures] > 0}]
}

# FILES
set files {qmv.gds qmv.lef qmv.v qmv_pg.v}
foreach corner $corners {
  lappend files qmv_$corner.lib qmv_$corner.spef
}
foreach mode $modes {
  lappend files qmv_$mode.sdc
}
foreach file $files {
  if {![file exists $folder/$file]} {
    lappend failures "$file is missing"
  } elseif {[file size $folder/$file] == 0} {
    lappend failures "$file is empty"
  } else {
    lappend lines [format "  %-16s %8.1f MB" $file [expr {[file size $folder/$file] / 1e6}]]
  }
}
if {[llength $failures]} {
  finish
}

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $folder/qmv.lef
set master [[ord::get_db] findMaster qmv]
if {$master eq "NULL"} {
  lappend failures "qmv.lef holds no macro qmv"
  finish
}
set lef_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set supply([$mterm getName]) $layers
  } else {
    lappend lef_pins [$mterm getName]
    foreach layer [lsort -unique $layers] {
      dict incr pin_layers $layer
    }
  }
}
set obstruction_layers {}
set covered_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstruction_layers $layer
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered_layers $layer
  }
}
set obstruction_layers [lsort -unique $obstruction_layers]
lappend lines [format "LEF: %s, %.3f x %.3f um, %d signal pins (%s)" [$master getName] \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef_pins] \
  [join [lmap {layer count} $pin_layers {string cat "$layer $count"}] ", "]]
foreach name {VDD VSS} {
  if {![info exists supply($name)]} {
    lappend failures "qmv.lef has no supply pin $name"
    continue
  }
  set m9 [llength [lsearch -all -exact $supply($name) M9]]
  lappend lines "  $name: $m9 shapes on M9"
  if {!$m9} {
    lappend failures "qmv.lef has no M9 shape in $name"
  }
}
lappend lines "  obstructions: [join $obstruction_layers { }]"
if {"M9" in $obstruction_layers} {
  lappend failures "qmv.lef obstructs M9, where the supply pins are"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $covered_layers} {
    lappend failures "qmv.lef leaves part of $layer unobstructed"
  }
}

# NETLIST
# The ports of qmv, with each bus taken bit by bit.
set handle [open $folder/qmv.v]
set netlist_ports {}
set in_module 0
while {[gets $handle line] >= 0} {
  if {[regexp {^module qmv\M} $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend netlist_ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]"
      }
    }
  } elseif {$in_module && [regexp {^endmodule} $line]} {
    break
  }
}
close $handle
lappend lines "netlist: [llength $netlist_ports] ports in qmv.v"
if {[lsort $netlist_ports] ne [lsort $lef_pins]} {
  lappend failures "the ports of qmv.v and the signal pins of qmv.lef differ"
}

# LIBERTY
# Clock-to-output delay at the smallest load, and the clock tree arcs, taken from
# the text since OpenSTA gives no table values to Tcl.
proc clock_arcs {path} {
  set handle [open $path]
  set pin ""
  set type ""
  set table ""
  set found {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*values\("([^",]+)} $line -> value]} {
      if {$table in {cell_rise cell_fall} && $type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
        set key [list $type $pin]
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
  close $handle
  return $found
}

foreach corner $corners {
  set file $folder/qmv_$corner.lib
  if {[catch {read_liberty -corner $corner $file} message]} {
    lappend failures "qmv_$corner.lib cannot be read: $message"
    continue
  }
  set library [sta::find_liberty qmv_$corner]
  if {$library eq "NULL" || [$library find_liberty_cell qmv] eq "NULL"} {
    lappend failures "qmv_$corner.lib holds no cell qmv in a library qmv_$corner"
    continue
  }
  set cell [$library find_liberty_cell qmv]

  set liberty_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend liberty_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend liberty_pins [$port name]
    }
  }
  $ports finish

  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set arcs($corner) $roles
  set delays($corner) [clock_arcs $file]

  set handle [open $file]
  set header [read $handle 4000]
  close $handle
  regexp -line {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
  regexp -line {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature
  set worst 0
  dict for {key value} $delays($corner) {
    if {[lindex $key 0] in {rising_edge falling_edge}} {
      set worst [expr {max($worst, $value)}]
    }
  }
  set insertion {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {[dict exists $delays($corner) [list $type clk_core]]} {
      lappend insertion [format %.1f [dict get $delays($corner) [list $type clk_core]]]
    }
  }
  lappend lines [format "Liberty %s: %s V, %s C, %d pins, %s" $corner $voltage $temperature [llength $liberty_pins] \
    [join [lmap {role count} $roles {string cat "$count $role"}] ", "]]
  lappend lines [format "  clk_core insertion %s ps, worst clock-to-output %.1f ps at the smallest load" [join $insertion { to }] $worst]
  if {[lsort $liberty_pins] ne [lsort $lef_pins]} {
    lappend failures "the pins of qmv_$corner.lib and the signal pins of qmv.lef differ"
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      lappend failures "qmv_$corner.lib has no $role arc"
    }
  }
}

# Every clock-to-output and clock tree arc of the fast view must be faster than
# the same arc of the slow view.
if {[info exists delays(slow)] && [info exists delays(fast)]} {
  if {$arcs(slow) ne $arcs(fast)} {
    lappend failures "the slow and fast views have different arcs"
  }
  set slower 0
  dict for {key value} $delays(fast) {
    if {![dict exists $delays(slow) $key] || $value >= [dict get $delays(slow) $key]} {
      incr slower
    }
  }
  lappend lines "fast against slow: $slower of [dict size $delays(fast)] clock arcs not faster"
  if {$slower} {
    lappend failures "$slower clock arcs of the fast view are no faster than in the slow view"
  }
}

# NETLIST, PARASITICS AND CONSTRAINTS TOGETHER
# The netlist is linked with the kit's views, each corner's SPEF must annotate
# every driver that has a load, and every name in each mode's SDC must be found.
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach corner $corners {
  set pvt [dict get {slow SS typical TT fast FF} $corner]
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
read_verilog $folder/qmv.v
link_design qmv
foreach mode $modes {
  utl::teeStringBegin
  read_sdc $folder/qmv_$mode.sdc
  set warnings [regexp -all -line {^\[?WARNING} [utl::teeStringEnd]]
  lappend lines "SDC $mode on qmv.v: $warnings warnings"
  if {$warnings} {
    lappend failures "qmv_$mode.sdc has $warnings warnings on qmv.v"
  }
}
foreach corner $corners {
  read_spef -corner $corner $folder/qmv_$corner.spef
}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
# Spare cells' outputs, and those of gates that a metal fix left, have no net at all.
set unloaded {}
set open_outputs {}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {[llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    lappend unloaded $name
  } elseif {[llength $pin] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    lappend open_outputs $name
  } else {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  lappend failures "no parasitic annotation report"
}
lappend lines "SPEF on qmv.v: [llength $missing] drivers unannotated, [llength $unloaded] unloaded ports without a wire ([join $unloaded { }]), [llength $open_outputs] open cell outputs"
if {[llength $missing]} {
  lappend failures "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
}

# SPEF
foreach corner $corners {
  set handle [open $folder/qmv_$corner.spef]
  set nets 0
  set design ""
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    } elseif {$design eq ""} {
      regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
    }
  }
  close $handle
  lappend lines "SPEF $corner: design $design, $nets nets"
  if {$design ne "qmv" || !$nets} {
    lappend failures "qmv_$corner.spef has no nets of design qmv"
  }
}

# CONSTRAINTS
foreach mode $modes {
  set handle [open $folder/qmv_$mode.sdc]
  set sdc [read $handle]
  close $handle
  set clocks [regexp -all -line {^create_clock } $sdc]
  set inputs [regexp -all -line {^set_input_delay } $sdc]
  set outputs [regexp -all -line {^set_output_delay } $sdc]
  set referenced [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin } $sdc]
  lappend lines "SDC $mode: $clocks clocks, $inputs input and $outputs output delays, $referenced of them against a register clock pin"
  if {$clocks != 2 || !$inputs || !$outputs} {
    lappend failures "qmv_$mode.sdc lacks its clocks or port delays"
  }
  if {[regexp -line {^\s*source } $sdc]} {
    lappend failures "qmv_$mode.sdc sources another file"
  }
}

finish
