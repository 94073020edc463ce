# PLACEMENT REGIONS
# In the wide slot the placer put the brick port's handshake and count registers at the south
# edge and the reset synchronizer that gates two of its outputs near the southwest corner, 110
# to 130 um from their pins on the north edge.
proc hold_in_region {name patterns x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "region $name: no instance matches [join $patterns {, }]"
  }
  puts [format "regions: %s holds %d instances in (%.1f %.1f) to (%.1f %.1f)" $name $count $x1 $y1 $x2 $y2]
}

# BRICK PORT CONTROL, BESIDE THE BRICK PINS
# The slot's file places the region where the brick pins meet. The global placer closes a
# region to every cell outside it, so only the registers and gates that the handshake pins
# reach go in, and their logic stays free around them.
set brick_control {
  u_brick_port.state* u_brick_port.beat* u_brick_port.in_flight* u_brick_port.buffer_*
  u_brick_port.read_valid* u_brick_port.read_last* u_brick_port.read_lane* u_brick_port.out_valid*
  u_brick_port.out_last* u_brick_port.in_valid* u_brick_port.in_taken* u_brick_port.in_ready*
  u_brick_port.in_last* u_brick_port.framing* u_brick_port.busy_command* u_brick_port.brick_read*
  u_brick_port.brick_write\$* u_brick_port.brick_write\[* u_brick_port.u_out_gate.* u_brick_port.u_in_gate.*
  u_rst_sync.*
}
hold_in_region brick_control $brick_control {*}[brick_control_box]


# ROUTING CORRIDORS
# A slot whose file defines routing_corridors gets a soft blockage with a density cap over each
# of its boxes for the global placements, so that a bus that crosses the core there finds tracks
# among fewer cells. The place stage removes them after its last global placement: a DEF cannot
# hold a blockage that is both soft and partial, and later stages place only repair cells.
set routing_corridor_blockages {}
if {[llength [info procs routing_corridors]]} {
  foreach {x1 y1 x2 y2 density} [routing_corridors] {
    set corridor [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] \
      [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $corridor setSoft
    $corridor setMaxDensity $density
    lappend routing_corridor_blockages $corridor
    puts [format "regions: routing corridor (%.1f %.1f) to (%.1f %.1f) at %.0f%% density" $x1 $y1 $x2 $y2 $density]
  }
}

proc remove_routing_corridors {} {
  global routing_corridor_blockages
  foreach corridor $routing_corridor_blockages {
    odb::dbBlockage_destroy $corridor
  }
  set routing_corridor_blockages {}
}
