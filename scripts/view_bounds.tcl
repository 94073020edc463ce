proc stop {message} {
  puts "FAIL: $message"
  puts "FAIL view bounds: stopped"
  exit 1
}

# INPUTS
# The block side times the routed layout, the view side a wrapper around the hand-off view, both
# at one corner and with the same constraints. Each writes a line per port.
foreach name {VIEW_BOUNDS_SIDE VIEW_BOUNDS_CORNER VIEW_BOUNDS_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set side $::env(VIEW_BOUNDS_SIDE)
set bounds_corner $::env(VIEW_BOUNDS_CORNER)
set out_path $::env(VIEW_BOUNDS_OUT)
if {$side ni {block view} || $bounds_corner ni {ss ff}} {
  stop "VIEW_BOUNDS_SIDE '$side' or VIEW_BOUNDS_CORNER '$bounds_corner' is not known"
}
source scripts/toplevel_common.tcl

# DESIGN
if {$side eq "block"} {
  source flow/settings.tcl
  set design_input $::env(RESULTS_DIR)/6_final.odb
  set ::clock_tree_built 1
  set corners [dict get {ss slow ff fast} $bounds_corner]
  set mode_sdc sdc/clocks.sdc
  foreach path [list $design_input $::env(RESULTS_DIR)/6_final.spef] {
    if {![file isfile $path]} {
      stop "$path is missing"
    }
  }
  source flow/setup_corners.tcl
  read_spef -corner $corners $::env(RESULTS_DIR)/6_final.spef
} else {
  foreach name {VIEW_BOUNDS_LEF VIEW_BOUNDS_LIB} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      stop "$name does not name a file"
    }
  }
  if {[catch {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_BOUNDS_LEF)
    read_liberty $::env(VIEW_BOUNDS_LIB)
  } message]} {
    stop "reading the views: $message"
  }
  set master [[ord::get_db] findMaster projector]
  if {$master eq "NULL" || $master eq ""} {
    stop "$::env(VIEW_BOUNDS_LEF) has no macro projector"
  }
  set directions {}
  set indices {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index ""
    }
    dict set directions $base [string tolower [$mterm getIoType]]
    dict lappend indices $base $index
  }
  set wrapper_path [file rootname $out_path].v
  write_wrapper $wrapper_path $directions $indices
  if {[catch {
    read_verilog $wrapper_path
    link_design toplevel
  } message]} {
    stop "linking the wrapper: $message"
  }
  read_sdc sdc/clocks.sdc
}

# CONSTRAINTS
# The mode's clocks, case analysis, derates and the resets' hold exceptions, with every port
# delay at zero from its clock pin. No driving cells, as the views are written without them.
# The loads of the constraints are kept to be scaled for each condition below.
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_case_analysis 0 [get_ports scan_en]
set loads {}
foreach {path pattern} {sdc/ports.sdc {^set_load\s} sdc/crossings.sdc {^set_false_path -hold -from \[get_ports}} {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp $pattern $line]} continue
    if {$path ne "sdc/ports.sdc"} {
      eval $line
    } elseif {[regexp {^set_load\s+([0-9.]+)\s+(\S.*)$} $line -> load objects]} {
      lappend loads $load $objects
    } else {
      stop "sdc/ports.sdc: cannot read '$line'"
    }
  }
  close $file
}
if {![llength $loads]} {
  stop "sdc/ports.sdc sets no load"
}
if {$side eq "block"} {
  source sdc/derates.sdc
}
set uncertainty [clock_uncertainty]
foreach clock {clk cfg_clk} {
  foreach check {setup hold} {
    if {![dict exists $uncertainty $clock $check]} {
      stop "sdc/clocks.sdc sets no $check uncertainty on $clock"
    }
  }
}
set clock_of {}
foreach port [get_ports *] {
  set name [get_name $port]
  set interface [port_interface $name]
  if {$interface eq ""} continue
  foreach {candidate patterns clock delay} $interfaces {
    if {$candidate eq $interface} break
  }
  dict set clock_of $name $clock
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $port
  } else {
    set_output_delay 0.0 -clock $clock $port
  }
}

# CONDITIONS
# Slew on every input, the clocks included, and a factor on the constraints' loads. The sharp
# edge is the constraints' driving cell into a light port (13 to 16 ps at SS), the slow one the
# same cell into the heaviest port (96 ps at SS). Neither slew is a point of the views' tables,
# so the top level's interpolation between points is checked as well.
set conditions {15.0 1 15.0 4 100.0 1 100.0 4}

# CLOCK TREE TABLES
# The view's clock tree paths are the rising tables against the clock's own slew.
proc interpolate {index values slew} {
  set point 0
  while {$point < [llength $index] - 2 && $slew > [lindex $index [expr {$point + 1}]]} {
    incr point
  }
  lassign [lrange $index $point end] low high
  lassign [lrange $values $point end] low_value high_value
  expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}
}

if {$side eq "view"} {
  set library [open $::env(VIEW_BOUNDS_LIB)]
  set text [read $library]
  close $library
  set tree_tables {}
  foreach clock {clk cfg_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach type {max min} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\);}]
      if {$start < 0 || ![regexp $pattern $group -> template values]} {
        stop "no ${type}_clock_tree_path on $clock"
      }
      set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([-0-9.,]+)"\);\s*\}}]
      if {![regexp $pattern $text -> index] || [llength [split $index ,]] != [llength [split $values ,]]
          || [llength [split $index ,]] < 2} {
        stop "the ${type}_clock_tree_path of $clock is not a table against its slew ($template)"
      }
      dict set tree_tables $clock $type [list [split $index ,] [split $values ,]]
    }
  }
}

set table [open $out_path w]
foreach {slew load_factor} $conditions {
  set_input_transition $slew [all_inputs]
  foreach {load objects} $loads {
    eval set_load [expr {$load * $load_factor}] $objects
  }

  # PORTS
  # An output gives its latest and earliest arrival. An input gives the setup and the hold
  # requirement at the pin, which the view holds as its check arcs.
  foreach port [get_ports *] {
    set name [get_name $port]
    if {![dict exists $clock_of $name]} continue
    set clock [dict get $clock_of $name]
    set period [get_property [get_clocks $clock] period]
    set values {}
    foreach delay {max min} {
      if {[get_property $port direction] eq "input"} {
        set path [find_timing_paths -from $port -path_delay $delay]
      } else {
        set path [find_timing_paths -to $port -path_delay $delay]
      }
      if {![llength $path]} {
        lappend values none
      } elseif {[get_property $port direction] eq "output"} {
        lappend values [format %.3f [get_property $path arrival]]
      } elseif {$delay eq "max"} {
        lappend values [format %.3f [expr {$period - [dict get $uncertainty $clock setup] - [get_property $path slack]}]]
      } else {
        lappend values [format %.3f [expr {-[dict get $uncertainty $clock hold] - [get_property $path slack]}]]
      }
    }
    puts $table [list port $slew $load_factor $name [get_property $port direction] [port_interface $name] {*}$values]
  }

  # CLOCK TREE
  # The block gives the latest and earliest arrival at its registers.
  foreach clock {clk cfg_clk} {
    if {$side eq "block"} {
      set late {}
      set early {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
      }
      if {![llength $late]} {
        stop "no register on $clock"
      }
      set values [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
    } else {
      set values [lmap type {max min} {interpolate {*}[dict get $tree_tables $clock $type] $slew}]
    }
    puts $table [list tree $slew $load_factor $clock clock clock [format %.3f [lindex $values 0]] [format %.3f [lindex $values 1]]]
  }
}
close $table
puts "view bounds: $side side at [string toupper $bounds_corner] written to $out_path"
