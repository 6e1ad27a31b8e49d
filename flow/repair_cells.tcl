# CELLS THAT REPAIRS MAY USE
# Sourced by the tree, route and timing-ECO stages. Repairs never add the kit's
# narrow xp cells, scan flops, clock gates or the unscannable DFFHQx4. REPAIR_VTS
# names the threshold flavours that they may add or resize to: the base's stages take
# all three, so that release 1.2 rebuilds exactly, and the 1.2 GHz grade takes LVT and
# SLVT only, since an RVT hold buffer costs 2.0 times its fast-corner delay at SS
# against 1.85 for LVT (BUFx2, 15 ps slew, 1 fF), so a hold fix on a path with little
# setup costs it less.
proc set_repair_dont_use {} {
  set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set vts [expr {[info exists ::env(REPAIR_VTS)] ? $::env(REPAIR_VTS) : "RVT LVT SLVT"}]
  foreach {vt suffix} {RVT R LVT L SLVT SL} {
    if {$vt ni $vts} {
      lappend dont_use *_ASAP7_75t_$suffix
    }
  }
  set_dont_use $dont_use
  puts "repair cells: flavours $vts"
}

# PATHS INTO PIPE 1'S CREDIT
# The second revision adds a step after pipe 1's commit unit, on the credit that its RQ
# entry and lengths feed as well as the commit loop: a same-tag pair's L3 carry into the
# credit's top byte (eco/merge_rtl.patch, PAIR CARRY). On the base of record-13 the worst
# path through that step started at the RQ entry (rq_entry[70]) and kept 76 ps before
# the step, where the loop keeps its reserve. So the repairs hold the paths from the RQ
# registers into pipe 1's 24 credit bits (cm_entry and cm_forward 64 to 87) to the
# same reserve as the loop. Returns the two register lists, for unset_path_exceptions.
proc bound_credit_paths {period reserve} {
  set stage {}
  set credit {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match {u_engine.rq_*} $name]} {
      lappend stage $register
    } elseif {[regexp {^u_engine\.cm_(entry|forward)\[(\d+)\]} $name -> kind bit] && $bit >= 64 && $bit <= 87} {
      lappend credit $register
    }
  }
  if {![llength $stage] || [llength $credit] != 48} {
    error "repair cells: [llength $stage] RQ registers and [llength $credit] of pipe 1's 48 credit registers found"
  }
  set_max_delay [expr {$period - $reserve}] -from $stage -to $credit
  puts "repair cells: paths from [llength $stage] RQ registers into [llength $credit] credit registers bound to [expr {$period - $reserve}] ps"
  return [list $stage $credit]
}
