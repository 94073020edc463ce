# Where an M5 track lies inside a bank pin, the router drops a V4 onto it, and the via's M4
# enclosure reaches the bank's own supply rails just inside the edge. M5 is blocked for signal
# routing along both vertical edges of every bank, so the pins are entered on M4 from the channel.
# The blocks overlap the M5 straps, so they are taken out again before the database is written.
set pin_edge_outside 0.03
set pin_edge_inside 0.09
set bank_edge_blocks {}
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set outside [ord::microns_to_dbu $pin_edge_outside]
  set inside [ord::microns_to_dbu $pin_edge_inside]
  lappend bank_edge_blocks [odb::dbObstruction_create $block $m5 \
    [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]]
  lappend bank_edge_blocks [odb::dbObstruction_create $block $m5 \
    [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]]
}
