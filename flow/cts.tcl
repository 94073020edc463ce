source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design_input $results/3_place.odb
set port_hold_guard $port_hold_margin
source flow/setup_corners.tcl
source flow/scan.tcl
source flow/spares.tcl
set block [ord::get_db_block]

# TRUNK
# clk enters at the southwest corner. A chain of large buffers takes it to the die centre, on
# the stall line between the lanes, so that the tree below starts equally far from both lanes.
set die [$block getDieArea]
set centre_x [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set centre_y [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set entry_x [expr {[ord::dbu_to_microns [$port_box xMin]] + 0.5}]
set entry_y [expr {$core_margin_y + 1.0}]

set trunk_buffers 3
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_points {}
for {set step 0} {$step < $trunk_buffers} {incr step} {
  set share [expr {double($step) / ($trunk_buffers - 1)}]
  lappend trunk_points [list [expr {$entry_x + $share * ($centre_x - $entry_x)}] [expr {$entry_y + $share * ($centre_y - $entry_y)}]]
}

set trunk_net clk
set trunk_cells {}
foreach point $trunk_points {
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $trunk_net -location $point \
    -buffer_name clk_trunk -net_name clk_trunk]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend trunk_cells $buffer
  set trunk_net [[[$buffer findITerm Y] getNet] getName]
}
detailed_placement
foreach buffer $trunk_cells {
  $buffer setPlacementStatus FIRM
  set_dont_touch [$buffer getName]
  set_dont_touch [[[$buffer findITerm A] getNet] getName]
}
puts "cts: trunk of [llength $trunk_cells] $trunk_cell from the clk port to ($centre_x, $centre_y)"

# The trunk nets get double spacing against coupling. Their width stays, because ASAP7's cuts
# must be as wide as the metal and the router would write wider wires as tapers.
create_ndr -name clock_trunk -spacing *2
foreach buffer $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$buffer findITerm A] getNet] getName]
}

# TREE
# The tree is built from the port through the trunk, which it keeps, and balances the branches
# behind clock gates against the rest. The banks' read and write clocks come from their own
# clock gates, which are sinks of the register tree, so the banks need no tree of their own.
# The slot's file gives the leaf clusters' size and diameter.
set tree_root_cell BUFx16f_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_max_skew 40.0            ;# half the skew limit, the rest kept for routing
clock_tree_synthesis -root_buf $tree_root_cell -buf_list $tree_cells \
  -sink_clustering_size $sink_cluster_size -sink_clustering_max_diameter $sink_cluster_diameter \
  -max_skew $tree_max_skew -apply_ndr none

# CLOCK TREE BUILT
# Port budgets now count from the mean register arrival, so the mode's constraints are read again.
set ::clock_tree_built 1
read_sdc $mode_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed. They are stitched again over
# columns about as wide as the core over the chain count, so that each chain keeps to one stretch
# and runs from its latest clock leaf to its earliest.
estimate_parasitics -placement
set core_width [ord::dbu_to_microns [[$block getCoreArea] dx]]
set scan_column_width [expr {$core_width / $scan_chains}]
restitch_scan_chains $scan_chains $config_chain $scan_band_height $scan_column_width $scan_arrival_step \
  $results/4_scan_chains.txt

# REPAIR
set setup_margin 10.0
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Most hold repair falls on the scan paths from QN to the next SI. The delay cells, which the
# flow keeps out of logic, are freed for this repair alone.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
detailed_placement
check_placement

# SPARE FLOPS
spare_hold_clock

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/4_cts_tree.rpt
report_clock_latency -clock clk > $reports/4_cts_latency.rpt
report_clock_skew -clock clk >> $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/4_cts_hold.rpt
foreach corner $corners {
  puts "cts: $corner setup wns [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
}
report_wns > $reports/4_cts_slack.rpt
report_tns >> $reports/4_cts_slack.rpt
report_design_area > $reports/4_cts_area.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
