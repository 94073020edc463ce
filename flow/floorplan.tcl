source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design_input $::env(NETLIST)
source flow/setup.tcl
set block [ord::get_db_block]

# DIE SIZE
# The chip gives the block a fixed slot, which release 1.0 sized for its netlist at the
# starting utilization. The floorplan check judges how this netlist fills it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2.0 * $core_margin_x) * ($die_height - 2.0 * $core_margin_y)}]
puts [format "floorplan: cells %.1f um2, banks %.1f um2, die %.3f x %.3f um, %.2f%% of the core" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
foreach {layer pitch} {M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064} {
  set offset [expr {$pitch / 4.0}]
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}
foreach layer {M8 M9} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# BANKS
# The slot's file gives each bank its site and orientation.
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster $bank_master] getHeight]]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set name [$inst getName]
  if {![regexp {u_lane([01]).*u_bank([0-3])} $name -> lane bank]} {
    error "$name: no lane and bank in its name"
  }
  lassign [bank_site $lane $bank $bank_width $bank_height] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr placed
}
if {$placed != 8} {
  error "found $placed banks, expected 8"
}

# TAPS AND KEEP-OUTS
# Rows are cut a halo's width around every bank, which keeps cells off its edges.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source flow/pdn.tcl

# PINS
source flow/pins.tcl

# REPORTS
report_design_area > $reports/2_floorplan_area.rpt
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
