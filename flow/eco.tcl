source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design_input $results/5_route.odb
set ::clock_tree_built 1
set port_hold_guard $port_hold_margin
source flow/setup_corners.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed database is extracted here, so the repair sees the wires it will change.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $results/5_eco_before.spef
}
set read_from [list "extraction of $design_input"]
puts "eco: parasitics from [join $read_from {, }]"
foreach corner $corners {
  puts "eco: before $corner setup wns [worst_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
}

# CELLS BEFORE THE ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
set setup_margin 5.0
remove_fillers
source flow/route_layers.tcl
source flow/bank_edges.tcl
source flow/overflow.tcl
clear_overflow_markers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# The delay cells are freed for hold repair alone, as at the clock tree stage.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# HOLD CELLS OFF LONG PATHS
source flow/hold_branches.tcl
set long_path_slack 150.0
set rewired [move_hold_chains $long_path_slack $hold_margin]
repair_design
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
detailed_placement
check_placement

# CHANGED NETS
# Every net on a cell that is new, moved or resized loses its wires, so that the router
# connects it afresh to the pins where they now are.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $rewired]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
stop_on_overflow eco

# DETAILED ROUTE
# Routing is the one step that takes eight threads.
set_thread_count 8
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
set_thread_count $thread_count
foreach obstruction $bank_edge_blocks {
  odb::dbObstruction_destroy $obstruction
}
set antenna_violations [check_antennas -report_file $reports/5_eco_antenna.rpt]
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations, see $reports/5_eco_antenna.rpt"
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

# ECO DATABASE
write_db $results/5_eco.odb
write_def $results/5_eco.def
drt::check_drc -output_file $reports/5_eco_check_drc.rpt

# SLACK AFTER THE ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $results/5_eco.spef
  puts "eco: after $corner setup wns [worst_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
}

# THRESHOLD VOLTAGE RECOVERY
# A slot short of power takes SLVT cells back to LVT where every path through them keeps more
# setup slack than vt_recovery_slack (a setting of the slot), one cell at a time on the extracted
# layout. Both flavours share footprint and pins, so no wire changes. The clock network, the
# spares and the flops keep their cells.
if {$vt_recovery_slack > 0} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]] || [$master isSequential]} continue
    if {[string match spare_* [$inst getName]]} continue
    set lvt [[ord::get_db] findMaster "[string range [$master getName] 0 end-2]L"]
    if {$lvt eq "NULL"} continue
    set outputs {}
    set clocked [string match clk* [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK"} { set clocked 1 }
      if {[$iterm isOutputSignal]} { lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    if {$clocked || [llength $outputs] == 0} continue
    lappend candidates [list [$inst getName] $lvt $outputs]
  }
  set swapped 0
  proc output_slack {outputs} {
    set worst 1e9
    foreach pin $outputs {
      set slack [get_property [get_pins $pin] slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
  }
  foreach candidate $candidates {
    lassign $candidate name lvt outputs
    set inst [$block findInst $name]
    if {[output_slack $outputs] < $vt_recovery_slack} continue
    set slvt [$inst getMaster]
    $inst swapMaster $lvt
    if {[output_slack $outputs] < $vt_recovery_slack} {
      $inst swapMaster $slvt
      continue
    }
    incr swapped
  }
  foreach corner $corners {
    puts "eco: $swapped of [llength $candidates] SLVT cells to LVT, $corner setup wns [worst_slack -max -corner $corner] hold wns [worst_slack -min -corner $corner]"
  }
  write_db $results/5_eco.odb
  write_def $results/5_eco.def
}
