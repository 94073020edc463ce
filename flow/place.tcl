source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design_input $results/2_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
source flow/route_layers.tcl
source flow/spares.tcl

# SCAN SWAP
swap_scan_flops

# FIRST PLACEMENT
# The wide slot's first placement leaves the fixed pins out. With them in, its ray queue spread
# along the west edge beside its 128 inputs, the sum output FIFO ended 50 um north of its pins,
# and the routing headroom probe found 17 tracks of overflow between them (run record Wide slot
# of release 1.7 against release 1.5). The tall slot keeps its pins in (flow/slots/tall.tcl).
source flow/regions.tcl
if {$first_place_skip_io} {
  global_placement -skip_io -density $place_density
} else {
  global_placement -density $place_density
}

# SPARE CELLS
create_spares

# SCAN STITCH
stitch_scan_chains $scan_chains $config_chain $scan_band_height $results/scan_chains.txt

# PORT BUFFERS
# Every port that switches gets its own buffer, so that the outside load and
# driver meet one known cell.
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
remove_routing_corridors
estimate_parasitics -placement
repair_design

# A few weak adder cells drive placed wires that synthesis did not foresee,
# so setup is repaired once here rather than left to the clock tree stage.
# The margin is what the 1.0 layout's paths lost, at the median, from here
# to the routed database.
repair_timing -setup -setup_margin $place_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded > $reports/3_place_setup.rpt
report_worst_slack -max > $reports/3_place_slack.rpt
report_wns >> $reports/3_place_slack.rpt
report_tns >> $reports/3_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area > $reports/3_place_area.rpt
report_cell_usage > $reports/3_place_cells.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells [list $tap_master] $results/3_place.v
