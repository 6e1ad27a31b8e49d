set platform $::env(FLOW_HOME)/platforms/asap7
set odb $::env(LOOP_ODB)
set spef $::env(LOOP_SPEF)
set reserve [expr {double($::env(COMMIT_RESERVE_PS))}]

# READ
# The routed database with sign-off's slow-corner SPEF, read ahead of the SDC as
# sign-off reads it.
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
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc

# COMMIT LOOP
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
if {![llength $registers]} {
  puts "commit_loop: FAIL, no register matches $::env(COMMIT_REGISTERS)"
  exit 1
}
set path [lindex [find_timing_paths -from $registers -to $registers -path_delay max] 0]
if {$path eq ""} {
  puts "commit_loop: FAIL, no path between the [llength $registers] commit registers"
  exit 1
}
set slack [get_property $path slack]
puts [format "commit_loop: %d registers, %.1f ps slack at SS from %s to %s, reserve %.0f ps" [llength $registers] \
  $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $reserve]
# A miss listed in signoff/pending passes only down to the bound that its row states
# (OWN_BOUNDS, for example "slack_ps=140").
set bound ""
if {[info exists ::env(OWN_BOUNDS)]} {
  foreach item $::env(OWN_BOUNDS) {
    if {![regexp {^slack_ps=(-?[0-9.]+)$} $item -> bound]} {
      puts "commit_loop: FAIL, cannot read the bound '$item'"
      exit 1
    }
  }
}
if {$slack < $reserve} {
  if {$bound ne "" && $slack >= $bound} {
    puts "commit_loop: MISS, the loop keeps [format %.1f $slack] ps of the $reserve ps reserve, within the listed bound of $bound ps"
    exit 0
  }
  puts "commit_loop: MISS, the loop keeps [format %.1f $slack] ps of the $reserve ps reserve"
  exit 1
}
puts "commit_loop: PASS"
