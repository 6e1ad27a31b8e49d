set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]
# SDC_DIR holds the constraints by mode: constraints for the base, a grade's own folder for a grade.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc [expr {[info exists ::env(ECO_SDC_FILE)] ? $::env(ECO_SDC_FILE) : "$sdc_dir/func.sdc"}]
set input $::env(ECO_CHECK_INPUT)
set report $::env(ECO_CHECK_REPORT)
set_thread_count $::env(THREADS)
file delete -force $report

# READ
# The ECO's result is extracted as in the timing ECO, so that a miss stops the flow
# here and not in sign-off.
suppress_message STA 1212
read_db $input
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $report].spef
write_spef $spef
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
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $sdc

# SLACK AND ELECTRICAL LIMITS
# Hold stops the flow below 6 ps, the hold that sign-off keeps at every corner for the
# chip's flat timing; setup stops it below 0.
set hold_floor [expr {[info exists ::env(ECO_CHECK_HOLD_PS)] ? $::env(ECO_CHECK_HOLD_PS) : 6}]
set lines {}
set misses {}
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -scene $corner]
  set hold [sta::worst_slack -min -scene $corner]
  lappend lines [format "%-4s setup %7.1f ps, hold %7.1f ps" $corner $setup $hold]
  if {$setup < 0} {
    lappend misses "setup at $corner"
  }
  if {$hold < $hold_floor} {
    lappend misses [format "hold at %s (%.1f ps, under %s ps)" $corner $hold $hold_floor]
  }
}
foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_check_types $option -violators -scenes $corner -digits 4
    set text [utl::teeStringEnd]
    set count [regexp -all -line {\(VIOLATED\)$} $text]
    lappend lines [format "%-4s %s: %d pins over the limit" $corner $check $count]
    if {$count} {
      lappend misses "$check at $corner ($count pins)"
      puts $text
    }
  }
}
if {![llength $misses]} {
  lappend lines "eco check: PASS"
} else {
  lappend lines "eco check: FAIL, [join $misses {, }]"
}

set handle [open $report w]
puts $handle "eco check of $input, mode func, extracted"
foreach line $lines {
  puts $handle $line
}
close $handle
puts [exec cat $report]
if {[llength $misses]} {
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1
  error "eco check: the ECO left [join $misses {, }]"
}
