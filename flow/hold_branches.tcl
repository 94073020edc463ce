# HOLD CELLS ONTO THEIR SHORT BRANCH
# Hold repair pads a net at its driver. Where the padded net feeds one inverter or buffer whose
# output splits into a short branch (a bank pin that needs 50 ps of hold) and a long one (the
# distance compares that decide the stall), the delay lands on the long path too. Such a chain
# is moved behind the inverter, onto the loads that need its delay for hold and whose setup
# slack can take it.

proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc move_hold_chains {long_limit hold_margin} {
  set block [ord::get_db_block]
  set rewired {}
  foreach head [$block getInsts] {
    if {![is_hold_cell $head]} continue
    set input_net [[$head findITerm A] getNet]
    set driver [net_driver $input_net]
    if {$driver ne "" && [is_hold_cell [$driver getInst]]} continue

    # CHAIN
    set tail $head
    while {1} {
      set loads [net_loads [[$tail findITerm Y] getNet]]
      if {[llength $loads] != 1 || ![is_hold_cell [[lindex $loads 0] getInst]]} break
      set tail [[lindex $loads 0] getInst]
    }
    set chain_net [[$tail findITerm Y] getNet]
    set loads [net_loads $chain_net]
    if {[llength $loads] != 1} continue
    set gate [[lindex $loads 0] getInst]
    if {![regexp {^(INV|BUF)} [[$gate getMaster] getName]]} continue
    if {[get_property [get_pins [$head getName]/Y] slack_max] >= $long_limit} continue

    # BRANCHES
    # A load is short when its setup slack can take the chain, and needs the chain when its hold
    # slack would fall under the margin without the chain's delay.
    set chain_delay [expr {[get_property [get_pins [$tail getName]/Y] arrival_min_rise] \
      - [get_property [get_pins [$head getName]/A] arrival_min_rise]}]
    set gate_net [[$gate findITerm Y] getNet]
    set short {}
    set long {}
    foreach load [net_loads $gate_net] {
      set pin [get_pins [pin_name $load]]
      if {[get_property $pin slack_max] < $long_limit} {
        lappend long $load
      } elseif {[get_property $pin slack_min] - $chain_delay < $hold_margin} {
        lappend short $load
      }
    }
    if {[llength $short] == 0 || [llength $long] == 0} continue

    # REWIRING
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $input_net
    [$head findITerm A] disconnect
    [$head findITerm A] connect $gate_net
    foreach load $short {
      $load disconnect
      $load connect $chain_net
    }

    # The chain goes next to the first of its new loads, so that its small cells do not drive the
    # wire from the gate. The placer legalizes them afterwards.
    lassign [[lindex $short 0] getAvgXY] found x y
    if {$found} {
      set cell $head
      while {1} {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        if {$cell eq $tail} break
        set cell [[lindex [net_loads [[$cell findITerm Y] getNet]] 0] getInst]
      }
    }
    foreach net [list $input_net $chain_net $gate_net] {
      dict set rewired [$net getName] $net
    }
    puts "hold: chain from [$head getName] moved behind [$gate getName] onto [join [lmap load $short {pin_name $load}] {, }]"
  }
  return $rewired
}
