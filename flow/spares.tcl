# SPARE CELLS
# Spare groups are created after the first global placement, ahead of the scan stitch, so that
# their flops join the chains. Gates are tied low, have open outputs and are dont_touch and FIRM
# from here on. The first tie of a group is a tie-high cell: it holds the clock gate's enable
# high, so the group's flops are clocked in every mode and the scan inputs after them are timed,
# and it holds the flops' data inputs. A metal-only change that uses a flop cuts the enable and
# the data input from that tie and drives them. Flops and their clock gate stay free of
# dont_touch until the clock tree is built, because the tree builder will not connect a
# dont_touch sink; spare_hold_clock sets it then.

proc spare_name {column row kind index} {
  return [format "spare_c%dr%d_%s_%d" $column $row [string tolower $kind] $index]
}

proc spare_master {kind} {
  global spare_suffix
  set master [[ord::get_db] findMaster $kind$spare_suffix]
  if {$master eq "NULL"} { error "spares: no master $kind$spare_suffix" }
  return $master
}

# Every cell of one group, widest first, as {kind index} pairs.
proc spare_group_cells {} {
  global spare_gates spare_flops spare_flop_master spare_clock_gate_master spare_tie_master spare_tie_fanout
  global spare_enable_tie_master
  set cells [list [list $spare_clock_gate_master 0] [list $spare_enable_tie_master 0]]
  for {set index 0} {$index < $spare_flops} {incr index} { lappend cells [list $spare_flop_master $index] }
  set inputs 0
  foreach {kind count} $spare_gates {
    set pins 0
    foreach mterm [[spare_master $kind] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr pins }
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index]
      incr inputs $pins
    }
  }
  set ties [expr {int(ceil(double($inputs) / $spare_tie_fanout)) + 1}]
  for {set index 1} {$index < $ties} {incr index} { lappend cells [list $spare_tie_master $index] }
  return [lsort -decreasing -command {apply {{a b} {
    expr {[[spare_master [lindex $a 0]] getWidth] - [[spare_master [lindex $b 0]] getWidth]}
  }}} $cells]
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Intervals along each row that fixed cells and earlier spares take.
proc row_occupancy {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# The first free place of WIDTH at or after X in the row at Y, or "" if none before LIMIT.
proc free_site {rows taken y x width limit} {
  foreach row $rows {
    lassign $row row_y row_x1 row_x2 site_width orient
    if {$row_y != $y} continue
    set start [expr {max($x, $row_x1)}]
    set start [expr {$row_x1 + int(ceil(double($start - $row_x1) / $site_width)) * $site_width}]
    while {$start + $width <= min($row_x2, $limit)} {
      set clash ""
      if {[dict exists $taken $y]} {
        foreach interval [dict get $taken $y] {
          lassign $interval x1 x2
          if {$start < $x2 && $x1 < $start + $width} { set clash $x2 }
        }
      }
      if {$clash eq ""} { return [list $start $orient] }
      set start [expr {$row_x1 + int(ceil(double($clash - $row_x1) / $site_width)) * $site_width}]
    }
  }
  return ""
}

# The group's box is kept clear of every macro and its halo; where the grid point falls on a
# bank the group moves along its row to the nearest clear place, which is a channel or the
# logic beside the bank row.
proc spare_group_origin {block x y width height keepouts} {
  set core [$block getCoreArea]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set shift 0} {$shift < [ord::microns_to_dbu 40.0]} {incr shift $step} {
    foreach candidate [list [expr {$x + $shift}] [expr {$x - $shift}]] {
      set x1 [expr {$candidate - $width / 2}]
      set box [list $x1 [expr {$y - $height / 2}] [expr {$x1 + $width}] [expr {$y + $height / 2}]]
      if {$x1 < [$core xMin] || $x1 + $width > [$core xMax]} continue
      set clear 1
      foreach keepout $keepouts {
        if {[boxes_overlap $box $keepout]} { set clear 0; break }
      }
      if {$clear} { return $x1 }
    }
  }
  error "spares: no clear place for a group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

proc create_spares {} {
  global spare_columns spare_rows spare_group_rows macro_halo spare_tie_master spare_tie_fanout
  global spare_flop_master spare_clock_gate_master spare_enable_tie_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set rows {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set cells [spare_group_cells]
  set total_width 0
  foreach cell $cells { incr total_width [[spare_master [lindex $cell 0]] getWidth] }
  set group_width [expr {int(1.6 * $total_width / $spare_group_rows)}]
  set group_height [expr {$spare_group_rows * $row_height}]

  set created 0
  for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
      set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $spare_columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $spare_rows)}]
      set x1 [spare_group_origin $block $x $y $group_width $group_height $keepouts]
      set row_ys [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]]
      set nearest [lindex [lsort -integer -index 1 [lmap row_y $row_ys {list $row_y [expr {abs($row_y + $row_height / 2 - $y)}]}]] 0 0]
      set first [lsearch $row_ys $nearest]
      set group_rows [lrange $row_ys [expr {$first - $spare_group_rows / 2}] [expr {$first - $spare_group_rows / 2 + $spare_group_rows - 1}]]

      # NETS
      set tie_nets {}
      set ties [expr {[llength [lsearch -all -index 0 $cells $spare_tie_master]] + 1}]
      for {set index 0} {$index < $ties} {incr index} {
        lappend tie_nets [odb::dbNet_create $block [spare_name $column $row tie $index]]
      }
      set gated_clock [odb::dbNet_create $block [spare_name $column $row gclk 0]]

      # CELLS
      set taken [row_occupancy $block]
      set slot 0
      set tie_load 0
      set tie_index 1
      foreach cell $cells {
        lassign $cell kind index
        set master [spare_master $kind]
        set name [spare_name $column $row $kind $index]
        set place ""
        foreach attempt {0 1 2 3 4 5} {
          set row_y [lindex $group_rows [expr {($slot + $attempt) % [llength $group_rows]}]]
          set place [free_site $rows $taken $row_y $x1 [$master getWidth] [expr {$x1 + $group_width}]]
          if {$place ne ""} break
        }
        if {$place eq ""} { error "spares: no room for $name in its group" }
        incr slot
        lassign $place site_x orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $site_x [expr {$site_x + [$master getWidth]}]]
        incr created

        # CONNECTIONS
        if {$kind eq $spare_tie_master} {
          [$inst findITerm L] connect [lindex $tie_nets $index]
        } elseif {$kind eq $spare_enable_tie_master} {
          [$inst findITerm H] connect [lindex $tie_nets 0]
        } elseif {$kind eq $spare_clock_gate_master} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm ENA] connect [lindex $tie_nets 0]
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm GCLK] connect $gated_clock
        } elseif {$kind eq $spare_flop_master} {
          [$inst findITerm CLK] connect $gated_clock
          [$inst findITerm D] connect [lindex $tie_nets 0]
          [$inst findITerm SE] connect $scan_enable
        } else {
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$tie_load == $spare_tie_fanout} {
              incr tie_index
              set tie_load 0
            }
            $iterm connect [lindex $tie_nets $tie_index]
            incr tie_load
          }
        }
      }
    }
  }

  # HOLD
  global_connect
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match "*_[string tolower $spare_flop_master]_*" $name] || [string match "*_[string tolower $spare_clock_gate_master]_*" $name]} continue
    set_dont_touch $name
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { set_dont_touch [$net getName] }
  }
  puts "spares: $created cells in [expr {$spare_columns * $spare_rows}] groups"
}

# After the tree is built the spare flops and their clock gates join the gates under dont_touch.
proc spare_hold_clock {} {
  global spare_flop_master spare_clock_gate_master
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match "*_[string tolower $spare_flop_master]_*" $name] || [string match "*_[string tolower $spare_clock_gate_master]_*" $name]} {
      set_dont_touch $name
      incr held
    }
  }
  puts "spares: $held flops and clock gates held"
}
