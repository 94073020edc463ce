source flow/settings.tcl
set results $::env(ECO_DIR)
set design_input $::env(ECO_BASE)
set patch $::env(ECO_PATCH)
set ::clock_tree_built 1
source flow/setup_corners.tcl
source flow/overflow.tcl
set block [ord::get_db_block]
file mkdir $results

# CLOCK NETWORK
# Nets of the clock type or on a clock pin, and every net reached from a clock port through
# combinational cells or the clock output of a clock gate.
set clock_nets {}
set queue {}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} {
      set clock 1
    }
  }
  if {$clock} {
    lappend queue $net
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[$master isSequential] && [[$output getMTerm] getName] ne "GCLK"} continue
      lappend queue [$output getNet]
    }
  }
}

# SCAN PORTS, ENABLE AND LINKS
# A patch may add a load to a net that also feeds a scan input, because most links start at a
# functional register's output and a spare flop's only output is its link. The scan ports and
# the enable tree are held whole, and of each link only its pins (the driver, the buffers and
# inverters on the way and the SI or port at its end), so the chain order cannot change.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The input and output of a buffer or inverter, or "" for any other cell.
proc buffer_pins {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return "" }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { return "" }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Port nets and the enable tree
set scan_nets {}
set forward {}
set link_ends {}
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    dict set scan_nets [[$bterm getNet] getName] 1
    lappend link_ends "port [$bterm getName]" [$bterm getNet]
  }
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend forward $net
      break
    }
  }
}
while {[llength $forward] > 0} {
  set forward [lassign $forward net]
  if {[dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [buffer_pins [$iterm getInst]]
    if {$buffer ne "" && [[lindex $buffer 1] getNet] ne "NULL"} {
      lappend forward [[lindex $buffer 1] getNet]
    }
  }
}

# Links, from each SI and scan output back to the flop or port that launches them
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend link_ends [pin_name $iterm] [$iterm getNet]
  }
}
set link_pins {}
set link_nets {}
foreach {end net} $link_ends {
  while {$net ne "NULL" && ![dict exists $link_nets [$net getName]]} {
    dict set link_nets [$net getName] 1
    set driver [driver_pin $net]
    if {$driver eq ""} break
    dict set link_pins [pin_name $driver] $end
    set buffer [buffer_pins [$driver getInst]]
    if {$buffer eq ""} break
    dict set link_pins [pin_name [lindex $buffer 0]] $end
    set net [[lindex $buffer 0] getNet]
  }
}

puts "eco: [dict size $clock_nets] clock nets, [dict size $scan_nets] scan port and enable nets, [dict size $link_pins] scan link pins on [dict size $link_nets] nets"

# CLASSES
proc net_class {net} {
  global clock_nets scan_nets
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return supply }
  if {[dict exists $clock_nets [$net getName]]} { return clock }
  if {[dict exists $scan_nets [$net getName]]} { return scan }
  return signal
}

proc pin_class {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} { return supply }
  if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} { return clock }
  if {[$mterm getName] in {SI SE}} { return scan }
  return signal
}

proc on_spare {iterm} {
  return [string match spare_* [[$iterm getInst] getName]]
}

# PATCH
# Names are spelled as in the DEF. Each line is checked against the connections that the lines
# above it leave, and nothing in the database changes until every line has passed.
proc refuse {text} {
  error "eco: refused: $text"
}

proc patch_pin {number name} {
  global block
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    refuse "line $number: $name is not INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    refuse "line $number: unknown instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse "line $number: unknown pin $pin on $inst_name ([[$inst getMaster] getName])"
  }
  set class [pin_class $iterm]
  if {$class ne "signal"} {
    refuse "line $number: $name is a $class pin"
  }
  return $iterm
}

proc touch_net {number name} {
  global block created
  if {[dict exists $created $name]} return
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    refuse "line $number: unknown net $name"
  }
  set class [net_class $net]
  if {$class ne "signal"} {
    refuse "line $number: $name is a $class net"
  }
}

set created {}
set pin_nets {}
set pins {}
set touched {}
set connected {}
set changes {}
set counts {create_net 2 disconnect 2 connect 3}
set number 0
set stream [open $patch]
foreach line [split [read $stream] \n] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $words] == 0} continue
  lassign $words command first second
  if {![dict exists $counts $command] || [llength $words] != [dict get $counts $command]} {
    refuse "line $number: cannot read '[string trim $line]'"
  }

  if {$command eq "create_net"} {
    if {[$block findNet $first] ne "NULL" || [dict exists $created $first]} {
      refuse "line $number: net $first exists"
    }
    dict set created $first 1
    dict set touched $first 1
    lappend changes [list create_net $first]
    continue
  }

  set iterm [patch_pin $number $first]
  dict set pins $first $iterm
  if {[dict exists $pin_nets $first]} {
    set net_name [dict get $pin_nets $first]
  } elseif {[$iterm getNet] eq "NULL"} {
    set net_name ""
  } else {
    set net_name [[$iterm getNet] getName]
  }
  if {$command eq "disconnect"} {
    if {$net_name eq ""} {
      refuse "line $number: $first is not connected"
    }
    touch_net $number $net_name
    if {[dict exists $link_pins $first]} {
      refuse "line $number: $first carries the scan link to [dict get $link_pins $first]"
    }
    dict set pin_nets $first ""
    dict set touched $net_name 1
    lappend changes [list disconnect $iterm $net_name]
  } else {
    touch_net $number $second
    if {$net_name ne ""} {
      refuse "line $number: $first is on $net_name, disconnect it first"
    }
    if {[dict exists $link_nets $second] && ![$iterm isInputSignal]} {
      refuse "line $number: $first would drive $second, a net of a scan link"
    }
    dict set pin_nets $first $second
    dict set touched $second 1
    lappend connected $first
    lappend changes [list connect $iterm $second]
  }
}
close $stream
if {[llength $changes] == 0} {
  refuse "$patch holds no change"
}

# CONNECTIONS AFTER THE PATCH
proc patched_pins {name} {
  global block pin_nets pins
  set result {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![dict exists $pin_nets [pin_name $iterm]]} {
        lappend result $iterm
      }
    }
  }
  dict for {pin net_name} $pin_nets {
    if {$net_name eq $name} {
      lappend result [dict get $pins $pin]
    }
  }
  return $result
}

dict for {pin net_name} $pin_nets {
  if {$net_name eq "" && [[dict get $pins $pin] isInputSignal]} {
    refuse "input $pin would be left unconnected"
  }
}
set tie_nets {}
foreach name [dict keys $touched] {
  set sources {}
  set loads 0
  foreach iterm [patched_pins $name] {
    if {[$iterm isOutputSignal]} {
      lappend sources [pin_name $iterm]
      if {[[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        dict set tie_nets $name 1
      }
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources "port [$bterm getName]"
      } else {
        incr loads
      }
    }
  }
  if {[llength $sources] > 1} {
    refuse "net $name would be driven by [join $sources { and }]"
  }
  if {$loads > 0 && [llength $sources] == 0} {
    refuse "net $name would have no driver for its [expr {$loads == 1 ? "load" : "$loads loads"}]"
  }
}

# Tie nets serve spare inputs alone.
foreach pin $connected {
  set name [dict get $pin_nets $pin]
  if {[dict exists $tie_nets $name] && ![on_spare [dict get $pins $pin]]} {
    refuse "tie net $name would drive the functional pin $pin"
  }
}
puts "eco: patch $patch accepted, [llength $changes] changes on [dict size $touched] nets"
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"} {
  exit
}

# CONNECTIONS OF THE PATCH
# Spare gates and their tie nets are dont_touch, which bars any change to their connections,
# so the flag is lifted for the change and set again after it.
proc apply_changes {} {
  global block changes
  set held {}
  foreach change $changes {
    lassign $change command target net_name
    if {$command eq "create_net"} {
      odb::dbNet_create $block $target
      continue
    }
    set inst [$target getInst]
    set net [$block findNet $net_name]
    foreach object [list $inst $net] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    if {$command eq "disconnect"} {
      $target disconnect
    } else {
      $target connect $net
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc physical_only {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict set result [$master getName] 1
    }
  }
  return [dict keys $result]
}

# PATCHED DATABASE
# The patch phase writes the connections alone, with no routing, for the logic checks that
# judge the patch before the route phase applies it again and routes it.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "route"}]
if {$phase eq "patch"} {
  apply_changes
  write_db $results/6_patched.odb
  write_def $results/6_patched.def
  write_verilog -remove_cells [physical_only $block] $results/6_patched.v
  puts "eco: patched database written with [llength $changes] changes, not routed"
  exit
} elseif {$phase ne "route"} {
  error "eco: unknown phase $phase"
}

# Results of an earlier route go first, so that a stopped route leaves no ECO layout behind.
file delete {*}[glob -nocomplain $results/6_final.* $results/6_rejected.def $results/metal_eco.rpt]

# PARASITICS BEFORE
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/base.spef
foreach corner $corners {
  read_spef -corner $corner $results/base.spef
}
set slack_before {}
foreach corner $corners {
  dict set slack_before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  puts "eco: before $corner setup wns [worst_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
}

# Slack at the moved loads, worst of both corners
set moved_loads {}
foreach pin $connected {
  if {[on_spare [dict get $pins $pin]]} continue
  set load [get_pins $pin]
  dict set moved_loads $pin [list [get_property $load slack_max] [get_property $load slack_min]]
}

# LAYOUT BEFORE
proc placements {block} {
  set result {}
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $result
}

proc via_key {via box} {
  return [list [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every shape on V7, M8, V8 and M9, special or not, as layer or via and box.
proc mesh_shapes {block} {
  set result {}
  set upper {M8 M9}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getTopLayer] getName] in $upper} {
            lappend result [list [$net getName] {*}[via_key $via $box]]
          }
        } elseif {[[$box getTechLayer] getName] in $upper} {
          lappend result [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[[$via getTopLayer] getName] in $upper} {
          lappend result [list [$net getName] {*}[via_key $via $shape]]
        }
      } elseif {[[$shape getTechLayer] getName] in $upper} {
        lappend result [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $result]
}

# Routed shapes of each signal net, in one string a net.
proc net_wires {block} {
  set result {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set result [$net getName] ""
      continue
    }
    set shapes {}
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [via_key $via $shape]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set result [$net getName] [join [lsort $shapes] ,]
  }
  return $result
}

set placements_before [placements $block]
set mesh_before [mesh_shapes $block]
set wires_before [net_wires $block]

# CLOCK LEAF NET FOR THE NEGATIVE CASE
# ECO_REROUTE_CLOCK_PIN names a register's clock pin. The wire of the leaf net on that pin is
# destroyed with the patch nets, so the router has to route a clock net again and the clock bar
# below must stop the stage.
set clock_victim ""
if {[info exists ::env(ECO_REROUTE_CLOCK_PIN)] && $::env(ECO_REROUTE_CLOCK_PIN) ne ""} {
  set sink $::env(ECO_REROUTE_CLOCK_PIN)
  if {![regexp {^(.+)/([^/]+)$} $sink -> inst_name pin]} {
    error "eco: $sink is not INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco: no pin $sink"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {[pin_class $iterm] ne "clock" || $net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
    error "eco: $sink is not a clock pin on a clock net"
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $clock_nets [[$output getNet] getName]]} {
        error "eco: [$net getName] feeds [pin_name $output], so it is no leaf net of the clock tree"
      }
    }
  }
  if {[$net getWire] eq "NULL"} {
    error "eco: clock net [$net getName] has no wire in the base"
  }
  set clock_victim [$net getName]
}

# ROUTING LAYERS AND BANK PIN EDGES
source flow/route_layers.tcl
source flow/bank_edges.tcl

# CONNECTIONS
clear_overflow_markers
global_route -start_incremental
apply_changes
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router gave a destroyed clock wire back shape for shape, so the middle third of the net's
# longest segment is blocked while it routes again.
set victim_blocks {}
if {$clock_victim ne ""} {
  set wire [[$block findNet $clock_victim] getWire]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set longest {}
  set length 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < 2} continue
    set size [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
    if {$size > $length} {
      set length $size
      set longest [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$length == 0} {
    error "eco: clock net $clock_victim has no wire above M1"
  }
  lassign $longest layer x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set third [expr {($x1 - $x0) / 3}]
    set x0 [expr {$x0 + $third}]
    set x1 [expr {$x1 - $third}]
  } else {
    set third [expr {($y1 - $y0) / 3}]
    set y0 [expr {$y0 + $third}]
    set y1 [expr {$y1 - $third}]
  }
  lappend victim_blocks [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  odb::dbWire_destroy $wire
  puts "eco: wire of clock net $clock_victim on $sink destroyed, [$layer getName] blocked from ($x0 $y0) to ($x1 $y1)"
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $results/congestion.rpt
stop_on_overflow eco

# DETAILED ROUTE
# The clock nets' wires are held fixed while the router works, so that it routes the patch nets
# around them. On the tall slot's base of release 1.7.1 the rehearsal patch otherwise moved one
# clock leaf net's access to a register clock pin by 36 nm, and the clock bar below stopped
# the stage. A clock net whose wire the negative case destroys is left free, since it must be
# routed again. The wires return to the routed type afterwards.
set fixed_clock_nets {}
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {$name ne $clock_victim && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend fixed_clock_nets $net
  }
}
puts "eco: [llength $fixed_clock_nets] clock nets held fixed in the detailed route"

# Routing is the one step that takes eight threads.
set_thread_count 8
detailed_route -output_drc $results/drc.rpt -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
set_thread_count $thread_count
foreach net $fixed_clock_nets {
  $net setWireType ROUTED
}
foreach obstruction [concat $bank_edge_blocks $victim_blocks] {
  odb::dbObstruction_destroy $obstruction
}

proc violations {file} {
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}
set route_violations [violations $results/drc.rpt]
puts "eco: detailed route left $route_violations violations"
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations, see $results/antenna.rpt"
}

# UNCHANGED CELLS AND MESH
set placements_after [placements $block]
if {[dict size $placements_after] != [dict size $placements_before]} {
  error "eco: [dict size $placements_before] instances before and [dict size $placements_after] after"
}
dict for {name place} $placements_before {
  if {![dict exists $placements_after $name] || [dict get $placements_after $name] ne $place} {
    error "eco: instance $name changed from $place to [expr {[dict exists $placements_after $name] ? [dict get $placements_after $name] : {nothing}}]"
  }
}
set mesh_after [mesh_shapes $block]
if {$mesh_after ne $mesh_before} {
  set count {}
  foreach shape $mesh_before { dict incr count $shape -1 }
  foreach shape $mesh_after { dict incr count $shape 1 }
  set differences [dict filter $count script {shape number} {expr {$number != 0}}]
  error "eco: V7 to M9 shapes changed, [dict size $differences] differ, first [lindex [dict keys $differences] 0]"
}
puts "eco: [dict size $placements_after] instances and [llength $mesh_after] shapes on V7 to M9 unchanged"

# REROUTED NETS
foreach name [concat [dict keys $touched] $clock_victim] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco: net $name has no wire after routing"
  }
}
set wires_after [net_wires $block]
set rerouted {patch {} clock {} signal {}}
dict for {name shapes} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $shapes} continue
  if {[dict exists $touched $name]} {
    dict lappend rerouted patch $name
  } elseif {[dict exists $clock_nets $name]} {
    dict lappend rerouted clock $name
  } else {
    dict lappend rerouted signal $name
  }
}
puts "eco: wires changed on [llength [dict get $rerouted patch]] patch nets, [llength [dict get $rerouted clock]] clock nets and [llength [dict get $rerouted signal]] other signal nets"
foreach class {patch clock} {
  foreach name [lsort [dict get $rerouted $class]] {
    puts "eco: rerouted $class net $name"
  }
}

# CLOCK BAR
# The sign-off's frozen table holds the clock tree's cells and sinks and V7 to M9, but not the
# clock wires below V7, so any clock net whose wires changed stops the stage here, ahead of the
# ECO database. The routed layout is kept as 6_rejected.def for a look.
set clock_moved [lsort [dict get $rerouted clock]]
if {[llength $clock_moved] > 0} {
  write_def $results/6_rejected.def
  error "eco: stopped: wires changed on [llength $clock_moved] clock nets (first [join [lrange $clock_moved 0 4] {, }]), no ECO database written, layout kept as $results/6_rejected.def"
}
if {$clock_victim ne ""} {
  error "eco: clock net $clock_victim came back with its old shapes, so the bar had nothing to stop"
}

# ECO DATABASE
# The database and the DEF are written ahead of any extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [physical_only $block] $results/6_final.v
drt::check_drc -output_file $results/check_drc.rpt
set check_violations [violations $results/check_drc.rpt]
puts "eco: routing check of the ECO database $check_violations violations"

# PARASITICS AFTER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
  puts "eco: after $corner setup wns [worst_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
}
set load_slack {}
dict for {pin before} $moved_loads {
  set load [get_pins $pin]
  set slack [list [lindex $before 0] [get_property $load slack_max] [lindex $before 1] [get_property $load slack_min]]
  dict set load_slack $pin $slack
  puts [format "eco: load %s setup slack %.2f to %.2f hold slack %.2f to %.2f" $pin {*}$slack]
}

# REPORT
set report [open $results/metal_eco.rpt w]
puts $report "patch $patch on $design_input"
puts $report "[llength $changes] changes on [dict size $touched] nets: [lsort [dict keys $touched]]"
puts $report "global route without overflow"
puts $report "detailed route violations $route_violations, routing check violations $check_violations, antenna violations $antenna_violations"
puts $report "[dict size $placements_after] instances and [llength $mesh_after] shapes on V7 to M9 unchanged"
puts $report ""
set row "%-6s %13s %13s %13s %13s"
puts $report [format $row corner "setup before" "setup after" "hold before" "hold after"]
foreach corner $corners {
  lassign [dict get $slack_before $corner] setup hold
  puts $report [format $row $corner [format %.2f $setup] [format %.2f [worst_slack -max -corner $corner]] \
    [format %.2f $hold] [format %.2f [worst_slack -min -corner $corner]]]
}
puts $report ""
puts $report "Slack at the moved loads, the worst of both corners"
set row "%-50s %13s %13s %13s %13s"
puts $report [format $row load "setup before" "setup after" "hold before" "hold after"]
dict for {pin slack} $load_slack {
  puts $report [format $row $pin {*}[lmap value $slack {format %.2f $value}]]
}
puts $report ""
foreach class {patch clock signal} label {patch clock "other signal"} {
  puts $report "wires changed on [llength [dict get $rerouted $class]] $label nets"
  foreach name [lsort [dict get $rerouted $class]] {
    puts $report "  $name"
  }
}
close $report
