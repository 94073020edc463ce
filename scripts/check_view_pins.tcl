source [file join [file dirname [info script]] lef_pins.tcl]

if {[llength $argv] != 2} {
  puts "FAIL view_pins: usage: tclsh check_view_pins.tcl REFERENCE_LEF VIEW_LEF"
  exit 1
}
lassign $argv reference_path view_path

# READ BOTH ABSTRACTS
if {[catch {
  set reference [read_abstract_pins $reference_path]
  set view [read_abstract_pins $view_path]
} message]} {
  puts "FAIL view_pins: $message"
  exit 1
}

# COMPARE
# Both are held in the reference's database unit.
set dbu [dict get $reference dbu]
set failed 0
if {[dict get $view macro] ne [dict get $reference macro]} {
  puts "FAIL view_pins: macro [dict get $view macro] in $view_path, [dict get $reference macro] in $reference_path"
  incr failed
}
if {[catch {
  set sizes [lmap abstract [list $view $reference] { shape_units [list size {*}[dict get $abstract size]] $dbu }]
  set have [pins_units [dict get $view pins] $dbu]
  set want [pins_units [dict get $reference pins] $dbu]
} message]} {
  puts "FAIL view_pins: $message"
  exit 1
}
if {[lindex $sizes 0] ne [lindex $sizes 1]} {
  puts "FAIL view_pins: size [dict get $view size] um in $view_path, [dict get $reference size] um in $reference_path"
  incr failed
}
foreach {name ours theirs} [pin_differences $have $want] {
  puts "FAIL view_pins: $name: [shapes_text $ours $dbu] in $view_path, [shapes_text $theirs $dbu] in $reference_path"
  incr failed
}

if {$failed} {
  exit 1
}
puts "PASS view_pins: [dict size $have] signal pins of $view_path as in $reference_path"
