set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set design $::env(DESIGN_FILE)
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# RVT is always read, because the port drivers are RVT buffers. STA-1212
# repeats for every timing group that the kit puts on an output pin.
suppress_message STA 1212

# The kit's ICG gives its falling CLK to GCLK arc a when condition. With SE
# held high in shift, OpenSTA then disables the default arc as well, passes no
# rising edge through the open gate and leaves every gated register untimed.
# The sequential libraries are read from copies without that condition.
proc mended {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    error "no ICG arc condition found in $path"
  }
  file mkdir $::build/liberty
  set copy $::build/liberty/[file tail $path]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $pvt]
    }
    read_liberty -corner $corner [mended $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib]
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $design
  link_design qmv
}

# PARASITICS FROM FILES
# PARASITICS=spef reads SPEF_SLOW for the slow corner and SPEF_FAST for the fast one,
# ahead of the SDC, so that the port budgets count from the register nearest the mean
# arrival with extracted wires, as in sign-off.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "spef"} {
  foreach {corner variable} {slow SPEF_SLOW fast SPEF_FAST} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      error "sta: PARASITICS=spef needs $variable, an existing SPEF file"
    }
    read_spef -corner $corner $::env($variable)
  }
  # Extracted wires come from a routed database, whose tree is built: the SDC then
  # propagates the clocks.
  set ::clock_tree_built 1
}

# A database after the tree stage is timed with propagated clocks.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
  set ::clock_tree_built 1
}

# ESTIMATED WIRES
# Estimated ahead of the SDC, as extracted ones are, so that the port budgets count from
# the register nearest the mean arrival with the wires (the register chosen without them
# arrived 27.5 ps later at SS on the global routes of grade-trial-1).
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) in {placement global_routing}} {
  source $platform/setRC.tcl
  estimate_parasitics -$::env(PARASITICS)
}

# CONSTRAINTS
# Every warning while the SDC is read is taken as a name that matched nothing.
set sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$mode.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc $::env(SDC_FILE)
}
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[?WARNING.*$} $sdc_log]


# SETUP CHECK
# check_setup also lists the first stage of each reset synchroniser, which
# only a set_max_delay from an unclocked pin bounds. A pin counts as
# unconstrained here only if no path of any kind reaches it, as in sign-off.
set findings {}
foreach {kind flags} {
  "input without delay" {1 0 0 0 0 0 0}
  "output without delay" {0 1 0 0 0 0 0}
  "register without clock" {0 0 0 1 0 0 0}
  "unconstrained endpoint" {0 0 0 0 1 0 0}
  "loop" {0 0 0 0 0 1 0}
  "generated clock" {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $kind eq "unconstrained endpoint"} {
        if {[llength [find_timing_paths -to $pin -path_delay max]]} {
          continue
        }
      }
      if {$pin ne "NULL" && $kind eq "input without delay"} {
        set ends [find_timing_paths -from $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $ends] && [lsearch -exact [lmap end $ends { $end is_path_delay }] 0] < 0} {
          continue
        }
      }
      lappend findings "$kind: $name"
    }
  }
}
foreach finding $findings {
  puts "ERROR: $finding"
}
set unconstrained [llength $findings]

# SLACK
set rows {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set setup_tns [sta::total_negative_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  set hold_tns [sta::total_negative_slack -min -scene $corner]
  lappend rows [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner $setup $setup_tns $hold $hold_tns]
}

set report $build/${stage}_${mode}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# COMMIT LOOP
# The commit registers are found by name, since flattening keeps the RTL
# register names.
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

# Each search frees the paths of the one before, so a path is read at once.
proc describe {paths} {
  if {![llength $paths]} {
    return "no path"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps slack from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set loop_line "commit loop: no register matches $::env(COMMIT_REGISTERS)"
set into_line ""
if {[llength $commit_registers]} {
  set loop_line "commit loop, [llength $commit_registers] registers: "
  append loop_line [describe [find_timing_paths -from $commit_registers -to $commit_registers -path_delay max -scenes slow]]
  set into_line "register paths into the commit registers: "
  append into_line [describe [find_timing_paths -from [all_registers -clock_pins] -to $commit_registers -path_delay max -scenes slow]]
  report_checks -from $commit_registers -to $commit_registers -path_delay max -scenes slow \
    -fields {slew cap fanout} -digits 1 >> $report
}

# SUMMARY
set handle [open $build/${stage}_${mode}_timing.txt w]
puts $handle "$stage, mode $mode, [llength [get_cells *]] instances"
puts $handle [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $rows {
  puts $handle $row
}
puts $handle $loop_line
if {$into_line ne ""} {
  puts $handle $into_line
}
puts $handle "unconstrained endpoints, ports without delay, unclocked registers, loops: $unconstrained"
puts $handle "SDC warnings (names that match nothing): $unmatched"
close $handle

# HOLD TABLE
# HOLD_TABLE names a file for every endpoint with less than HOLD_TABLE_PS of hold slack
# at the fast corner, one line each: kind, hold slack, the capture clock's arrival less
# the launch clock's on that path (its skew, without the uncertainty), the endpoint's
# worst setup slack, start and end. flow/hold_table.py groups the lines.
if {[info exists ::env(HOLD_TABLE)]} {
  set limit [expr {[info exists ::env(HOLD_TABLE_PS)] ? $::env(HOLD_TABLE_PS) : 10}]
  set handle [open $::env(HOLD_TABLE).tmp w]
  puts $handle "# mode\tkind\thold_ff_ps\tskew_ps\tsetup_ps\tstartpoint\tendpoint"
  # The paths are read first, since a later search (the setup slack) frees them.
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    lappend found [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] [expr {[$path target_clk_delay] * 1e12}]]
  }
  foreach item $found {
    lassign $item from_name to_name slack capture
    set from_port [expr {[get_ports -quiet $from_name] ne ""}]
    # The launch clock's arrival at the start register's clock pin at the fast corner, the
    # earliest of its edges; a port launches at the clock's edge itself.
    set launch 0
    if {!$from_port} {
      set clock_pin [lindex [get_pins -quiet -of_objects [[get_pins $from_name] instance] -filter "is_clock==1"] 0]
      if {$clock_pin ne ""} {
        set launch [get_property $clock_pin arrival_min_rise]
      }
    }
    set skew [expr {$capture - $launch}]
    set to_port [expr {[get_ports -quiet $to_name] ne ""}]
    set on_macro 0
    foreach name [list $from_name $to_name] port [list $from_port $to_port] {
      if {!$port && [[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] isBlock]} {
        set on_macro 1
      }
    }
    set to_master [expr {$to_port ? "" : [[[[sta::sta_to_db_pin [get_pins $to_name]] getInst] getMaster] getName]}]
    if {$from_port} {
      set kind "port input"
    } elseif {$to_port} {
      set kind "port output"
    } elseif {$on_macro} {
      set kind "SRAM pin"
    } elseif {[regexp {/SI$} $to_name]} {
      set kind "scan hop"
    } elseif {[string match ICG* $to_master]} {
      set kind "clock gate enable"
    } else {
      set kind "register path"
    }
    set setup [get_property [expr {$to_port ? [get_ports $to_name] : [get_pins $to_name]}] slack_max]
    puts $handle [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s" $mode $kind $slack $skew $setup $from_name $to_name]
  }
  close $handle
  file rename -force $::env(HOLD_TABLE).tmp $::env(HOLD_TABLE)
}

# PATH GROUPS
# PATH_GROUPS names a file for the worst setup path at the slow corner and the worst
# hold path at the fast one of each interface of the plan's budgets: the commit loop,
# the ports by side, the SRAM read paths (from a macro) and write, address and enable
# paths (into one), and every path. Each setup line gives the capture clock's arrival
# on the path, and the capture register's clock arrival less the mean of clk_core's
# registers at SS and at FF, each midway between early and late as the sign-off helper
# measures them; each group's worst setup path is written out in full beside the file (.rpt).
if {[info exists ::env(PATH_GROUPS)]} {
  lassign [::clock_arrival::measure clk_core] clock_name clock_pins clock_means
  set offsets {}
  dict for {pin corners} $clock_pins {
    dict set offsets [get_full_name $pin] [format "%.1f/%.1f" \
      [expr {([dict get $corners slow] - [dict get $clock_means slow]) * 1e12}] \
      [expr {([dict get $corners fast] - [dict get $clock_means fast]) * 1e12}]]
  }
  proc capture_offset {offsets endpoint} {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      return "port"
    }
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock==1"] {
      if {[dict exists $offsets [get_full_name $clock_pin]]} {
        return [dict get $offsets [get_full_name $clock_pin]]
      }
    }
    return "-"
  }
  set srams [get_cells -quiet -filter "ref_name =~ fake*"]
  if {![llength $srams]} {
    error "path groups: no SRAM macro found"
  }
  set groups [list \
    "commit loop" [list -from $commit_registers -to $commit_registers] \
    "west inputs" [list -from [get_ports {rx0_valid rx0_desc rx1_valid rx1_desc vd0_ready vd1_ready}]] \
    "west outputs" [list -to [get_ports {rx0_ready rx1_ready vd0_valid vd0_data vd1_valid vd1_data}]] \
    "east inputs" [list -from [get_ports {tx_req_valid tx_req_path tx_req_len tx_req_chal_valid tx_req_chal}]] \
    "east outputs" [list -to [get_ports {tx_req_ready tx_gnt_valid tx_gnt tx_gnt_retry tx_gnt_credit}]] \
    "RTT outputs" [list -to [get_ports {rtt_valid rtt_path}]] \
    "SRAM read" [list -from $srams] \
    "SRAM write" [list -to $srams] \
    "every path" {}]
  set handle [open $::env(PATH_GROUPS).tmp w]
  puts $handle "# $stage, mode $mode: worst setup at the slow corner and worst hold at the fast one, by group"
  puts $handle [format "# clk_core mean arrival %.1f ps at SS, %.1f ps at FF" [expr {[dict get $clock_means slow] * 1e12}] \
    [expr {[dict get $clock_means fast] * 1e12}]]
  puts $handle "# group\tsetup_ps\tcapture_clock_ps\tcapture_offset_ss/ff_ps\tsetup_from\tsetup_to\thold_ps\tcapture_offset_ss/ff_ps\thold_from\thold_to"
  set report [open $::env(PATH_GROUPS).rpt.tmp w]
  close $report
  foreach {name flags} $groups {
    set line [list $name]
    set paths [find_timing_paths {*}$flags -path_delay max -scenes slow -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set endpoint [get_full_name [get_property $path endpoint]]
      lappend line [format %.1f [get_property $path slack]] [format %.1f [expr {[$path target_clk_delay] * 1e12}]] \
        [capture_offset $offsets $endpoint] [get_full_name [get_property $path startpoint]] $endpoint
      report_checks {*}$flags -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $::env(PATH_GROUPS).rpt.tmp
    } else {
      lappend line "no path" "" "" "" ""
    }
    set paths [find_timing_paths {*}$flags -path_delay min -scenes fast -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set endpoint [get_full_name [get_property $path endpoint]]
      lappend line [format %.1f [get_property $path slack]] [capture_offset $offsets $endpoint] \
        [get_full_name [get_property $path startpoint]] $endpoint
    } else {
      lappend line "no path" "" "" ""
    }
    puts $handle [join $line "\t"]
  }
  close $handle
  file rename -force $::env(PATH_GROUPS).rpt.tmp $::env(PATH_GROUPS).rpt
  file rename -force $::env(PATH_GROUPS).tmp $::env(PATH_GROUPS)
}

if {$unconstrained || $unmatched || ![llength $commit_registers]} {
  puts "ERROR: $stage $mode has $unconstrained unconstrained items, $unmatched SDC warnings and [llength $commit_registers] commit registers"
  exit 1
}
