set platform $::env(FLOW_HOME)/platforms/asap7

# READ
suppress_message STA 1212
read_db $::env(DAMAGE_INPUT)
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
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

# FAST PATH
# The data cells of the worst hold paths at FF take their SLVT twins, which have the
# same footprint, one at a time from each endpoint back, path after path, until the
# worst hold is under the ECO check's 6 ps floor. The copy keeps its wires, and its
# hold stays as close under the floor as one swap allows, so that the floor and not
# the sign of the slack catches it.
set floor 6.0
set before [sta::worst_slack -min]
set swapped 0
set hold $before
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1] {
  if {$hold < $floor} {
    break
  }
  lappend endpoints [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && ![string match SDF* $master] && [$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  foreach name [lreverse $cells] {
    if {$hold < $floor} {
      break
    }
    set inst [[ord::get_db_block] findInst $name]
    regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem
    if {![$inst swapMaster [[ord::get_db] findMaster ${stem}SL]]} {
      error "fast path: $name cannot take ${stem}SL"
    }
    incr swapped
    set hold [sta::worst_slack -min]
  }
}
if {$hold >= $floor} {
  error "fast path: $swapped swaps on the paths to [llength $endpoints] endpoints leave [format %.1f $hold] ps of hold, not under $floor ps"
}
puts [format "fast path: %d cells to %s now SLVT, hold at FF %.1f ps before, %.1f ps after (estimated on the result's wires)" \
  $swapped [join $endpoints {, }] $before $hold]
write_db $::env(DAMAGE_OUTPUT)
