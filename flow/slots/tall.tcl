# TALL SLOT
# The engines' slot in the next accelerator floorplan, and the derivative's layout: the DMA
# beside its east edge, the ray generator below its south edge and the clock spine at its
# southwest corner. The plan's section Derivative for a tall slot derives the figures.

# OUTLINE
# 1 wide to 1.25 tall, the wide slot's area: 2,195 sites by 549 rows.
set die_aspect 0.8                ;# width over height
set die_width 118.530
set die_height 148.230

# BANK SITES
# The banks keep their orientation, since a macro is not turned against the routing directions.
# Each lane's four banks stand in a row at the east end of its half, lane 0 along the south edge
# and lane 1 along the north edge, beside the brick pins on the east edge. Bank 0 faces the
# logic, banks 1 and 2 face one channel, and bank 3 faces a channel along the east edge, so
# banks 1 and 3 are mirrored. The row leaves 41 um of core west of it and 31 um between it and
# the centre line.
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
# The brick port's handshake and count registers beside the middle of the east edge, where the
# brick pins meet: 20 um along the centre line and 20 rows, as in the wide slot.
proc brick_control_box {} {
  global die_width die_height core_margin_x
  set core_right [expr {$die_width - $core_margin_x}]
  set middle [expr {$die_height / 2.0}]
  return [list [expr {$core_right - 20.0}] [expr {$middle - 2.7}] $core_right [expr {$middle + 2.7}]]
}

# PINS
# Frozen at the released abstract of the slot: flow/pins.tcl places them from pins/tall.map.

# CLOCK TREE
# On the frozen pins the workload power missed its goal of 84.6 mW. Of the tried clusters, 24
# registers within 50 um drew the least (run record Power in release 1.7).
set sink_cluster_size 24          ;# registers on one leaf buffer
set sink_cluster_diameter 50      ;# um

# SCAN CHAINS AND POWER
# Arrival bins of 10 ps when the chains are stitched again after the tree, which shortens the
# scan wire that the flops drive in the functional mode, and SLVT cells with 40 ps of setup
# slack to spare go back to LVT after the ECO stage.
set scan_arrival_step 10.0        ;# ps, within the 28 ps from a flop's clock to its QN
set vt_recovery_slack 40.0        ;# ps

# POWER GRID OFFSETS
set strap_m6_offset 1.500         ;# clear of the banks' north and south edges
set mesh_m8_offset 3.000          ;# clear of the banks' north and south edges

# SPARE GRID
# 4 columns by 6 rows: with the wide slot's 6 by 4, a point at the south edge lies 32.4 um from
# every kind.
set spare_columns 4
set spare_rows 6
