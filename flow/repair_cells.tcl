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
