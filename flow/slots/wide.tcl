# WIDE SLOT
# The block's slot in the first accelerator floorplan, and the main line's layout: the DMA
# beside its north edge, the ray generator beside its west edge and the clock spine at its
# southwest corner.

# OUTLINE
set die_aspect 1.25               ;# width over height
set die_width 148.176             ;# the chip's slot, sized for release 1.0 at 52%
set die_height 118.530

# BANK SITES
# Each lane's banks stand in a row at the east end, lane 1 along the north edge and
# lane 0 along the south edge. The pins lie on the west edge. Bank 0 faces the logic,
# banks 1 and 2 face one channel, and bank 3 faces a channel along the east edge, so
# banks 1 and 3 are mirrored. Over a bank only M6 runs east, so a bank whose pins face
# away from the logic draws all its wires across itself.
proc bank_site {lane bank bank_width bank_height} {
  global die_width die_height core_margin_x bank_channel bank_back_gap bank_row_inset
  set x(3) [expr {$die_width - $core_margin_x - $bank_channel - $bank_width}]
  set x(2) [expr {$x(3) - $bank_back_gap - $bank_width}]
  set x(1) [expr {$x(2) - $bank_channel - $bank_width}]
  set x(0) [expr {$x(1) - $bank_back_gap - $bank_width}]
  set y(0) $bank_row_inset
  set y(1) [expr {$die_height - $bank_row_inset - $bank_height}]
  return [list $x($bank) $y($lane) [expr {$bank % 2 ? "MY" : "R0"}]]
}

# PLACEMENT REGIONS
# The brick port's handshake and count registers beside the middle of the north edge, where
# the brick pins meet: 20 um along the edge and 20 rows deep.
proc brick_control_box {} {
  global die_width die_height core_margin_y
  set core_top [expr {$die_height - $core_margin_y}]
  set middle [expr {$die_width / 2.0}]
  return [list [expr {$middle - 10.0}] [expr {$core_top - 5.4}] [expr {$middle + 10.0}] $core_top]
}

# PINS
# Frozen at the released abstract of the slot: flow/pins.tcl places them from pins/wide.map.

# CLOCK TREE
set sink_cluster_size 24          ;# registers on one leaf buffer
set sink_cluster_diameter 40      ;# um

# POWER
# SLVT cells with 40 ps of setup slack to spare go back to LVT after the ECO stage. Without it
# the SLVT share follows whether the route stage keeps its first setup repair, which in
# release 1.7 it did not (run record Wide slot of release 1.7 against release 1.5).
set vt_recovery_slack 40.0        ;# ps

# POWER GRID OFFSETS
set strap_m6_offset 1.500         ;# clear of the banks' north and south edges
set mesh_m8_offset 3.000          ;# clear of the banks' north and south edges

# SPARE GRID
set spare_columns 6
set spare_rows 4
