proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Every plain flop is rebuilt as its scan twin under the same name, so that
# registers keep their names for the equivalence check.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      error "[$inst getName]: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped for scan flops"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set input $term }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Flops in snake order over bands, horizontal ones or, for axis y, vertical ones,
# with each synchronizer's first stage followed by its second, so that no chain
# ends on a first stage. Given the banks, the order first takes the logic west of
# the bank rows and then each area east of it that no bank separates at the height
# of a row, so that a link crosses a bank only where the order moves to the next
# area.
proc snake_units {flops band_height {banks {}} {axis x}} {
  set by_name {}
  foreach inst $flops { dict set by_name [$inst getName] $inst }
  set keyed {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^(.*)\.q(\$.*)?$} $name -> prefix suffix] && [dict exists $by_name "$prefix.stage1$suffix"]} continue
    set unit [list $inst]
    if {[regexp {^(.*)\.stage1(\$.*)?$} $name -> prefix suffix]} {
      if {![dict exists $by_name "$prefix.q$suffix"]} {
        error "$name: its second stage is not in the same domain"
      }
      lappend unit [dict get $by_name "$prefix.q$suffix"]
    }
    lassign [$inst getLocation] x y
    set area [scan_area $x $y $banks]
    if {$axis eq "x"} {
      set band [expr {int($y / $band_height)}]
      set along [expr {$band % 2 ? -$x : $x}]
    } else {
      set band [expr {int($x / $band_height)}]
      set along [expr {$band % 2 ? -$y : $y}]
    }
    lappend keyed [list $area $band $along $name $unit]
  }
  set units {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]] {
    lappend units [lindex $entry 4]
  }
  return $units
}

# Area 0 lies west of the banks. East of them, the lower row with the band below
# it counts its areas west to east between banks, the band between the rows is
# area 10, and the upper row with the band above it counts east to west.
proc scan_area {x y banks} {
  if {![llength $banks]} { return 0 }
  set west [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]]
  if {$x < $west} { return 0 }
  set lower [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]
  set lower_top [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 3}]]
  set upper [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 1}]]
  if {$y >= $lower_top && $y < $upper} { return 10 }
  set row [expr {$y < $lower_top ? $lower : $upper}]
  set passed 0
  foreach box $banks {
    if {[lindex $box 1] == $row && [lindex $box 2] <= $x} { incr passed }
  }
  return [expr {$row == $lower ? 1 + $passed : 30 - $passed}]
}

proc bank_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc split_units {units chains} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set parts {}
  set part {}
  set done 0
  foreach unit $units {
    lappend part {*}$unit
    incr done [llength $unit]
    if {$done >= ($total * ([llength $parts] + 1)) / $chains && [llength $parts] < $chains - 1} {
      lappend parts $part
      set part {}
    }
  }
  lappend parts $part
  return $parts
}

proc connect_chain {index flops report} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report "$index $position [$inst getName]"
    incr position
  }

  # The RTL ties scan_out low behind a port buffer: feed that buffer from the chain.
  set port_net [$scan_out getNet]
  set driver ""
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
  } else {
    set tie_net $port_net
    $scan_out disconnect
    $scan_out connect $net
  }
  remove_dead_ties $tie_net
}

proc remove_dead_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { lappend ties [$term getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

proc stitch_scan_chains {chains config_chain band_height report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set domains {clk {} cfg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "[$inst getName]: clock pin traces to '$root'"
    }
    dict lappend domains $root $inst
  }

  set compute [split_units [snake_units [dict get $domains clk] $band_height {} y] [expr {$chains - 1}]]
  set config [lindex [split_units [snake_units [dict get $domains cfg_clk] $band_height {} y] 1] 0]
  set index 0
  foreach part $compute {
    if {$index == $config_chain} { incr index }
    connect_chain $index $part $report
    puts "scan: chain $index clk [llength $part] flops"
    incr index
  }
  connect_chain $config_chain $config $report
  puts "scan: chain $config_chain cfg_clk [llength $config] flops"
  close $report
}

# Flops behind clock pins that are driven by the same net share a leaf of the clock tree.
proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc clock_arrival {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_min_rise]
}

# Buffers left behind when scan inputs leave a net that repair had buffered.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
      if {[string match spare_* [$inst getName]]} continue
      set outputs [lsearch -all -inline -not [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""]
      if {[llength $outputs] != 1} continue
      set net [[lindex $outputs 0] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads [llength [lsearch -all -inline -not [lmap term [$net getITerms] {$term isInputSignal}] 0]]
      if {$loads > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# RESTITCH BY CLOCK LEAF
# After the tree is built the chains are stitched again. Each chain covers one region of the
# block, and inside it the flops are taken leaf by leaf, from the leaf that the clock reaches last
# to the one it reaches first. A link then never launches earlier than it captures, so the scan
# paths need no hold cells beyond the margin. Flops on one leaf keep the fine snake order.
proc restitch_scan_chains {chains config_chain band_height column_width arrival_step report_file} {
  set block [ord::get_db_block]
  set domains {clk {} cfg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }

  # LEAF ARRIVALS
  set leaf_arrivals {}
  foreach inst [concat {*}[dict values $domains]] {
    dict lappend leaf_arrivals [clock_leaf $inst] [clock_arrival $inst]
  }
  set leaf_mean {}
  dict for {leaf arrivals} $leaf_arrivals {
    dict set leaf_mean $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  # FINE ORDER
  set fine_position {}
  set position 0
  foreach domain {clk cfg_clk} {
    foreach unit [snake_units [dict get $domains $domain] $band_height {} y] {
      foreach inst $unit { dict set fine_position [$inst getName] [incr position] }
    }
  }

  # OLD LINKS
  foreach inst [concat {*}[dict values $domains]] {
    [$inst findITerm SI] disconnect
  }
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    foreach term [[$bterm getNet] getITerms] {
      if {[$term isOutputSignal]} { [[$term getInst] findITerm A] disconnect }
    }
  }
  puts "scan: [remove_dead_buffers] buffers removed from the old links"

  # NEW LINKS
  # Over a bank only M6 runs east, so the chains take the areas that the banks separate one
  # after the other. Inside an area they run in columns about one chain wide, because the
  # order by clock leaf takes a chain back and forth across its stretch several times, and
  # the block is short of horizontal tracks, not of vertical ones.
  set banks [bank_boxes]
  set report [open $report_file w]
  set parts [split_units [snake_units [dict get $domains clk] $column_width $banks y] [expr {$chains - 1}]]
  set config [lindex [split_units [snake_units [dict get $domains cfg_clk] $column_width $banks y] 1] 0]
  set index 0
  foreach part $parts {
    if {$index == $config_chain} { incr index }
    set ordered [spares_off_end [order_by_leaf $part $leaf_mean $fine_position $arrival_step]]
    connect_restitched $index $ordered $report
    puts "scan: chain $index clk [llength $ordered] flops on [llength [lsort -unique [lmap inst $ordered {clock_leaf $inst}]]] leaves"
    incr index
  }
  set ordered [spares_off_end [order_by_leaf $config $leaf_mean $fine_position $arrival_step]]
  connect_restitched $config_chain $ordered $report
  puts "scan: chain $config_chain cfg_clk [llength $ordered] flops"
  close $report
}

# Leaves whose clocks arrive within one arrival step of each other are taken in snake order, so
# that the chain does not run back and forth across its region for a few picoseconds of skew.
# A synchronizer's second stage keeps its place right after the first, so no chain ends on a
# first stage.
proc order_by_leaf {flops leaf_mean fine_position arrival_step} {
  set leaf_start {}
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    set position [dict get $fine_position [$inst getName]]
    if {![dict exists $leaf_start $leaf] || $position < [dict get $leaf_start $leaf]} {
      dict set leaf_start $leaf $position
    }
  }
  set keyed {}
  set previous ""
  foreach inst $flops {
    set name [$inst getName]
    if {$previous ne "" && [regexp {^(.*)\.q(\$.*)?$} $name -> prefix suffix] && [lindex $previous 0] eq "$prefix.stage1$suffix"} {
      lappend keyed [list {*}[lrange $previous 1 2] [expr {[lindex $previous 3] + 0.5}] $inst]
      set previous ""
      continue
    }
    set leaf [clock_leaf $inst]
    set step [expr {int(floor([dict get $leaf_mean $leaf] / $arrival_step))}]
    set entry [list $step [dict get $leaf_start $leaf] [dict get $fine_position $name] $inst]
    lappend keyed $entry
    set previous [list $name {*}[lrange $entry 0 2]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# A chain ends on a functional flop, so that a metal-only change that takes a spare flop never
# moves a scan output: spares at the end of a chain move in front of its last functional flop,
# or in front of the synchronizer pair that ends it.
proc spares_off_end {flops} {
  set tail {}
  while {[llength $flops] && [string match spare_* [[lindex $flops end] getName]]} {
    set tail [linsert $tail 0 [lindex $flops end]]
    set flops [lrange $flops 0 end-1]
  }
  if {![llength $tail]} { return $flops }
  if {![llength $flops]} { error "a scan chain holds spare flops only" }
  set keep 1
  set last [[lindex $flops end] getName]
  if {[llength $flops] > 1 && [regexp {^(.*)\.q(\$.*)?$} $last -> prefix suffix] \
      && [[lindex $flops end-1] getName] eq "$prefix.stage1$suffix"} {
    set keep 2
  }
  return [concat [lrange $flops 0 end-$keep] $tail [lrange $flops end-[expr {$keep - 1}] end]]
}

proc connect_restitched {index flops report} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report "$index $position [$inst getName]"
    incr position
  }
  foreach term [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$term isOutputSignal]} { [[$term getInst] findITerm A] connect $net }
  }
}
