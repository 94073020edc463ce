source flow/settings.tcl
set results $::env(RESULTS_DIR)
set design_input $results/6_final.odb
set ::clock_tree_built 1
set corners slow
source flow/setup_corners.tcl
read_spef -corner slow $results/6_final.spef

# STALL PATH
# The stall is the OR of both lanes' distance-six compares and the sum FIFO's
# registered ready, and it drives the enable of every frozen stage's clock gate.
set gate_enables [get_pins u_lane*u_icg/ENA]
puts "stall_path: [llength $gate_enables] clock gate enables in the lanes"
report_checks -corner slow -path_delay max -to $gate_enables -group_path_count 3 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

proc worst_line {label endpoints} {
  set path [lindex [find_timing_paths -path_delay max -to $endpoints -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL stall_path: $label: no timed path"
    return
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "stall_path: %s: worst slack %.1f ps, arrival %.1f ps, from %s to %s" $label \
    [get_property $path slack] [get_property $path arrival] $start $end]
}
worst_line "clock gate enables" $gate_enables

# DESCRIPTOR TAKE
# A context takes a queued descriptor in the cycle of the stall decision, so each lane's take
# reaches its queue's count and read pointer, and the take history, in the same cycle.
foreach lane {0 1} {
  set endpoints [get_pins -quiet [list "u_ray_input.g_queue\\\[$lane\\\].count*/D" \
    "u_ray_input.g_queue\\\[$lane\\\].read_pointer*/D" "u_ray_input.take_last\\\[$lane\\\]*/D"]]
  if {![llength $endpoints]} {
    puts "FAIL stall_path: lane $lane: no queue endpoints"
    continue
  }
  worst_line "lane $lane queue ([llength $endpoints] endpoints)" $endpoints
  report_checks -corner slow -path_delay max -to $endpoints -group_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
