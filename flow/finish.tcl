source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design_input $results/5_eco.odb
set ::clock_tree_built 1
source flow/setup_corners.tcl

# FINAL DATABASE
write_db $results/6_final.odb
write_def $results/6_final.def

# ROUTING CHECK
drt::check_drc -output_file $reports/6_final_drc.rpt

# EXTRACTION
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}

# SLACK PER CORNER
set summary [open $reports/6_final_slack.rpt w]
foreach corner $corners {
  set line [format "%-5s setup wns %8.2f tns %10.2f  hold wns %8.2f tns %10.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $summary $line
  puts "finish: $line"
}
close $summary

# PATHS AND LIMITS
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/6_final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
# One corner at a time, because a report over both pairs the slow latest with the fast earliest.
file delete $reports/6_final_clock.rpt
foreach corner $corners {
  report_clock_skew -clock clk -corner $corner >> $reports/6_final_clock.rpt
  report_clock_latency -clock clk -corner $corner >> $reports/6_final_clock.rpt
}
report_design_area > $reports/6_final_area.rpt
report_cell_usage > $reports/6_final_cells.rpt

# HAND-OFF FILES
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_only [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_only] $results/6_final.v
write_sdc $results/6_final.sdc
