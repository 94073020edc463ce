source flow/settings.tcl
set results $::env(RESULTS_DIR)
set out_dir $::env(PATHS_DIR)
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "place"}]
set corners slow
if {$stage eq "final"} {
  set design_input $results/6_final.odb
  set ::clock_tree_built 1
} else {
  set design_input $results/3_place.odb
}
if {[info exists ::env(PATHS_SDC)]} {
  set mode_sdc $::env(PATHS_SDC)
}
source flow/setup_corners.tcl
file mkdir $out_dir

# MODE
# The flow leaves scan_en free. The functional view holds it at 0, as the sign-off's func mode does.
set view [expr {[info exists ::env(PATHS_VIEW)] ? $::env(PATHS_VIEW) : "func"}]
if {$view eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  unset_case_analysis [get_ports scan_en]
}
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $results/6_final.spef
} else {
  estimate_parasitics -placement
}

# SUMMARY
set summary [open $out_dir/summary.txt w]
puts $summary "stage $stage, view $view"
puts $summary "worst slack [sta::format_time [sta::worst_slack_cmd max] 2] ps"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 2] ps"
close $summary

# NEAR-FAILING ENDPOINTS
set slack_limit [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 30.0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit \
  -sort_by_slack -format json -fields {cap slew fanout} > $out_dir/near.json
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit \
  -sort_by_slack -format end > $out_dir/near_end.rpt

# EVERY ENDPOINT UNDER A WIDER LIMIT
# For comparing one endpoint across layouts.
set wide_limit [expr {[info exists ::env(PATHS_WIDE)] ? $::env(PATHS_WIDE) : 300.0}]
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $wide_limit \
  -format end > $out_dir/wide_end.rpt

# PORT PATHS
foreach {name ports direction} {
  ray_in {ray_tdata* ray_tvalid} from
  sum_ready {sum_tready} from
  ray_ready {ray_tready} to
  sum_out {sum_tdata* sum_tvalid} to
  brick_in {brick_in_tdata* brick_in_tvalid brick_in_tlast brick_out_tready} from
  brick_out {brick_in_tready brick_out_tdata* brick_out_tvalid brick_out_tlast} to
} {
  report_checks -path_delay max -$direction [get_ports $ports] -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $out_dir/port_$name.rpt
  report_checks -path_delay max -$direction [get_ports $ports] -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $out_dir/port_${name}_end.rpt
}

# STALL PATH
# The stall freezes every clock gate of the lanes and the banks' read enables.
set stall_ends [concat [get_pins u_lane*u_icg/ENA] [get_pins u_lane*u_ram.u_macro/ren_in]]
puts "stage_paths: [llength $stall_ends] gate and read enables in the lanes"
report_checks -path_delay max -to $stall_ends -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $out_dir/stall.rpt
report_checks -path_delay max -to $stall_ends -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $out_dir/stall_end.rpt

# NAMED PATHS
# A line holds a startpoint and an endpoint pin, or an endpoint alone, and each is reported in full.
proc pins_named {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}
if {[info exists ::env(PATHS_PAIRS)]} {
  set pairs [open $::env(PATHS_PAIRS)]
  set index 0
  while {[gets $pairs line] >= 0} {
    set options {}
    if {[llength $line] == 2} {
      lappend options -from [pins_named [lindex $line 0]]
    } elseif {[llength $line] != 1} {
      continue
    }
    lappend options -to [pins_named [lindex $line end]]
    incr index
    report_checks -path_delay max {*}$options -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 > $out_dir/path_$index.rpt
    report_checks -path_delay max {*}$options -format json -fields {cap slew fanout} > $out_dir/path_$index.json
  }
  close $pairs
}
