# DESIGN
set design_name projector
set thread_count 4

# FLOORPLAN
# The outline, bank sites, pin regions, placement regions, grid offsets and spare grid follow
# the chip's slot for the block, and are set in the slot's own file (SLOTS, at the end).
set core_utilization 0.52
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

# PINS
# The layers of the edge pins, east and west edges on M4 and north and south edges on M5, as the
# released abstracts have them. The pin map gives each pin its layer; the top-level check holds
# each edge to its layer.
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set rail_width 0.018
set strap_m5_width 0.120
set strap_m5_pitch 5.400
set strap_m6_width 0.160
set strap_m6_pitch 5.400
set strap_m7_width 0.544
set strap_m7_pitch 10.800
set mesh_width 1.600
set mesh_pitch 12.000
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

# HOLD REPAIR
# Hold repair pads only the ends that miss the margin. A router whose repair also keeps slack in
# hand at ends that meet it takes the option that stops this from the tool setup.
set hold_margin 5.0                ;# ps, at the clock tree, route and ECO stages
set port_hold_margin 10.0          ;# ps more at the input ports, for the views' reading

# POWER RECOVERY
set vt_recovery_slack 0.0          ;# ps of setup slack that an SLVT cell must keep as LVT, 0 for none
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

# PLACEMENT
set place_density 0.62
set first_place_skip_io 1         ;# the first placement leaves the fixed pins out
set place_setup_margin 35.0
set scan_chains 16
set config_chain 15               ;# the chain that holds the cfg_clk flops
set scan_band_height 4.32         ;# 16 rows, for stitching by location
set scan_arrival_step 5.0          ;# ps, bins of clock arrival when the chains are stitched again

# SPARE CELLS
# Groups on a grid over the core (a setting of the slot), each with every kind that a metal-only
# change may need. The plan's section Spare cells derives the kinds, the counts and the distance
# bound.
set spare_gates {INVx2 4 NAND2x1 3 NOR2x1 3 AND2x2 2 OR2x2 2 AO22x1 2 OA22x2 1 AO21x1 1 OA21x2 1 XOR2x1 1 BUFx4 1 BUFx8 1 HB2xp67 1}
set spare_flops 2
set spare_flop_master SDFHx1
set spare_clock_gate_master ICGx1
set spare_tie_master TIELOx1      ;# the gates' inputs
set spare_enable_tie_master TIEHIx1 ;# the clock gate's enable and the flops' data inputs
set spare_tie_fanout 12           ;# inputs on one tie cell
set spare_group_rows 4
set spare_bound 32.0              ;# um, as a wire runs, from any point of the core to a spare of each kind
set spare_suffix _ASAP7_75t_L

# SLOTS
# The chip's slot for the block: wide (148.176 by 118.530 um, the main line) or tall (the
# derivative). The make files name it in SLOT, and a check may name another settings file for
# the slot in SLOT_SETTINGS.
set slot [expr {[info exists ::env(SLOT)] && $::env(SLOT) ne "" ? $::env(SLOT) : "wide"}]
set slot_settings [expr {[info exists ::env(SLOT_SETTINGS)] && $::env(SLOT_SETTINGS) ne "" ? $::env(SLOT_SETTINGS) : "flow/slots/$slot.tcl"}]
if {![file isfile $slot_settings]} {
  error "slot $slot: no settings file $slot_settings"
}
source $slot_settings
