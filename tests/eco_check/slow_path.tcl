set platform $::env(FLOW_HOME)/platforms/asap7

# READ
suppress_message STA 1212
read_db $::env(DAMAGE_INPUT)
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/setRC.tcl
read_spef $::env(DAMAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# SLOW PATHS
# Every LVT and SLVT cell on the 200 worst setup paths of each group takes its RVT
# twin, which has the same footprint, so the copy keeps its wires and only its timing
# gets worse.
set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1]
set swapped {}
foreach path $paths {
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
      dict set swapped [$inst getName] $master
    }
  }
}
if {[dict size $swapped] < 10} {
  error "slow paths: only [dict size $swapped] cells on the worst paths can take an RVT twin"
}
dict for {name master} $swapped {
  regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem
  if {![[[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster ${stem}R]]} {
    error "slow paths: $name cannot take ${stem}R"
  }
}
puts "slow paths: [dict size $swapped] cells on the [llength $paths] worst setup paths now RVT"
write_db $::env(DAMAGE_OUTPUT)
