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
