# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps alternate in direction from M5 to M9, and every crossing of two adjacent
# layers gets a via array, so no via has to stack through a layer that runs the
# same way as its landing strap. The M6 and M8 offsets keep those straps off the
# banks' north and south edges: a strap across an edge takes partial via arrays
# from both the bank's M7 straps and the core's, and their cuts break the V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_m9_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default arrays put V6, V7 and V8 cuts closer than the spacing rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANK GRID
# A bank draws about three times the current density of the logic around it, all
# through its M4 rails, so it gets its own fine M5 straps and wide M7 straps. Over a
# bank M6 is the only layer that runs east, so the bank's own M6 straps, at twice the
# core's pitch, take the place of the core's there. The core M5 straps stop at the
# halo only on the pin edges; at the top and bottom edges they run on to the bank, or
# the rows just outside its halo lose their M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $bank_grid_halo_x 0 $bank_grid_halo_x 0]
add_pdn_stripe -grid banks -layer M5 -width $bank_m5_width -pitch $bank_m5_pitch -offset 0.5
add_pdn_stripe -grid banks -layer M6 -width $strap_m6_width -pitch [expr {2.0 * $strap_m6_pitch}] -offset $strap_m6_offset
add_pdn_stripe -grid banks -layer M7 -width $bank_m7_width -pitch $bank_m7_pitch -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen
