# SLOT TARGETS
# The chip's slots for the block, as the checks hold them: die size in um, width over height,
# and the pin groups. A group is an edge, a span along it in um from the die's lower-left corner
# (both ends inside, w and h for the die's width and height, * for the whole edge) and its port
# patterns. A port takes the first group that matches it.
set slot_targets {
  wide {
    size {148.176 118.530}
    ratio 1.25
    pins {
      left   *              {ray_t* sum_t*}
      top    {0 w/2}        {brick_in_t*}
      top    {w/2 w}        {brick_out_t*}
      bottom {0 8.052}      {clk}
      bottom {8.052 16.0}   {rst_n cfg_rst_n}
      bottom {16.0 0.45*w}  {cfg_clk cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
      bottom {0.55*w w}     {scan_*}
    }
  }
  tall {
    size {118.530 148.230}
    ratio 0.8
    pins {
      bottom {8.052 w}      {ray_t* sum_t*}
      right  {0 h/2}        {brick_in_t*}
      right  {h/2 h}        {brick_out_t*}
      bottom {0 8.052}      {clk}
      left   {0 0.45*h}     {cfg_clk cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
      left   {0.45*h 0.55*h} {rst_n cfg_rst_n}
      left   {0.55*h h}     {scan_*}
    }
  }
}

# The slot that make names in CHECK_SLOT, with its pin groups as regions edge:start-end in um
proc slot_target {} {
  global slot_targets
  if {![info exists ::env(CHECK_SLOT)] || $::env(CHECK_SLOT) eq ""} {
    error "CHECK_SLOT is not set"
  }
  set slot $::env(CHECK_SLOT)
  if {![dict exists $slot_targets $slot]} {
    error "CHECK_SLOT is '$slot', not one of [dict keys $slot_targets]"
  }
  set target [dict get $slot_targets $slot]
  lassign [dict get $target size] width height
  set regions {}
  foreach {edge span patterns} [dict get $target pins] {
    if {$span ne "*"} {
      set bounds [lmap term $span { format %.4f [expr [string map [list w $width h $height] $term]] }]
      set span [join [lmap bound $bounds { regsub {\.?0+$} $bound "" }] -]
    }
    lappend regions $edge:$span $patterns
  }
  return [dict create slot $slot width $width height $height ratio [dict get $target ratio] regions $regions]
}
