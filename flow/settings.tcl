# DESIGN
set design_name projector
set thread_count 4

# FLOORPLAN
set die_aspect 1.25               ;# width over height
set core_utilization 0.52
set die_width 148.176             ;# the chip's slot, sized for 1.0 at 52%
set die_height 118.530
set core_margin_x 2.052           ;# 38 sites
set core_margin_y 2.160           ;# 8 rows
set site_name asap7sc7p5t
set bank_master fakeregfile_128x64
set bank_row_inset 10.0           ;# bank row to the lane's outer die edge
set bank_east_band 6.0            ;# at least, for the brick bus down the east side
set bank_channel 12.0             ;# in front of a pin edge that faces east
set bank_back_gap 4.0             ;# between two back edges
set macro_halo 2.0                ;# keep-out ring around each macro
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 24.0

# PLACEMENT REGIONS
set brick_control_span 10.0       ;# either side of the middle of the north edge
set brick_control_depth 5.4       ;# 20 rows

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_corner_span 6.0         ;# clk and the resets lie this close to the southwest corner
set reset_span 16.0

# Port groups and their edge spans, as the pin placer's regions in um. The placer counts
# both ends of a span as inside, and the floorplan check reads the same list in the same
# way, so the midpoint of the north edge is open to both brick groups.
proc pin_regions {die_width} {
  global core_margin_x clock_corner_span reset_span
  set half [expr {$die_width / 2.0}]
  set corner_end [expr {$core_margin_x + $clock_corner_span}]
  return [list \
    left:* {ray_t* sum_t*} \
    top:0-$half {brick_in_t*} \
    top:$half-$die_width {brick_out_t*} \
    bottom:0-$corner_end {clk} \
    bottom:$corner_end-$reset_span {rst_n cfg_rst_n} \
    bottom:$reset_span-[expr {0.45 * $die_width}] {cfg_clk cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} \
    bottom:[expr {0.55 * $die_width}]-$die_width {scan_*}]
}

# POWER
set rail_width 0.018
set strap_m5_width 0.120
set strap_m5_pitch 5.400
set strap_m6_width 0.160
set strap_m6_pitch 5.400
set strap_m6_offset 1.500         ;# clear of the banks' north and south edges
set strap_m7_width 0.544
set strap_m7_pitch 10.800
set mesh_width 1.600
set mesh_pitch 12.000
set mesh_m8_offset 3.000          ;# clear of the banks' north and south edges
set mesh_m9_pitch 6.000           ;# half the M8 pitch, for the banks' drop
set bank_m5_width 0.120
set bank_m5_pitch 2.000           ;# four straps of each net over a bank
set bank_m7_width 0.544
set bank_m7_pitch 4.000           ;# two straps of each net over a bank
set bank_grid_halo_x 2.0          ;# core straps stop this far from a bank's pin edges

# ROUTING
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set power_layers {M8 M9}

# PLACEMENT
set place_density 0.62
set place_setup_margin 35.0
set scan_chains 16
set config_chain 15               ;# the chain that holds the cfg_clk flops
set scan_band_height 4.32         ;# 16 rows, for stitching by location

# SPARE CELLS
# Groups on a grid over the core, each with every kind that a metal-only change may need.
# The plan's section Spare cells derives the kinds, the counts and the distance bound.
set spare_columns 6
set spare_rows 4
set spare_gates {INVx2 4 NAND2x1 3 NOR2x1 3 AND2x2 2 OR2x2 2 AO22x1 2 OA22x2 1 AO21x1 1 OA21x2 1 XOR2x1 1 BUFx4 1 BUFx8 1 HB2xp67 1}
set spare_flops 2
set spare_flop_master SDFHx1
set spare_clock_gate_master ICGx1
set spare_tie_master TIELOx1
set spare_tie_fanout 12           ;# inputs on one tie cell
set spare_group_rows 4
set spare_bound 32.0              ;# um, as a wire runs, from any point of the core to a spare of each kind
set spare_suffix _ASAP7_75t_L
