proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[ord::dbu_to_microns [$die dx]]}]
set half [expr {$die_width / 2.0}]
set corner_end [expr {$core_margin_x + $clock_corner_span}]

# WEST EDGE
set_io_pin_constraint -region left:* -pin_names [port_names {ray_t* sum_t*}]

# NORTH EDGE
set_io_pin_constraint -region top:0-$half -pin_names [port_names {brick_in_t*}]
set_io_pin_constraint -region top:$half-$die_width -pin_names [port_names {brick_out_t*}]

# SOUTH EDGE
set_io_pin_constraint -region bottom:0-$corner_end -pin_names clk
set_io_pin_constraint -region bottom:$corner_end-$reset_span -pin_names {rst_n cfg_rst_n}
set_io_pin_constraint -region bottom:$reset_span-[expr {0.45 * $die_width}] -pin_names [port_names {cfg_clk cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]
set_io_pin_constraint -region bottom:[expr {0.55 * $die_width}]-$die_width -pin_names [port_names {scan_*}]
