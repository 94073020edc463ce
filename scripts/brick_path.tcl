source flow/settings.tcl
set results $::env(RESULTS_DIR)
set design_input $results/6_final.odb
set ::clock_tree_built 1
set corners slow
source flow/setup_corners.tcl
read_spef -corner slow $results/6_final.spef

# BRICK PORT HANDSHAKE
# The unload's ready input into the brick port's buffer count, at the slow corner: the worst path
# of release 1.5, and the reason for the brick port's placement region.
set endpoints [get_pins -quiet {u_brick_port.buffer_count*/D}]
set path [lindex [find_timing_paths -path_delay max -from [get_ports brick_out_tready] -to $endpoints \
  -group_path_count 1] 0]
if {![llength $endpoints] || $path eq ""} {
  puts "FAIL brick_path: no timed path from brick_out_tready to the buffer count"
  exit 1
}
puts [format "brick_path: worst slack %.1f ps, arrival %.1f ps, from brick_out_tready to %s" \
  [get_property $path slack] [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
report_checks -corner slow -path_delay max -from [get_ports brick_out_tready] -to $endpoints \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
