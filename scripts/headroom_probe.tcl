# ROUTING HEADROOM PROBE
# A fresh global route of the final layout's netlist and placement, every repair, hold and spare
# cell in place and the routed wires taken away, with each layer adjustment that the flow sets
# raised by PROBE_OFFSET. The flow's own route settings are read from its own files, so neither a
# stricter flow setting nor a repair moved to another stage changes what this measures.
# Prints the overflow in the router's tracks over the adjusted capacity and the gcell edges that
# carry it, and exits 1 on any overflow.
source flow/settings.tcl
set probe_db $::env(PROBE_DB)
set probe_offset $::env(PROBE_OFFSET)
set probe_report $::env(PROBE_REPORT)
read_db $probe_db
set block [ord::get_db_block]

# ROUTED WIRES
# Signal wires go; supply wires, pins, blockages and the macros' obstructions stay.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
remove_fillers

# LAYER ADJUSTMENTS
# Every adjustment that the flow's layer settings make is raised by the offset on its way in.
rename set_global_routing_layer_adjustment flow_layer_adjustment
set probe_adjustments {}
proc set_global_routing_layer_adjustment {layers adjustment} {
  global probe_offset probe_adjustments
  set raised [expr {$adjustment + $probe_offset}]
  lappend probe_adjustments [format "%s %.2f" $layers $raised]
  flow_layer_adjustment $layers $raised
}
source flow/route_layers.tcl
if {![llength $probe_adjustments]} {
  error "headroom: the flow's layer settings set no adjustment"
}
source flow/bank_edges.tcl
source flow/overflow.tcl

# GLOBAL ROUTE, AS THE ROUTE STAGE STARTS IT
clear_overflow_markers
global_route -critical_nets_percentage 0 -congestion_iterations 100 \
  -congestion_report_file [file rootname $probe_report]_congestion.rpt -verbose
lassign [overflow_count headroom] tracks edges

set summary [format "headroom: %d tracks of overflow on %d gcell edges, adjustments %s (flow + %.2f), %d nets unrouted first, %s" \
  $tracks $edges [join $probe_adjustments {, }] $probe_offset $destroyed $probe_db]
set out [open $probe_report w]
puts $out $summary
close $out
puts $summary
if {$tracks > 0} {
  puts "FAIL headroom: $tracks tracks on $edges gcell edges"
  exit 1
}
puts "PASS headroom: no overflow"
