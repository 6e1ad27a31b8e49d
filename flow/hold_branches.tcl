# HOLD DELAY ON THE BRANCH THAT NEEDS IT
# Sourced by the tree, route and timing-ECO stages when HOLD_BRANCH_PORTS names input
# ports (the 1.2 GHz grade's east inputs; the base leaves it empty and rebuilds as
# release 1.2 did).
#
# Each named input reaches a skid's head register through its mux and its spare register
# directly. repair_timing -hold walks a failing endpoint's path from its start and puts a
# buffer at the first driver whose loads fail hold, so the spare register's need, which
# has no mux to help it, went onto the port's own net, ahead of the mux: on the global
# routes of grade-trial-2 the worst east input, tx_req_len[1] to head_data[66], carried
# four shared hold buffers, 99 ps at SS, for about 20 ps of hold at FF that its own path
# did not need. Here the registers loaded straight from the port's buffer get a buffer of
# their own, and the port's net and its buffer's net are kept from hold repair, so each
# branch gets the hold delay that it needs and the head register's setup path keeps the
# rest.

# The nets from each named input port to its loads: the port's net and, when the port
# drives a single buffer (flow/place.tcl buffers every port), that buffer's output net.
proc hold_branch_nets {patterns} {
  set nets {}
  set block [ord::get_db_block]
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set db_net [$bterm getNet]
    lappend nets $db_net
    set loads [$db_net getITerms]
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Registers loaded straight from one of these nets, while the net has other loads too,
# get a buffer of their own (one for each net). Returns the number of buffers. The
# buffer and its net take different names: insert_buffer numbers both alike, and a cell
# and a net of one name stop the Verilog reader (grade-trial-3's sign-off).
proc split_hold_branches {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [hold_branch_nets $patterns] {
    set direct {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend direct $iterm
      } else {
        incr others
      }
    }
    if {![llength $direct] || !$others} {
      continue
    }
    # One pin at a time: a list of names with escaped brackets matches nothing.
    set pins {}
    set x 0
    set y 0
    foreach iterm $direct {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set n [llength $direct]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {double($x) / $n / $dbu}] [expr {double($y) / $n / $dbu}]] \
      -buffer_name hold_branch -net_name hold_branch_net]
    if {$buffer eq "NULL" || $buffer eq ""} {
      error "hold branches: no buffer inserted ahead of [join [lmap iterm $direct { [$iterm getInst] getName }]] on [$net getName]"
    }
    incr count
  }
  return $count
}

# Kept from hold repair while it runs, and released after it.
proc keep_hold_branch_nets {patterns keep} {
  set names [lmap net [hold_branch_nets $patterns] { $net getName }]
  if {![llength $names]} {
    return 0
  }
  if {$keep} {
    set_dont_touch [get_nets $names]
  } else {
    unset_dont_touch [get_nets $names]
  }
  return [llength $names]
}

proc hold_branch_ports {} {
  return [expr {[info exists ::env(HOLD_BRANCH_PORTS)] ? $::env(HOLD_BRANCH_PORTS) : ""}]
}
