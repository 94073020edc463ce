# PINS FROM THE SLOT'S PIN MAP
# The pins are frozen: each slot's released abstract is its pin contract, and the map made from
# it (PIN_MAP, pins/SLOT.map) gives every signal port its layer and rectangle. Every signal pin
# is placed here as a fixed pin, before any cell is placed, and no later step moves it. A port
# without a row or a row without a port stops the floorplan, so a port change is always a change
# of the reference and the map. The supply ports are made by the power grid.
proc read_pin_map {path} {
  set rows {}
  set die {}
  set source [open $path]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "die" && [llength $fields] == 3} {
      set die [lrange $fields 1 2]
    } elseif {[llength $fields] == 6} {
      set name [lindex $fields 0]
      if {[dict exists $rows $name]} {
        error "pin map $path: line $number: a second row for $name"
      }
      dict set rows $name [lrange $fields 1 end]
    } else {
      error "pin map $path: line $number: not a row: $line"
    }
  }
  close $source
  if {$die eq ""} {
    error "pin map $path: no die line"
  }
  return [list $die $rows]
}

proc place_pins_from_map {path} {
  set block [ord::get_db_block]
  lassign [read_pin_map $path] die rows
  set box [$block getDieArea]
  foreach size $die value [list [$box dx] [$box dy]] {
    if {[ord::microns_to_dbu $size] != $value} {
      error "pin map $path: die [join $die { x }] um, the floorplan's [ord::dbu_to_microns [$box dx]] x [ord::dbu_to_microns [$box dy]] um"
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $rows $name]} {
      error "pin map $path: port $name has no row"
    }
    dict set ports $name $bterm
  }
  foreach name [dict keys $rows] {
    if {![dict exists $ports $name]} {
      error "pin map $path: row $name names no signal port"
    }
  }
  dict for {name row} $rows {
    lassign $row layer x_low y_low x_high y_high
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
      -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  }

  # Each pin must stand exactly as its row says, in one fixed shape.
  dict for {name row} $rows {
    set bterm [dict get $ports $name]
    set want [lmap value [lrange $row 1 end] {ord::microns_to_dbu $value}]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
        error "pin map $path: $name is [$bpin getPlacementStatus], not fixed"
      }
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$shapes ne [list [list [lindex $row 0] {*}$want]]} {
      error "pin map $path: $name placed as $shapes, its row is $row"
    }
  }
  puts "pins: [dict size $rows] signal pins placed and fixed from $path"
}

place_pins_from_map $::env(PIN_MAP)
