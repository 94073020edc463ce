# SPECIFICATION
set compute_period 833.0
set config_period 4000.0

# INTERFACES
# Outside delays of the specification, counted from the clock arrival at the block's reference
# register. The first interface that names or matches a port takes it. A reset has no outside
# delay but the block's maximum-delay bound of one compute period.
set interfaces [list \
  descriptors {ray_t*} clk 375.0 \
  sums {sum_t*} clk 375.0 \
  "brick load" {brick_in_t*} clk 470.0 \
  "brick unload" {brick_out_t*} clk 470.0 \
  "register port" {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} cfg_clk 1800.0 \
  "scan chain 15" {scan_in[15] scan_out[15]} cfg_clk [expr {0.3 * $config_period}] \
  "scan chains 0 to 14" {scan_in* scan_out*} clk [expr {0.3 * $compute_period}] \
  "compute reset" {rst_n} clk reset \
  "configuration reset" {cfg_rst_n} cfg_clk reset]

# PORTS WITHOUT A CHECK
# port, check left out and reason
set unchecked {
  clk           {all  "compute clock, whose tree the view holds"}
  cfg_clk       {all  "configuration clock, whose tree the view holds"}
  rst_n         {hold "asynchronous at the pin and synchronized inside, so the block bounds its delay and checks no hold"}
  cfg_rst_n     {hold "asynchronous at the pin and synchronized inside, so the block bounds its delay and checks no hold"}
  scan_en       {all  "held at 0 by case analysis in the functional mode that the views are written in"}
  cfg_addr[0]   {all  "the register port ignores the byte offset, so the pin drives nothing"}
  cfg_addr[1]   {all  "the register port ignores the byte offset, so the pin drives nothing"}
  ray_tdata[95] {all  "reserved descriptor bit, ignored, so the pin drives nothing"}
}

proc skipped {name} {
  global unchecked
  if {![dict exists $unchecked $name]} {
    return ""
  }
  lindex [dict get $unchecked $name] 0
}

# WRAPPER
# A top module whose ports connect straight to one instance of the block.
proc write_wrapper {path directions indices} {
  set wrapper [open $path w]
  puts $wrapper "module toplevel ([join [dict keys $directions] {, }]);"
  dict for {base bits} $indices {
    set range ""
    if {[lindex $bits 0] ne ""} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $wrapper "  [dict get $directions $base] $range$base;"
  }
  puts $wrapper "  projector u_projector ([join [lmap base [dict keys $directions] {string cat . $base ( $base )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
}

proc port_interface {name} {
  global interfaces
  foreach {interface patterns clock delay} $interfaces {
    foreach pattern $patterns {
      if {$name eq $pattern || [string match $pattern $name]} {
        return $interface
      }
    }
  }
  return ""
}

# CLOCK REFERENCE
# The block's port budgets count from the clock arrival at one register of each clock, late for
# the launch of a setup path and the capture of a hold path, early for the others. The hand-off
# gives these arrivals a corner, in ps from the block's clock pin.
proc read_clock_reference {path} {
  set reference {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\w+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$} $line -> clock late early pin] || $late < $early} {
      close $file
      error "$path: cannot read '$line'"
    }
    dict set reference $clock [list late $late early $early pin $pin]
  }
  close $file
  return $reference
}

# UNCERTAINTY
# {clock {setup ps hold ps}} as sdc/clocks.sdc sets it.
proc clock_uncertainty {} {
  set uncertainty {}
  set clocks_sdc [open sdc/clocks.sdc]
  foreach line [split [read $clocks_sdc] "\n"] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks (\w+)\]} $line -> check value clock]} {
      dict set uncertainty $clock $check $value
    }
  }
  close $clocks_sdc
  return $uncertainty
}
