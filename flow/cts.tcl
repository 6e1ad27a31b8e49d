set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/qmv"}]
# SDC_DIR holds the constraints by mode: constraints for the base, a grade's own folder for a grade.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc [expr {[info exists ::env(CTS_SDC_FILE)] ? $::env(CTS_SDC_FILE) : "$sdc_dir/func.sdc"}]
set start [clock seconds]

# READ
# Both corners are loaded, so that setup is repaired at SS and hold at SS and FF together.
suppress_message STA 1212
read_db $build/4_scan.odb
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
read_sdc $sdc

source $platform/setRC.tcl
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
source flow/repair_cells.tcl
set_repair_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  return $cells
}
set placed_cells [count_cells]

# SCAN ENABLE
# scan_en reaches every flop and clock gate. Functional mode holds it by case analysis,
# and repair_design passes over a constant net. The case is lifted while the net is
# buffered, because shift mode switches it. The port first takes a buffer of its own
# beside it, as the other data ports did in placement, where buffer_ports passes over
# a port under case analysis.
unset_case_analysis [get_ports scan_en]
set before [count_cells]
set port_box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets scan_en] \
  -load_pins [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] \
  -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                  [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] \
  -buffer_name scan_enable_port_buffer -net_name scan_enable
# The later repairs pass over scan_en's tree, so it keeps 30% of slew in hand here, for
# the global route's wires and the route stage's 10% floor.
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set enable_cells [expr {[count_cells] - $before}]
puts "cts: repair_design added $enable_cells cells with scan_en free"

# CLOCK WIRES
# The tree is routed on M4 to M7 and estimated on M5, the layer the trunk takes. The
# platform's default clock wire (51 ohm/um) is the average of M1 to M3.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The macros leave the tree before it is built and join a register leaf after it. Built
# with them, the tree puts the 14 macros on a separate branch with its own arrivals,
# which would cost hold buffers on every SRAM input.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins taken off the tree"

# CLOCK TREE
# BUFx12 at the root, and the builder sizes the rest from the list by load. Clock
# buffers stay LVT, the flavour the flops were mapped to. Dummy loads are left out,
# because the builder finds no layout for its INVx2 dummy (CTS-0118).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set before [count_cells]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load
repair_clock_nets
set tree_cells [expr {[count_cells] - $before}]
puts "cts: tree built after [expr {[clock seconds] - $start}] s, $tree_cells clock buffers"

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin loads 25 fF, as much as 50 flops, so a macro gets a buffer of its
# own in place of a leaf buffer. The buffer hangs on the net that feeds the leaf buffer
# nearest the macro, so the macro is clocked at the depth of the flops around it.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL"} {
        set drives_flops 1
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$drives_flops && $net ne $root} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins_of {}
foreach {iterm net} $macro_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
  dict set root_of [[$iterm getInst] getName] $net
}
set leaves_of {}
set macro_buffers 0
dict for {macro iterms} $pins_of {
  set root [dict get $root_of $macro]
  set root_name [$root getName]
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_buffers $root]
  }
  lassign [centre [[lindex $iterms 0] getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  foreach buffer [dict get $leaves_of $root_name] {
    lassign [centre [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf of $root_name for $macro"
  }
  set feed ""
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend load_pins [get_pins "$macro/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$feed getName]] -load_pins $load_pins \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  incr macro_buffers
  puts [format "cts: %s clocked from %s, beside leaf buffer %s %.1f um away" $macro [$feed getName] \
    [$nearest getName] [expr {double($best) / $dbu}]]
}

# PORT REGISTERS AT THE MEAN ARRIVAL
# Port budgets count from the mean clock arrival, and registers on port paths must stay
# within 5% of the period of it. Port registers behind a shallow gated branch came out
# early (the transmit skid 69 ps before the mean in full-pass-1), so each leaf net of
# early port registers gets a buffer ahead of them, one per round. The latencies come
# from the SDC's own measure, before the SDC is read again with the tree built, since a
# port delay with a reference pin cannot be set twice.
set ::clock_tree_built 1
estimate_parasitics -placement

# With PORT_REGISTERS_WITH_SCAN=1 the scan ports count too. Functional mode times
# scan_in to each chain's first register and its last register to scan_out against
# clk_core, so sign-off holds those registers to the same 5% of the mean: on
# grade-trial-3 the first register of a chain, left out here, was 47.2 ps after the mean
# at this stage and 41.8 ps at sign-off, over the 41.65 ps of 833 ps. The base keeps
# release 1.2's set (0), so that it rebuilds exactly.
set scan_port_registers [expr {[info exists ::env(PORT_REGISTERS_WITH_SCAN)] && $::env(PORT_REGISTERS_WITH_SCAN)}]
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp [expr {$scan_port_registers ? {^(clk_|rst_)} : {^(clk_|rst_|scan_)}}] [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs [get_ports -filter "direction == output" \
  [expr {$scan_port_registers ? {rx* vd* tx_* rtt_* ring_* scan_*} : {rx* vd* tx_* rtt_* ring_*}}]]
# Each search frees the paths of the one before, so each is read at once.
set port_clock_pins {}
foreach direction {-from -to} ports [list $data_inputs $data_outputs] {
  foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set port_clock_pins "[get_full_name [$pin instance]]/CLK" 1
      }
    }
  }
}
puts "cts: [dict size $port_clock_pins] registers on port paths"

# The first measure sets the clocks propagated, and only the next one sees the tree.
foreach clock {clk_core clk_ring} {
  ::clock_arrival::measure $clock
}

# CLOCK PIN SLEW
# The tree builder can hang a lone register on a branch net. In record-13's grade it put
# u_tx.tx_gnt on a level-3 net of the register tree whose driver stands 65 um away: the
# pin read 74.5 ps of slew at SS here (every other register clock pin 49.7 ps at most)
# and 62.05 ps at TT at sign-off, against the kit's 60 ps. A register clock pin over
# clock_slew_limit at the slow corner gets a buffer of its own beside it, here and again
# once the registers have been moved below.
set clock_slew_limit 55.0
proc buffer_slow_clock_pins {limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend slow $pin $slew
    }
  }
  foreach {pin slew} $slow {
    set net [get_nets -of_objects $pin]
    lassign [centre [[sta::sta_to_db_pin $pin] getBBox]] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_pin_buffer -net_name clock_pin
    puts [format "cts: clock pin %s at %.1f ps of slew on %s takes a buffer of its own" \
      [get_full_name $pin] $slew [get_full_name $net]]
  }
  if {[llength $slow]} {
    estimate_parasitics -placement
  }
  return [expr {[llength $slow] / 2}]
}
set slew_buffers [buffer_slow_clock_pins $clock_slew_limit]
set early_limit 20e-12
set port_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  foreach clock {clk_core clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    dict for {pin corners} $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $port_clock_pins $pin_name] && [dict get $corners slow] < $mean - $early_limit} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin_name
      }
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net pin_names} $early {
    set x 0
    set y 0
    foreach pin_name $pin_names {
      lassign [centre [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getBBox]] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $pin_names]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $pin_names] \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
      -buffer_name port_clock_buffer -net_name port_clock
    incr port_buffers
  }
  puts "cts: round $round delayed [dict size $early] leaf nets of early port registers"
  estimate_parasitics -placement
}
# LATE GATED BRANCHES
# The tree builder balances a gated branch against the free ones coarsely, and with the
# spare clusters it put two delay buffers too many ahead of the second verdict FIFO's
# clock gate, whose output registers then came 50 ps after the mean at sign-off (trial
# sp). A gate whose port registers come more than late_limit after the mean on average
# takes its clock from further up the buffer chain that feeds it, at the point that
# brings them nearest the mean without making them early, and the buffers that no
# longer drive anything go.
set late_limit 25e-12
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# In seconds, as the SDC's measure gives them; the property is in the library's ps.
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin arrival_max_rise] * 1e-12}]
}

# The net up the buffer chain above a clock pin that brings an offset from the target
# (in seconds) nearest zero without going below -early, with the offset it then has, or
# an empty net when no point does better.
proc upstream_net {clock_pin offset early depth_limit} {
  set arrival [pin_arrival $clock_pin]
  set best ""
  set best_offset $offset
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < $depth_limit} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream [clock_driver $net]
    if {$upstream eq "NULL"} {
      break
    }
    set moved [expr {$offset - ($arrival - [pin_arrival $upstream])}]
    if {$moved >= -$early && abs($moved) < abs($best_offset)} {
      set best $net
      set best_offset $moved
    }
  }
  return [list $best $best_offset]
}

# A clock gate's pin takes its clock from the net given, and the buffers that no longer
# drive anything go.
proc move_gate_clock {clock_pin net} {
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  while {![llength [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set driver [clock_driver $old_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set next_net [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}

lassign [::clock_arrival::measure clk_core] name pins means
set mean [dict get $means slow]
set gate_offsets {}
dict for {pin corners} $pins {
  if {![dict exists $port_clock_pins [get_full_name $pin]]} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      dict lappend gate_offsets [[$driver getInst] getName] [expr {[dict get $corners slow] - $mean}]
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set moved_gates 0
dict for {gate offsets} $gate_offsets {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset <= $late_limit} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  lassign [upstream_net $clock_pin $offset $early_limit 8] best best_offset
  if {$best eq ""} {
    continue
  }
  move_gate_clock $clock_pin $best
  incr moved_gates
  puts [format "cts: clock gate %s, %d port registers %.1f ps after the mean, takes its clock from %s (%.1f ps)" \
    $gate [llength $offsets] [expr {$offset * 1e12}] [$best getName] [expr {$best_offset * 1e12}]]
}
if {$moved_gates} {
  estimate_parasitics -placement
}

# A single late port register on the free tree takes its clock the same way, from the
# buffer chain above its leaf (trial sp: the core reset register and the RTT valid 44 ps
# after the mean).
lassign [::clock_arrival::measure clk_core] name pins means
set mean [dict get $means slow]
set moved_registers 0
dict for {pin corners} $pins {
  set offset [expr {[dict get $corners slow] - $mean}]
  if {![dict exists $port_clock_pins [get_full_name $pin]] || $offset <= $late_limit} {
    continue
  }
  set clock_pin [sta::sta_to_db_pin $pin]
  lassign [upstream_net $clock_pin $offset $early_limit 4] best best_offset
  if {$best eq ""} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved_registers
  puts [format "cts: port register %s %.1f ps after the mean takes its clock from %s (%.1f ps)" \
    [get_full_name $pin] [expr {$offset * 1e12}] [$best getName] [expr {$best_offset * 1e12}]]
}
if {$moved_registers} {
  estimate_parasitics -placement
}

# COMMIT REGISTERS WITHIN THE LOOP'S SKEW
# The commit-loop budget (piccolo-QMV plan, Commit-loop budget) allows 30 ps of skew
# among the commit registers. The 174 ungated ones (the forward copies and the commit
# flags) hang on leaves of the register tree, and the 365 enabled ones behind three clock
# gates, whose branches the builder balances coarsely. On record-13's placement, with the
# wires estimated on M5, the ungated ones came at 321.3 to 336.4 ps here and the gated ones
# at 336.7 to 354.1 ps, 32.9 ps in all, and sign-off read 29.3 ps (record-12) and 35.3 ps
# (record-13) on this same tree; in the grade the gated ones come first. A gate moved up
# its chain or behind a buffer of its own moves its registers by 25 ps or more, which
# overshoots, and a larger gate gained 3.7 ps. So the buffers that clock the latest and
# the earliest commit registers are sized, one step at a time: the leaf buffer of the
# latest one takes the next larger size, or else the next one up its chain, and the leaf
# buffer of the earliest one the next smaller size. A step stays only when the measured
# spread falls, and the steps end at commit_target or when none helps.
set commit_target 20e-12
set commit_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc is_commit_register {name} {
  foreach pattern $::env(COMMIT_REGISTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The commit registers' clock pins by slow arrival, earliest first.
proc commit_arrivals {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    if {[is_commit_register [get_full_name [$pin instance]]]} {
      lappend arrivals [list [sta::sta_to_db_pin $pin] [dict get $corners slow]]
    }
  }
  return [lsort -real -index 1 $arrivals]
}
proc arrival_spread {arrivals} {
  return [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
}
# The clock buffers above a register's clock pin, its leaf buffer first, up to a gate.
proc buffer_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}
set arrivals [commit_arrivals]
set spread [arrival_spread $arrivals]
puts [format "cts: %d commit registers over %.1f ps, from %s to %s" [llength $arrivals] [expr {$spread * 1e12}] \
  [[[lindex $arrivals 0 0] getInst] getName] [[[lindex $arrivals end 0] getInst] getName]]
set commit_resized 0
set tried {}
for {set step 0} {$step < 60 && $spread > $commit_target} {incr step} {
  set trials {}
  foreach buffer [buffer_chain [lindex $arrivals end 0]] {
    lappend trials $buffer 1
  }
  set early_chain [buffer_chain [lindex $arrivals 0 0]]
  if {[llength $early_chain]} {
    lappend trials [lindex $early_chain 0] -1
  }
  set kept 0
  foreach {buffer direction} $trials {
    set old_master [[$buffer getMaster] getName]
    set index [lsearch -exact $commit_sizes $old_master]
    set next [lindex $commit_sizes [expr {$index + $direction}]]
    if {$index < 0 || $next eq "" || [dict exists $tried "[$buffer getName] $next"]} {
      continue
    }
    dict set tried "[$buffer getName] $next" 1
    replace_cell [get_cells [$buffer getName]] $next
    estimate_parasitics -placement
    set trial [commit_arrivals]
    if {[arrival_spread $trial] < $spread - 0.2e-12} {
      puts [format "cts: clock buffer %s from %s to %s: commit registers over %.1f ps" [$buffer getName] $old_master $next \
        [expr {[arrival_spread $trial] * 1e12}]]
      set arrivals $trial
      set spread [arrival_spread $trial]
      incr commit_resized
      set kept 1
      break
    }
    replace_cell [get_cells [$buffer getName]] $old_master
  }
  if {!$kept} {
    estimate_parasitics -placement
    break
  }
}
puts [format "cts: %d commit registers over %.1f ps after %d clock buffers were sized" [llength $arrivals] \
  [expr {$spread * 1e12}] $commit_resized]
incr slew_buffers [buffer_slow_clock_pins $clock_slew_limit]

foreach clock {clk_core clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set mean [dict get $means $corner]
    set offsets {}
    set named {}
    dict for {pin corners} $pins {
      if {[dict exists $port_clock_pins [get_full_name $pin]]} {
        lappend offsets [expr {([dict get $corners $corner] - $mean) * 1e12}]
        lappend named [get_full_name $pin] [lindex $offsets end]
      }
    }
    puts [format "cts: %s %s port registers from %.1f to %.1f ps of the mean %.1f ps" $clock $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {$mean * 1e12}]]
    if {$corner eq "slow"} {
      set latest [lrange [lsort -stride 2 -index 1 -real -decreasing $named] 0 5]
      puts "cts: $clock latest port registers [join [lmap {pin offset} $latest {format {%s %.1f} $pin $offset}] {, }]"
    }
  }
}

# CONSTRAINTS AFTER THE TREE
# With the tree built, the SDC propagates the clocks and counts the port budgets from
# the register nearest the mean arrival. With REFERENCE_WITH_PARASITICS=1 the wires are
# estimated first, so that the register is chosen with them, as sign-off chooses it on
# the extracted layout. Chosen before them, the register's late arrival at SS on the
# global routes of grade-trial-1 was 27.5 ps after that of the register chosen with
# them, so inputs read slower and their hold better than sign-off reads them. The base
# keeps the order of release 1.2 (0), so that it rebuilds exactly.
if {[info exists ::env(REFERENCE_WITH_PARASITICS)] && $::env(REFERENCE_WITH_PARASITICS)} {
  estimate_parasitics -placement
  read_sdc $sdc
} else {
  read_sdc $sdc
  estimate_parasitics -placement
}

proc report_clocks {file} {
  # report_clock_skew -clocks fails in this OpenSTA, so every clock is reported at once.
  utl::teeStringBegin
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    foreach clock {clk_core clk_ring} {
      report_clock_latency -clocks $clock -scenes $corner -digits 1
    }
  }
  set text [utl::teeStringEnd]
  set handle [open $file w]
  puts $handle $text
  close $handle
}
report_clocks $build/5_cts_clocks_tree.rpt

# COMMIT LOOP RESERVE
# The second revision's merge logic sits in the commit loop, so the loop is repaired
# to the reserve (COMMIT_RESERVE_PS) here. The bound is the flow's own and sign-off times the loop against
# the clock alone.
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
set commit_reserve $::env(COMMIT_RESERVE_PS)
set_max_delay [expr {$::env(CLOCK_PERIOD_PS) - $commit_reserve}] -from $commit_registers -to $commit_registers
lassign [bound_credit_paths $::env(CLOCK_PERIOD_PS) $commit_reserve] credit_stage credit_registers

# TIMING REPAIR
# With HOLD_BRANCH_PORTS, registers loaded straight from those inputs get a buffer of
# their own first, and the inputs' nets are kept from hold repair (flow/hold_branches.tcl).
source flow/hold_branches.tcl
set branch_ports [hold_branch_ports]
if {$branch_ports ne ""} {
  puts "cts: [split_hold_branches $branch_ports] hold branches split from $branch_ports"
  estimate_parasitics -placement
}
set before [count_cells]
repair_design -slew_margin 20 -cap_margin 10
set design_cells [expr {[count_cells] - $before}]
puts "cts: repair_design added $design_cells cells after [expr {[clock seconds] - $start}] s"

set before [count_cells]
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal
set setup_cells [expr {[count_cells] - $before}]
puts "cts: setup repair added $setup_cells cells after [expr {[clock seconds] - $start}] s"

# The setup margin covers the step from placement parasitics to global routing, which
# cost 24 ps in the first run. A hold margin of 20 ps ran past 40% of the cells in
# buffers (RSZ-0060), so hold keeps 10. Hold repair keeps the setup margin too: a hold
# buffer goes in only where setup keeps it afterwards (without it, record-3's global-route
# hold repair took setup from 11.2 to 4.0 ps).
set before [count_cells]
if {$branch_ports ne ""} {
  keep_hold_branch_nets $branch_ports 1
}
repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 40
if {$branch_ports ne ""} {
  keep_hold_branch_nets $branch_ports 0
}
set hold_cells [expr {[count_cells] - $before}]
puts "cts: hold repair added $hold_cells cells after [expr {[clock seconds] - $start}] s"

unset_path_exceptions -from $commit_registers -to $commit_registers
unset_path_exceptions -from $credit_stage -to $credit_registers

# LEGALISATION
# No optimize_mirroring, as in placement (runs/repeatability.rst).
detailed_placement
check_placement -verbose
global_connect
write_db $build/5_cts.odb

# REPORTS
estimate_parasitics -placement
report_clocks $build/5_cts_clocks.rpt
report_design_area

set rows {}
foreach corner {slow fast} {
  lappend rows [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

set loop_line "commit loop: no register matches $::env(COMMIT_REGISTERS)"
if {[llength $commit_registers]} {
  set path [lindex [find_timing_paths -from $commit_registers -to $commit_registers -path_delay max -scenes slow] 0]
  set loop_line [format "commit loop, %d registers: %.1f ps slack from %s to %s" [llength $commit_registers] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set credit_path [lindex [find_timing_paths -from $credit_stage -to $credit_registers -path_delay max -scenes slow] 0]
set credit_line [format "RQ to pipe 1's credit: %.1f ps slack from %s to %s" [get_property $credit_path slack] \
  [get_full_name [get_property $credit_path startpoint]] [get_full_name [get_property $credit_path endpoint]]]

set handle [open $build/5_cts_report.txt w]
puts $handle "5_cts, mode func, [count_cells] cells (taps not counted)"
puts $handle [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach row $rows {
  puts $handle $row
}
puts $handle $loop_line
puts $handle $credit_line
puts $handle "cells: $placed_cells placed, $enable_cells on scan_en, $tree_cells clock buffers, $macro_buffers SRAM clock buffers, $port_buffers port clock buffers, $commit_resized clock buffers sized for the commit registers, $slew_buffers clock pin buffers, $design_cells from repair_design, $setup_cells from setup repair, $hold_cells from hold repair"
close $handle
puts [exec cat $build/5_cts_report.txt]
puts "cts: done after [expr {[clock seconds] - $start}] s"
