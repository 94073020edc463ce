# SLACK ON THE NETS THAT A PATCH LOADS
# Worst setup and hold slack of the paths through the driver of each base net that the patch
# connects a load to, at each corner, in functional mode. Run once on the base and once on the
# ECO layout, each with its own parasitics.
source flow/settings.tcl
set design_input $::env(TAP_DB)
set ::clock_tree_built 1
source flow/setup_corners.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(TAP_SPEF)
}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# NETS
# Base nets that the patch connects a load to; the outputs of spare cells belong to the change.
set created {}
set taps {}
set stream [open $::env(TAP_PATCH)]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  lassign $words command first second
  if {$command eq "create_net"} {
    dict set created $first 1
  } elseif {$command eq "connect" && ![dict exists $created $second] && $second ni $taps} {
    lappend taps $second
  }
}
close $stream
if {![llength $taps]} {
  puts "FAIL tap slack: the patch loads no base net"
  exit 1
}

# SLACK
# report_checks prints the endpoint table; its last column is the slack.
proc worst_through {pin corner delay} {
  set file [file join $::env(TAP_OUT_DIR) through.rpt]
  report_checks -through $pin -corner $corner -path_delay $delay -format end > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> required arrival slack]} {
      return $slack
    }
  }
  return "none"
}

set out [open $::env(TAP_REPORT) w]
puts $out [format "%-24s %-28s %9s %9s %9s %9s" net driver setup_ss hold_ss setup_ff hold_ff]
set failed 0
set rows 0
foreach name $taps {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL tap slack: no net $name in $design_input"
    set failed 1
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    puts "FAIL tap slack: net $name has no cell driver"
    set failed 1
    continue
  }
  if {[string match spare_* $driver]} continue
  set pin [get_pins $driver]
  set figures {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      lappend figures [worst_through $pin $corner $delay]
    }
  }
  puts $out [format "%-24s %-28s %9s %9s %9s %9s" $name [string range $driver 0 27] {*}$figures]
  incr rows
}
close $out
puts "tap slack: $rows base nets, table in $::env(TAP_REPORT)"
exit $failed
