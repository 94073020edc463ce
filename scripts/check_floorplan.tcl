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
set aspect_target 1.25
set aspect_tolerance 0.01
set halo_least 1.0
set channel_least 4.0
set chain_count 16
set chain_spread 2
set corner_span 10.0
set signal_top M7
set power_only {M8 M9}
set bank_master fakeregfile_128x64

if {$stage ni {floorplan placed} || ![file exists $def_file]} {
  result arguments 0 "expected floorplan|placed and an existing DEF, got '$stage' and '$def_file'"
  finish
}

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
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# DIE
set aspect [expr {$die_width / $die_height}]
result aspect [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  [format "%.3f x %.3f um, ratio %.4f" $die_width $die_height $aspect]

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
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x1 [expr {[um [$box xMin]] - $halo_least}]
  set y1 [expr {[um [$box yMin]] - $halo_least}]
  set x2 [expr {[um [$box xMax]] + $halo_least}]
  set y2 [expr {[um [$box yMax]] + $halo_least}]
  set intruders 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[um [$r xMin]] < $x2 && [um [$r xMax]] > $x1 && [um [$r yMin]] < $y2 && [um [$r yMax]] > $y1} { incr intruders }
  }
  result keepout [expr {$intruders == 0}] "$name: $intruders rows within $halo_least um"

  # The pin edge is the west edge in N and FS, the east edge when mirrored.
  set orientation [$inst getOrient]
  set pins_east [expr {$orientation in {MY R180}}]
  if {$pins_east} {
    set front [list [um [$box xMax]] [expr {[um [$box xMax]] + $channel_least}]]
  } else {
    set front [list [expr {[um [$box xMin]] - $channel_least}] [um [$box xMin]]]
  }
  lassign $front f1 f2
  set clear [expr {$f1 >= $core_margin_x && $f2 <= $die_width - $core_margin_x}]
  set facing ""
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[um [$o yMin]] >= [um [$box yMax]] || [um [$o yMax]] <= [um [$box yMin]]} continue
    if {[um [$o xMin]] < $f2 && [um [$o xMax]] > $f1} { set clear 0 }
    set gap [expr {$pins_east ? [um [$o xMin]] - [um [$box xMax]] : [um [$box xMin]] - [um [$o xMax]]}]
    if {$gap >= 0 && $gap < 3 * $channel_least} {
      set other_east [expr {[$other getOrient] in {MY R180}}]
      if {$other_east == $pins_east} { set facing "[$other getName] shows its back" }
    }
  }
  result orientation [expr {$clear && $facing eq ""}] \
    "$name $orientation, pins [expr {$pins_east ? "east" : "west"}] [expr {$facing eq "" ? "face open channel or logic" : $facing}]"
}

if {$stage eq "floorplan"} finish

# PIN EDGES
proc pin_place {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {[um [$box xMin]] <= 0.0} { return [list west $x $y] }
  if {[um [$box xMax]] >= $die_width} { return [list east $x $y] }
  if {[um [$box yMin]] <= 0.0} { return [list south $x $y] }
  if {[um [$box yMax]] >= $die_height} { return [list north $x $y] }
  return [list inside $x $y]
}
set half [expr {$die_width / 2.0}]
set rules [list \
  {ray_t* sum_t*} {$edge eq "west"} "west edge" \
  {brick_in_t*} {$edge eq "north" && $x < $half} "north edge, west half" \
  {brick_out_t*} {$edge eq "north" && $x > $half} "north edge, east half" \
  {clk} {($edge eq "south" || $edge eq "west") && $x + $y < $corner_span} "southwest corner" \
  {rst_n cfg_rst_n} {$edge eq "south" && $x < $die_width / 4.0} "south edge near the clock corner" \
  {cfg_clk cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} {$edge eq "south" && $x < $half} "south edge, west part" \
  {scan_*} {$edge eq "south" && $x > $half} "south edge, east part" \
  {VDD VSS} {1} "supply"]
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set rule ""
  foreach {patterns test where} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set rule [list $test $where]; break }
    }
    if {$rule ne ""} break
  }
  if {$rule eq ""} { lappend unmatched $name; continue }
  if {$name in {VDD VSS}} continue
  lassign [pin_place $bterm] edge x y
  lassign $rule test where
  if {![expr $test]} {
    result pin_edge 0 [format "%s at %s (%.2f, %.2f), required %s" $name $edge $x $y $where]
    set bad($name) 1
  }
}
result pin_edges [expr {[array size bad] == 0 && [llength $unmatched] == 0}] \
  "[llength [$block getBTerms]] ports, [array size bad] off their edge, [llength $unmatched] without a rule $unmatched"

# ROUTING LAYERS
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer $power_only {
      if {[lsearch [odb::get_wire_layers $wire] $layer] >= 0} { lappend stray [$net getName] }
    }
  }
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
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { lappend chain_faults "scan_in\[$index\] missing"; continue }
  set loads [chain_loads [$bterm getNet]]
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
    dict set domains [clock_port [$inst findITerm CLK]] 1
    incr length
    set last $name
    set loads [chain_loads [[$inst findITerm QN] getNet]]
  }
  if {[regexp {stage1} $last]} { lappend chain_faults "chain $index ends on synchronizer stage $last" }
  if {[dict size $domains] != 1} { lappend chain_faults "chain $index clocks: [dict keys $domains]" }
  dict lappend lengths [lindex [dict keys $domains] 0] $length
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
result scan_chains [expr {[llength $chain_faults] == 0 && $loose == 0}] \
  "[dict size $scan_flops] scan flops, $loose on no chain; $chain_faults"
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  result scan_balance [expr {$spread <= $chain_spread}] "$domain: [llength $counts] chains of $counts flops"
}

finish
