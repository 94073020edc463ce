source flow/settings.tcl
read_db $::env(WIRE_DB)
set block [ord::get_db_block]

# NET CLASSES
# Clock nets by type, bank and port nets by what they touch, scan links by the SI pins that
# they reach through delay cells, and hold-cell nets by their cells.
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} { return clock }
  set classes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} { return bank }
    if {[string match HB* $master] || [string match hold* [$inst getName]]} { lappend classes hold }
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend classes scan }
  }
  if {[llength [$net getBTerms]]} { return port }
  if {"scan" in $classes} { return scan }
  if {"hold" in $classes} { return hold }
  return signal
}

set length [dict create]
set count [dict create]
set total 0.0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set microns [ord::dbu_to_microns [$wire getLength]]
  set class [net_class $net]
  dict incr count $class
  dict set length $class [expr {[dict exists $length $class] ? [dict get $length $class] + $microns : $microns}]
  set total [expr {$total + $microns}]
}
puts [format "wire: %-8s %7s %10s" class nets mm]
foreach class {signal clock scan hold bank port} {
  if {![dict exists $length $class]} continue
  puts [format "wire: %-8s %7d %10.1f" $class [dict get $count $class] [expr {[dict get $length $class] / 1000.0}]]
}
puts [format "wire: %-8s %7s %10.1f" total "" [expr {$total / 1000.0}]]
