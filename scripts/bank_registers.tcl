source flow/settings.tcl
set results $::env(RESULTS_DIR)
set design_input $results/6_final.odb
set ::clock_tree_built 1
set corners slow
source flow/setup_corners.tcl
read_spef -corner slow $results/6_final.spef
set block [ord::get_db_block]

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc pin_xy {pin} {
  return [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
}

# REGISTER POSITIONS
# The distance runs from a cell's centre to the nearest point of its bank's pin edge, in x plus y.
proc placement {cells edge_x bank_box row_box} {
  lassign $bank_box bank_y0 bank_y1
  lassign $row_box row_x0 row_y0 row_x1 row_y1
  set points {}
  foreach cell $cells {
    set box [[$::block findInst [get_full_name $cell]] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $points]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {double($sum_x) / $count}]
  set centre_y [expr {double($sum_y) / $count}]
  set square 0.0
  set distance_sum 0
  set distance_max 0
  set west 0
  set outside 0
  foreach point $points {
    lassign $point x y
    set square [expr {$square + ($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
    set distance [expr {abs($x - $edge_x) + max(0, $bank_y0 - $y, $y - $bank_y1)}]
    incr distance_sum $distance
    set distance_max [expr {max($distance_max, $distance)}]
    if {$x < $row_x0} { incr west }
    if {$x < $row_x0 || $x > $row_x1 || $y < $row_y0 || $y > $row_y1} { incr outside }
  }
  return [list $count [um $centre_x] [um $centre_y] [um [expr {sqrt($square / $count)}]] \
    [um [expr {double($distance_sum) / $count}]] [um $distance_max] $west $outside]
}

# WORST PATH
# Wire is the sum of the delays from each driver pin to the next load pin on the path, and the
# length the sum of their distances in x plus y. The data time runs from the launching clock pin.
proc worst_path {args} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 {*}$args] 0]
  set start [get_property $path startpoint]
  set launch [get_property [get_pins -of_objects [$start instance] -filter "name == CLK"] arrival_max_rise]
  set wire 0.0
  set length 0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    lassign [pin_xy $pin] x y
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      lassign $previous previous_arrival previous_x previous_y
      set wire [expr {$wire + $arrival - $previous_arrival}]
      incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $arrival $x $y]
  }
  return [list [get_property $path slack] [expr {$arrival - $launch}] $wire [um $length] \
    [get_full_name $start] [get_full_name [get_property $path endpoint]] $path]
}

proc timing_columns {result} {
  lassign $result slack data wire
  return [format "%7.1f %6.1f %4.0f%%" $slack $data [expr {100.0 * $wire / $data}]]
}

# BANKS AND REGISTER SETS
set gate_enables [get_pins u_lane*u_icg/ENA]
set placement_rows {}
set timing_rows {}
set worst_stall [dict create]
foreach lane {0 1} {
  set macros [lmap bank {0 1 2 3} { $block findInst u_lane$lane.u_bank$bank.u_ram.u_macro }]
  set row_box [list [[[lindex $macros 0] getBBox] xMin] [[[lindex $macros 0] getBBox] yMin] \
    [[[lindex $macros 3] getBBox] xMax] [[[lindex $macros 0] getBBox] yMax]]
  foreach bank {0 1 2 3} {
    set unit u_lane$lane.u_bank$bank
    set macro [lindex $macros $bank]
    set box [$macro getBBox]
    # The read enable carries the stall, so it is timed apart from the address, data and mask pins.
    set macro_pins {}
    foreach pin [get_pins -of_objects [get_cells $unit.u_ram.u_macro] -filter "direction == input"] {
      if {![get_property $pin is_clock] && [get_name $pin] ne "ren_in"} { lappend macro_pins $pin }
    }
    set read_enable [get_pins $unit.u_ram.u_macro/ren_in]
    set edge_x [lindex [pin_xy $read_enable] 0]
    puts [format "bank %s: %s at (%.3f, %.3f), pins at x %.3f" $unit [$macro getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um $edge_x]]

    foreach {set pattern} {A0 a0_* W w_*} {
      set cells [get_cells $unit.$pattern]
      set position [placement $cells $edge_x [list [$box yMin] [$box yMax]] $row_box]
      lappend placement_rows [list $lane $bank $set {*}$position]

      set to_bank [worst_path -from $cells -to $macro_pins]
      set to_enable [worst_path -from $cells -to $read_enable]
      set into [worst_path -to [get_pins -of_objects $cells -filter "name == D"]]
      set stall [worst_path -from $cells -to $gate_enables]
      lappend timing_rows [list $lane $bank $set $to_bank $to_enable $into $stall]
      foreach {name result} [list "to bank" $to_bank "to ren" $to_enable "into" $into "stall" $stall] {
        puts [format "  %-2s %-7s %7.1f ps  %s -> %s" $set $name [lindex $result 0] [lindex $result 4] [lindex $result 5]]
      }
      if {![dict exists $worst_stall $unit] || [lindex $stall 0] < [lindex [dict get $worst_stall $unit] 0]} {
        dict set worst_stall $unit $stall
      }
    }
  }
}

# POSITIONS TABLE
puts "\nregister positions (um): count, centroid, rms spread, distance to the pin edge, west of / outside the row"
puts [format "%-4s %-4s %-3s %5s %7s %7s %6s %6s %6s %5s %7s" lane bank set count x y spread mean max west outside]
set total 0
set total_west 0
set total_outside 0
foreach row $placement_rows {
  lassign $row lane bank set count x y spread mean max west outside
  puts [format "%-4s %-4s %-3s %5d %7.2f %7.2f %6.2f %6.2f %6.2f %5d %7d" $lane $bank $set $count $x $y $spread $mean $max $west $outside]
  incr total $count
  incr total_west $west
  incr total_outside $outside
}
puts "all sets: $total registers, $total_west west of their bank row, $total_outside outside it"

# TIMING TABLE
puts "\nworst setup at SS (ps): slack, data time from the launching clock pin, wire share"
puts [format "%-4s %-4s %-3s | %-20s | %-7s | %-20s | %-20s | %s" lane bank set "to the bank pins" ren_in \
  "into the registers" "stall to the gates" "stall length (um)"]
foreach row $timing_rows {
  lassign $row lane bank set to_bank to_enable into stall
  puts [format "%-4s %-4s %-3s | %s | %7.1f | %s | %s | %6.1f" $lane $bank $set [timing_columns $to_bank] \
    [lindex $to_enable 0] [timing_columns $into] [timing_columns $stall] [lindex $stall 3]]
}

# WORST STALL PATH OF EACH BANK
# The cells that the path runs through, with their places, show where the compares and the OR
# tree lie.
dict for {unit stall} $worst_stall {
  lassign $stall slack data wire length start end path
  puts [format "\nworst stall path from %s: %.1f ps slack, %.1f ps from the clock pin, %.1f ps on nets, %.1f um driver to load" \
    $unit $slack $data $wire $length]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" && $pin ne [get_property $path endpoint]} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    lassign [pin_xy $pin] x y
    puts [format "  %-58s %-24s (%7.2f, %6.2f) %7.1f" [get_full_name $pin] [[$inst getMaster] getName] \
      [um $x] [um $y] [get_property $point arrival]]
  }
}
