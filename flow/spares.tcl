# SPARE CELLS
# Fixed clusters of spare gates for metal-only fixes, placed before global placement so
# that the placer works round them. Every spare and its tie are dont_touch: repair_tie_fanout
# would otherwise give each tied input a tie of its own, and timing repair would size them.
# The interior channels between macro columns hold the commit units, so their clusters are
# closer together (every point within spare_commit_reach of a cluster) and take the low
# threshold. The outer bands get a grid of spare_pitch.

set spare_pitch 20.0
set spare_commit_reach 10.0
set spare_gap 2
set spare_rows 3
set spare_kinds {
  inv_a INVx1 inv_b INVx2 nand2_a NAND2xp5 nand2_b NAND2x1 nor2_a NOR2xp67 nor2_b NOR2x1
  aoi21_a AOI21xp5 aoi21_b AOI21x1 oai21_a OAI21xp5 oai21_b OAI21x1 xor2_a XOR2xp5
  xor2_b XOR2x1 buf BUFx2
}

set spare_db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_site [[lindex [$spare_block getRows] 0] getSite]
set spare_site_width [$spare_site getWidth]
set spare_row_height [$spare_site getHeight]

# BANDS
# The standard-cell bands are the core's x ranges that no macro blockage covers.
set spare_blocked {}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blocked [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set spare_bands {}
set x [$spare_core xMin]
set spare_columns {}
foreach range [lsort -integer -index 0 $spare_blocked] {
  lassign $range low high bottom top
  if {$low > $x} {
    lappend spare_bands [list $x $low [expr {$x > [$spare_core xMin]}]]
    lappend spare_columns [list $low $high $bottom $top]
  } else {
    lassign [lindex $spare_columns end] column_low column_high column_bottom column_top
    lset spare_columns end [list $column_low [expr {max($column_high, $high)}] \
      [expr {min($column_bottom, $bottom)}] [expr {max($column_top, $top)}]]
  }
  set x [expr {max($x, $high)}]
}
if {$x < [$spare_core xMax]} {
  lappend spare_bands [list $x [$spare_core xMax] 0]
}
if {[llength $spare_bands] < 3} {
  error "spares: [llength $spare_bands] standard-cell bands, expected the outer bands and the channels"
}

# MASTERS
proc spare_master {kind flavour} {
  set name ${kind}_ASAP7_75t_$flavour
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Cluster outline in sites, rows of about equal width.
set spare_sites 0
foreach {label kind} $spare_kinds {
  incr spare_sites [expr {[[spare_master $kind R] getWidth] / $spare_site_width + $spare_gap}]
}
incr spare_sites [expr {[[spare_master TIELOx1 R] getWidth] / $spare_site_width + $spare_gap}]
set spare_row_sites [expr {int(ceil(double($spare_sites) / $spare_rows)) + 6}]
set cluster_width [expr {$spare_row_sites * $spare_site_width / double($spare_dbu)}]
set cluster_height [expr {$spare_rows * $spare_row_height / double($spare_dbu)}]

# CLUSTER CENTRES
set spare_centres {}
set core_bottom [expr {[$spare_core yMin] / double($spare_dbu)}]
set core_height [expr {([$spare_core yMax] - [$spare_core yMin]) / double($spare_dbu)}]
foreach band $spare_bands {
  lassign $band low high interior
  set left [expr {$low / double($spare_dbu)}]
  set width [expr {($high - $low) / double($spare_dbu)}]
  if {$interior} {
    set columns [expr {int(ceil($width / (1.6 * $spare_commit_reach)))}]
    set reach_x [expr {$width / $columns / 2.0 - $cluster_width / 2.0}]
    set reach_y [expr {sqrt($spare_commit_reach ** 2 - $reach_x ** 2) - $cluster_height / 2.0}]
    set count_y [expr {int(ceil($core_height / (2.0 * $reach_y)))}]
    set flavour L
  } else {
    set columns [expr {max(1, int(round($width / $spare_pitch)))}]
    set count_y [expr {max(1, int(round($core_height / $spare_pitch)))}]
    set flavour R
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $count_y} {incr row} {
      lappend spare_centres [list [expr {$left + $width * ($column + 0.5) / $columns}] \
        [expr {$core_bottom + $core_height * ($row + 0.5) / $count_y}] $flavour $high]
    }
  }
}

# Rows above and below a macro column hold registers too (commit registers sat 11 um from
# the nearest cluster under the second bank column in trial sp), so each such strip that
# is tall enough gets one LVT cluster in its middle.
foreach column $spare_columns {
  lassign $column low high bottom top
  foreach {strip_bottom strip_top} [list [$spare_core yMin] $bottom $top [$spare_core yMax]] {
    if {($strip_top - $strip_bottom) / double($spare_dbu) >= $cluster_height + 1.0} {
      lappend spare_centres [list [expr {($low + $high) / 2.0 / $spare_dbu}] \
        [expr {($strip_bottom + $strip_top) / 2.0 / $spare_dbu}] L $high]
    }
  }
}

# OCCUPIED SITES
# Taps are the only cells placed so far; each row keeps its list of taken site ranges.
set spare_rows_by_y {}
foreach row [$spare_block getRows] {
  dict set spare_rows_by_y [lindex [$row getOrigin] 1] $row
}
set spare_taken {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_free {y x width} {
  foreach range [expr {[dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {}}] {
    lassign $range low high
    if {$x < $high && $low < $x + $width} {
      return $high
    }
  }
  return -1
}

# PLACEMENT
# Supplies are connected here, since global_connect skips dont_touch cells.
set spare_supplies {}
foreach {type name} {POWER VDD GROUND VSS} {
  set net [$spare_block findNet $name]
  if {$net eq "NULL"} {
    error "spares: no supply net $name"
  }
  dict set spare_supplies $type $net
}
set spare_count 0
set spare_index 0
set spare_row_ys [lsort -integer [dict keys $spare_rows_by_y]]
foreach centre $spare_centres {
  lassign $centre centre_x centre_y flavour band_high
  set cluster [format %02d $spare_index]
  incr spare_index

  set first_y [expr {round(($centre_y - $cluster_height / 2.0) * $spare_dbu)}]
  set row_index [lsearch -sorted -integer -bisect $spare_row_ys $first_y]
  set row_index [expr {max(0, min($row_index, [llength $spare_row_ys] - $spare_rows))}]
  set start_x [expr {round(($centre_x - $cluster_width / 2.0) * $spare_dbu)}]
  set origin_x [lindex [[dict get $spare_rows_by_y [lindex $spare_row_ys $row_index]] getOrigin] 0]
  set start_x [expr {$origin_x + (($start_x - $origin_x) / $spare_site_width) * $spare_site_width}]

  set tie_net [odb::dbNet_create $spare_block spare_${cluster}_tie_lo]
  set cell_rows [list [lrange $spare_kinds 0 9] [concat [lrange $spare_kinds 10 13] tie TIELOx1 [lrange $spare_kinds 14 17]] \
    [lrange $spare_kinds 18 end]]
  for {set offset 0} {$offset < $spare_rows} {incr offset} {
    set y [lindex $spare_row_ys [expr {$row_index + $offset}]]
    set row [dict get $spare_rows_by_y $y]
    set x $start_x
    foreach {label kind} [lindex $cell_rows $offset] {
      set master [spare_master $kind $flavour]
      set width [$master getWidth]
      while {[set blocked [spare_free $y $x $width]] >= 0} {
        set x [expr {$origin_x + int(ceil(double($blocked - $origin_x) / $spare_site_width)) * $spare_site_width}]
      }
      set inst [odb::dbInst_create $spare_block $master spare_${cluster}_$label]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend spare_taken $y [list $x [expr {$x + $width}]]
      set x [expr {$x + $width + $spare_gap * $spare_site_width}]
      incr spare_count

      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect [dict get $spare_supplies [$mterm getSigType]]
          continue
        }
        if {$label eq "tie" || [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    if {$x > $band_high} {
      error "spares: cluster $cluster runs past its band"
    }
  }
  $tie_net setDoNotTouch 1
}
puts "spares: $spare_count cells in [llength $spare_centres] clusters, [llength $spare_bands] bands"
