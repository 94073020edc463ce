set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# TARGETS
set utilization_target 52.0
set utilization_tolerance 2.0
set aspect_tolerance 0.01
set chain_count 16
set chain_spread 2
set signal_top M7
set power_only {M8 M9}

if {$stage ni {floorplan placed final} || ![file exists $def_file]} {
  result arguments 0 "expected floorplan|placed|final and an existing DEF, got '$stage' and '$def_file'"
  finish
}

# SLOT
# The die and pin targets of the slot come from the checks' own table, never from the flow.
if {[catch {
  source scripts/slot_targets.tcl
  set target [slot_target]
} message]} {
  result slot 0 $message
  finish
}
set target_slot [dict get $target slot]
set aspect_target [dict get $target ratio]

# FLOW SETTINGS
if {[catch {source flow/settings.tcl} message]} {
  result settings 0 "flow/settings.tcl: $message"
  finish
}
result settings_utilization [expr {abs($core_utilization * 100.0 - $utilization_target) < 1e-6}] "core_utilization $core_utilization"
result settings_aspect [expr {abs($die_aspect - $aspect_target) < 1e-6}] "die_aspect $die_aspect"
result settings_layers [expr {$signal_layer_top eq $signal_top && $power_layers eq $power_only}] \
  "signal up to $signal_layer_top, power only on $power_layers"
result settings_chains [expr {$scan_chains == $chain_count}] "scan_chains $scan_chains"

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list $platform/asap7_tech_1x_201209.lef $platform/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/asap7sc7p5t_28_SL_1x_220121a.lef $platform/$bank_master.lef] {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  result read_def 0 $message
  finish
}
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# A spacing from the settings may come out one database unit short after rounding
# to the DEF grid, so it is compared in database units with that much slack.
proc least {microns {slack 1}} {
  global block
  expr {round($microns * [$block getDbUnitsPerMicron]) - $slack}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# DIE
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  [format "%.3f x %.3f um, ratio %.4f" $die_width $die_height $aspect]
set target_width [dict get $target width]
set target_height [dict get $target height]
result die_size [expr {abs([$die dx] - [least $target_width 0]) <= 1 && abs([$die dy] - [least $target_height 0]) <= 1}] \
  [format "%.3f x %.3f um, slot %s %.3f x %.3f um" $die_width $die_height $target_slot $target_width $target_height]

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set used [expr {$used + $area}]
}

# UTILIZATION
if {$stage eq "floorplan"} {
  set utilization [expr {100.0 * $used / $core_area}]
  result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of %.0f um2" $utilization $core_area]
}

# MACROS AND KEEP-OUTS
result bank_count [expr {[llength $macros] == 8}] "[llength $macros] instances of $bank_master"
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlaps {boxes x1 y1 x2 y2} {
  set count 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} { incr count }
  }
  return $count
}
set rows [lmap row [$block getRows] { corners [$row getBBox] }]
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { lappend cells [corners [$inst getBBox]] }
}

# The pin edge is the west edge in N and FS, the east edge when mirrored.
proc pins_east {inst} { expr {[$inst getOrient] in {MY R180}} }
proc neighbour {inst side} {
  global macros
  set box [$inst getBBox]
  set nearest {}
  foreach other $macros {
    set o [$other getBBox]
    if {$other eq $inst || [$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} continue
    if {$side eq "east"} {
      if {[$o xMin] <= [$box xMin]} continue
      set distance [expr {[$o xMin] - [$box xMax]}]
    } else {
      if {[$o xMin] >= [$box xMin]} continue
      set distance [expr {[$box xMin] - [$o xMax]}]
    }
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $other $distance] }
  }
  return $nearest
}

set halo [least $macro_halo]
set channel [least $bank_channel]
foreach inst $macros {
  set name [$inst getName]
  lassign [corners [$inst getBBox]] x1 y1 x2 y2
  set ring [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  set row_count [overlaps $rows {*}$ring]
  set cell_count [overlaps $cells {*}$ring]
  result keepout [expr {$row_count == 0 && $cell_count == 0}] \
    "$name: $row_count rows and $cell_count cells within $macro_halo um"

  set east [pins_east $inst]
  set side [expr {$east ? "east" : "west"}]
  set room [expr {$east ? [$core xMax] - $x2 : $x1 - [$core xMin]}]
  set fault ""
  if {$room < $channel} { set fault [format "with %.3f um of core" [um $room]] }
  lassign [neighbour $inst $side] other distance
  if {$other ne "" && [pins_east $other] == $east && $distance < 3 * $channel} {
    set fault "facing the back of [$other getName]"
  }
  result orientation [expr {$fault eq ""}] \
    "$name [$inst getOrient], pins $side [expr {$fault eq "" ? "face open channel or logic" : $fault}]"
}

# BANK SPACING
# Bank origins are snapped in y to put their pins on the M4 tracks (pitch 0.048 um),
# so the row inset is held to one site rather than one database unit.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set inset_least [least $bank_row_inset $site]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [neighbour $inst east] other distance
  if {$other eq ""} {
    set band [expr {[$die xMax] - [$box xMax]}]
    result east_band [expr {$band >= [least $bank_east_band]}] \
      [format "%s: %.3f um to the east edge, at least %s" $name [um $band] $bank_east_band]
  } elseif {[pins_east $inst] && ![pins_east $other]} {
    result channel [expr {$distance >= $channel}] \
      [format "%s to %s: %.3f um between pin edges, at least %s" $name [$other getName] [um $distance] $bank_channel]
  } elseif {![pins_east $inst] && [pins_east $other]} {
    result back_gap [expr {$distance >= [least $bank_back_gap]}] \
      [format "%s to %s: %.3f um between back edges, at least %s" $name [$other getName] [um $distance] $bank_back_gap]
  }

  set inset [expr {min([$box yMin] - [$die yMin], [$die yMax] - [$box yMax])}]
  result row_inset [expr {$inset >= $inset_least}] \
    [format "%s: %.3f um to the nearer die edge, at least %s less a site" $name [um $inset] $bank_row_inset]
}

# PIN REFERENCE
# Every signal pin is held to the slot's released abstract (PIN_REFERENCE), which is read here
# and not through the pin map, so that a fault in the map or its generator still shows.
set reference_path [expr {[info exists ::env(PIN_REFERENCE)] ? $::env(PIN_REFERENCE) : ""}]
set dbu [$block getDbUnitsPerMicron]
if {[catch {
  source scripts/lef_pins.tcl
  set want [pins_units [dict get [read_abstract_pins $reference_path] pins] $dbu]
} message]} {
  result pin_reference 0 $message
} else {
  set have {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    dict set have [$bterm getName] $shapes
  }
  set differences [pin_differences $have $want]
  foreach {name ours theirs} $differences {
    result pin_reference 0 "$name: [shapes_text $ours $dbu] in the layout, [shapes_text $theirs $dbu] in $reference_path"
  }
  if {[llength $differences] == 0} {
    result pin_reference 1 "[dict size $have] signal pins as in $reference_path"
  }
}

if {$stage eq "floorplan"} finish

# PIN EDGES
# Each port is held to its group's region in the slot's targets, both ends included, as the
# pin placer reads a region. Positions are compared in database units at the centre of the pin.
proc pin_place {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] <= [$die xMin]} { return [list left $y] }
  if {[$box xMax] >= [$die xMax]} { return [list right $y] }
  if {[$box yMin] <= [$die yMin]} { return [list bottom $x] }
  if {[$box yMax] >= [$die yMax]} { return [list top $x] }
  return [list inside $x]
}
proc span {region} {
  global die block
  lassign [split $region :] edge interval
  if {$interval eq "*"} {
    set bounds [expr {$edge in {top bottom} ? [list [$die xMin] [$die xMax]] : [list [$die yMin] [$die yMax]]}]
  } else {
    set bounds [lmap microns [split $interval -] { expr {round($microns * [$block getDbUnitsPerMicron])} }]
  }
  return [list $edge {*}$bounds]
}
set regions [dict get $target regions]
set unmatched {}
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set region ""
  foreach {candidate patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set region $candidate; break }
    }
    if {$region ne ""} break
  }
  if {$region eq ""} { lappend unmatched $name; continue }
  lassign [pin_place $bterm] edge position
  lassign [span $region] region_edge start end
  if {$edge ne $region_edge || $position < $start || $position > $end} {
    set microns [expr {$position / [$block getDbUnitsPerMicron]}]
    result pin_edge 0 [format "%s at %s %.3f um, region %s" $name $edge $microns $region]
    lappend bad $name
  }
}
result pin_edges [expr {[llength $bad] == 0 && [llength $unmatched] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $bad] outside their region, [llength $unmatched] without a region $unmatched"

# ROUTING LAYERS
set decoder [odb::dbWireDecoder]
proc wire_layers {wire} {
  global decoder
  set layers {}
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
  }
  return [dict keys $layers]
}
set stray {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  foreach layer [wire_layers $wire] {
    if {$layer in $power_only} { lappend stray [$net getName]; break }
  }
}
if {$stage eq "final"} {
  result routed [expr {$routed > 0}] "$routed signal nets with wires"
}
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND}} { dict set pin_layers $layer 1 }
    }
  }
}
set signal_levels [lmap layer [dict keys $pin_layers] { string range $layer 1 end }]
result signal_layers [expr {[llength $stray] == 0 && [tcl::mathfunc::max 0 {*}$signal_levels] <= 7}] \
  "signal pins on [lsort [dict keys $pin_layers]], [llength $stray] signal nets on $power_only"
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $power_only} { dict set mesh [$net getName] $layer 1 }
    }
  }
}
result power_mesh [expr {[dict exists $mesh VDD M9] && [dict exists $mesh VSS M9] && [dict exists $mesh VDD M8] && [dict exists $mesh VSS M8]}] \
  "power on $power_only: [dict keys $mesh]"
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { dict set supply_pins $name [[$box getTechLayer] getName] 1 }
  }
}
result supply_pins [expr {[dict exists $supply_pins VDD M9] && [dict exists $supply_pins VSS M9]}] "block supply pins $supply_pins"

# SCAN CHAINS
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {![is_repeater $inst] && $next eq "A"} { return "" }
    set net [[$inst findITerm $next] getNet]
  }
  return ""
}
# Scan inputs and ports reached from a net through repeaters.
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend queue [$out getNet] } }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set lengths {}
set chain_faults {}
set buffered 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { lappend chain_faults "scan_in\[$index\] missing"; continue }
  set link [$bterm getNet]
  set loads [chain_loads $link]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_faults "chain $index breaks after $length flops ([llength $flops] scan inputs, [llength $ports] ports)"
      break
    }
    if {[llength $ports]} {
      set port [lindex $ports 0 1]
      if {$port ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at $port" }
      break
    }
    set inst [lindex $flops 0 1]
    set name [$inst getName]
    if {[dict get $scan_flops $name]} { lappend chain_faults "chain $index meets $name twice"; break }
    dict set scan_flops $name 1
    if {[[$inst findITerm SI] getNet] ne $link} { incr buffered }
    dict set domains [clock_port [$inst findITerm CLK]] 1
    incr length
    set last $name
    set link [[$inst findITerm QN] getNet]
    set loads [chain_loads $link]
  }
  if {[regexp {stage1} $last]} { lappend chain_faults "chain $index ends on synchronizer stage $last" }

  # The final stitch keeps spare flops off the chain ends, so that every scan output is timed.
  if {$stage eq "final" && [string match spare_* $last]} { lappend chain_faults "chain $index ends on spare flop $last" }
  if {[dict size $domains] != 1} { lappend chain_faults "chain $index clocks: [dict keys $domains]" }
  dict lappend lengths [lindex [dict keys $domains] 0] $length
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
result scan_chains [expr {[llength $chain_faults] == 0 && $loose == 0}] \
  "[dict size $scan_flops] scan flops, $loose on no chain, $buffered links through repeaters; $chain_faults"
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  result scan_balance [expr {$spread <= $chain_spread}] "$domain: [llength $counts] chains of $counts flops"
}

finish
