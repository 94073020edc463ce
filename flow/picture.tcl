source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/$bank_master.lef
read_def $::env(PICTURE_DEF)

# The picture shows the cells, the banks and the clock network. Supply and signal wires would
# cover the die, and display controls need the GUI, so they are taken out of this session's copy
# of the layout, and M9, which holds only the supply pins, is hidden.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# About 600 pixels across the die.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$die_width / 600.0}] -display_option {Layers/M9 false} $::env(PICTURE_PNG)
