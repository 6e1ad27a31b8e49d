# FILL NOTE
# Each fill cell is noted with the master of every instance, so that the fill can go
# back later where no new or resized cell stands.
proc eco_fill_note {} {
  set fill {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set masters [$inst getName] [$master getName]
    if {[$master isFiller]} {
      lappend fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return [list $fill $masters]
}

# FILL RESTORE
# Fill goes back wherever its place is still free. The routes around it were made with
# its M1 shapes in place, while a decap cell put in a new gap broke M1 and M2 spacing to
# them (515 router violations in a trial on full-pass-1). The placer's own fill step
# does not see cells created after detailed placement, so the gaps are filled here with
# plain filler, which has no M1 shape but the rails.
proc eco_fill_restore {fill masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      dict lappend touched [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set plain 0
  foreach entry $fill {
    lassign $entry name master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x y
    set x_max [expr {$x + [$master getWidth]}]
    set spans {}
    if {[dict exists $touched $y]} {
      foreach span [dict get $touched $y] {
        lassign $span low high
        if {$low < $x_max && $x < $high} {
          lappend spans $span
        }
      }
    }
    if {![llength $spans]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
      continue
    }

    # The sites of this fill cell that no new cell covers take one plain filler each, in
    # the same threshold flavour.
    set filler [$db findMaster FILLERxp5_ASAP7_75t_[lindex [split $master_name _] end]]
    set site [$filler getWidth]
    for {set site_x $x} {$site_x < $x_max} {incr site_x $site} {
      set covered 0
      foreach span $spans {
        lassign $span low high
        if {$low < $site_x + $site && $site_x < $high} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set inst [odb::dbInst_create $block $filler "${name}_$site_x"]
        $inst setOrient $orient
        $inst setLocation $site_x $y
        $inst setPlacementStatus PLACED
        incr plain
      }
    }
  }
  global_connect
  return [list $restored $plain]
}
