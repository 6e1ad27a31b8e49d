set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN_FILE)
set revision $::env(REVISION)

# LIBRARIES
# The slow corner alone, with the Vt groups that sta.tcl reads.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $design
link_design qmv
read_sdc constraints/func.sdc

# REGISTER GROUPS
# Flattening keeps the RTL register names, so each group is found by the
# start of its name.
proc registers_named {prefixes} {
  set found {}
  foreach register [all_registers -cells] {
    set name [string map {\\ ""} [get_full_name $register]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $register
        break
      }
    }
  }
  if {![llength $found]} {
    error "no register starts with $prefixes"
  }
  return $found
}

# Packed arrays are flattened, so a field of one requester is a range of bits.
proc bits {name low high} {
  set prefixes {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend prefixes "$name\[$bit\]"
  }
  return $prefixes
}

set commit_prefixes [lmap pattern $::env(COMMIT_REGISTERS) { string trimright $pattern * }]
set commit [registers_named $commit_prefixes]
set pipe0_credit [registers_named [bits u_engine.cm_entry 0 23]]
set pipe1_credit [registers_named [bits u_engine.cm_entry 64 87]]
set commit_flags [registers_named [bits u_engine.cm_commit 0 2]]
set selects [registers_named {u_engine.rq_forward_take u_engine.rq_forward_keep}]
set all [all_registers -clock_pins]

# Pipe 1's L3 copies are bits 16 to 31 of both registers. The merge adds
# the same-tag flag and the pair's carry beside them.
set pipe1_length [registers_named [concat [bits u_engine.rq_len3 16 31] [bits u_engine.rq_forward_len3 16 31]]]
set pair_flags {}
if {$revision eq "merge"} {
  set pair_flags [registers_named {u_engine.rq_same_tags u_engine.rq_pair_carry}]
}
set pipe1_commit [registers_named {u_engine.cm_commit[1]}]

# WORST PATHS
# The delay of a path is its arrival at the data pin, from an ideal clock
# edge at 0. Pipe 0's credit is untouched by the merge, so its change shows
# how far the mapping alone moves a path. The merge select starts at the
# same-tag flag, so that path exists in the merge revision alone.
set handle [open $::env(LOOP_REPORT) w]
puts $handle "$revision: $design, [llength $commit] commit registers"
foreach {name from to} [list \
  loop $commit $commit \
  loop_to_pipe0_credit $commit $pipe0_credit \
  loop_to_pipe1_credit $commit $pipe1_credit \
  loop_to_commit_flags $commit $commit_flags \
  loop_to_pipe1_commit $commit $pipe1_commit \
  loop_to_forward_selects $commit $selects \
  into_commit_registers $all $commit \
  into_pipe1_length $all [concat $pipe1_length $pair_flags] \
  merge_select $pair_flags [concat $commit_flags $selects]] {
  if {$from eq ""} {
    puts $handle [format "delay %-24s %7s" $name -]
    continue
  }
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
  if {$path eq ""} {
    error "no path for $name"
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts $handle [format "delay %-24s %7.1f  slack %7.1f  %s to %s" $name $arrival [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle

# PATH STAGES
report_checks -from $commit -to $commit -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(LOOP_REPORT)
report_checks -from $commit -to $commit_flags -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(LOOP_REPORT)
report_checks -from $commit -to $pipe1_commit -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(LOOP_REPORT)
report_checks -to [concat $pipe1_length $pair_flags] -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(LOOP_REPORT)
if {$revision eq "merge"} {
  report_checks -from $pair_flags -to [concat $commit_flags $selects] -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(LOOP_REPORT)
}
