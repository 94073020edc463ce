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
set die_height [expr {[ord::dbu_to_microns [$die dy]]}]
foreach {region patterns} [pin_regions $die_width $die_height] {
  set_io_pin_constraint -region $region -pin_names [port_names $patterns]
}
