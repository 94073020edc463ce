source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design_input $results/4_cts.odb
set ::clock_tree_built 1
set port_hold_guard $port_hold_margin
source flow/setup_corners.tcl
source flow/overflow.tcl

# LAYERS
source flow/route_layers.tcl

# BANK PIN EDGES
source flow/bank_edges.tcl

# GLOBAL ROUTE
# The first route must end without overflow too, so that a later change of the netlist has
# tracks to take.
clear_overflow_markers
global_route -critical_nets_percentage 0 -congestion_iterations 100 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
stop_on_overflow "route (first global route)"

# REPAIR
# The estimates on the global routes follow the extraction rules where the router takes them
# (ROUTE_ESTIMATES). From the layer values alone they put the clock 18 ps later at the registers
# than extraction does, up to 35 ps, and hold repair padded paths between clock gates that the
# routed tree never needed.
set setup_margin 5.0
if {[info exists ::env(ROUTE_ESTIMATES)]} { source $::env(ROUTE_ESTIMATES) }
estimate_parasitics -global_routing
foreach corner $corners {
  puts "route: global route $corner setup wns [worst_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
}
clear_overflow_markers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# The delay cells are freed for hold repair alone, as at the clock tree stage.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt

estimate_parasitics -global_routing
foreach corner $corners {
  puts "route: repaired $corner setup wns [worst_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
write_db $results/5_1_grt.odb
stop_on_overflow route

# DETAILED ROUTE
# Routing is the one step that takes eight threads.
set_thread_count 8
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
set_thread_count $thread_count
foreach obstruction $bank_edge_blocks {
  odb::dbObstruction_destroy $obstruction
}

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules and the kit has no diode cell, so the check
# is kept to see that nothing is reported, and a report of any violation stops the stage.
set antenna_violations [check_antennas -report_file $reports/5_2_route_antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations, see $reports/5_2_route_antenna.rpt"
}

# FILL
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE
# The database and the DEF are written ahead of any extraction, which drops the router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def
