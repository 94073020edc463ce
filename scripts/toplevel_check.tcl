proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc stop {message} {
  puts "FAIL: $message"
  puts "FAIL toplevel: stopped"
  exit 1
}

# INPUTS
# The SS session checks the pins and writes its slacks. The FF session, run after it, adds its
# own and writes the table.
set failures 0
foreach name {TOPLEVEL_CORNER TOPLEVEL_LEF TOPLEVEL_NETLIST TOPLEVEL_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(TOPLEVEL_CORNER)
if {$corner ni {ss ff}} {
  stop "TOPLEVEL_CORNER is '$corner', not ss or ff"
}
set corner_name [string toupper $corner]
set view_variable TOPLEVEL_LIB_$corner_name
if {![info exists ::env($view_variable)]} {
  stop "$view_variable is not set"
}
set view $::env($view_variable)
set reference_variable TOPLEVEL_CLOCKS_$corner_name
if {![info exists ::env($reference_variable)]} {
  stop "$reference_variable is not set"
}
set reference_path $::env($reference_variable)
set lef $::env(TOPLEVEL_LEF)
set out_dir $::env(TOPLEVEL_DIR)
foreach path [list $lef $::env(TOPLEVEL_NETLIST) $view $reference_path sdc/clocks.sdc sdc/ports.sdc flow/settings.tcl scripts/slot_targets.tcl] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
}
file mkdir $out_dir
file delete $out_dir/$corner.result $out_dir/slack.txt

source scripts/toplevel_common.tcl
source scripts/slot_targets.tcl
if {[catch {set target [slot_target]} message]} {
  stop $message
}
set target_slot [dict get $target slot]

# VIEWS
# The pins' USE is taken before the Liberty view is read, which marks its clock pins as clocks.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $lef
} message]} {
  stop "reading the views: $message"
}
set master [[ord::get_db] findMaster projector]
if {$master eq "" || $master eq "NULL"} {
  stop "$lef has no macro projector"
}

# SIZE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set target_width [dict get $target width]
set target_height [dict get $target height]
if {$width != round($target_width * $dbu) || $height != round($target_height * $dbu)} {
  fail [format "projector: %.3f x %.3f um in [file tail $lef], where slot %s is %.3f x %.3f um" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $target_slot $target_width $target_height]
}
set lef_use {}
foreach mterm [$master getMTerms] {
  dict set lef_use [$mterm getName] [$mterm getSigType]
}
if {[catch {read_liberty $view} message]} {
  stop "reading the views: $message"
}
set lib_pins {}
foreach lib_pin [get_lib_pins -quiet */projector/*] {
  dict set lib_pins [get_property $lib_pin name] 1
}
if {![dict size $lib_pins]} {
  stop "$view has no cell projector with pins"
}

# WRAPPER
# A top module whose ports connect straight to one instance, with a port for each signal pin of the LEF.
set pins {}
set pin_directions {}
set directions {}
set indices {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  dict set pins $name $mterm
  dict set pin_directions $name [string tolower [$mterm getIoType]]
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    set base $name
    set index ""
  }
  dict set directions $base [string tolower [$mterm getIoType]]
  dict lappend indices $base $index
}
if {![dict size $pins]} {
  stop "$lef has no signal pin"
}
set wrapper_path $out_dir/toplevel_$corner.v
write_wrapper $wrapper_path $directions $indices
if {[catch {
  read_verilog $wrapper_path
  link_design toplevel
} message]} {
  stop "linking the wrapper: $message"
}
dict for {name mterm} $pins {
  if {![dict exists $lib_pins $name]} {
    fail "$name: in the LEF but not in [file tail $view]"
  }
  if {![llength [get_pins -quiet u_projector/$name]]} {
    fail "$name: not connected in the wrapper"
  }
}
dict for {name value} $lib_pins {
  if {![dict exists $pins $name]} {
    fail "$name: in [file tail $view] but missing from the LEF"
  }
}

# PINS AGAINST THE NETLIST AND THE FLOORPLAN
if {$corner eq "ss"} {
  set netlist [open $::env(TOPLEVEL_NETLIST)]
  set text [read $netlist]
  close $netlist
  set ports {}
  foreach {- - - high low base} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[([0-9]+):([0-9]+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    if {$high eq ""} {
      dict set ports $base 1
      continue
    }
    for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
      dict set ports "$base\[$index\]" 1
    }
  }
  unset text
  if {![dict size $ports]} {
    stop "$::env(TOPLEVEL_NETLIST) declares no port"
  }
  dict for {name value} $ports {
    if {![dict exists $pins $name]} {
      fail "$name: a port of the netlist but missing from the LEF"
    }
  }
  dict for {name mterm} $pins {
    if {![dict exists $ports $name]} {
      fail "$name: in the LEF but not a port of the netlist"
    }
  }

  # Each pin against its group's region in the slot's targets. The pin layers are the flow's.
  source flow/settings.tcl
  set regions [dict get $target regions]
  dict for {name mterm} $pins {
    set region ""
    foreach {candidate patterns} $regions {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set region $candidate
          break
        }
      }
      if {$region ne ""} break
    }
    if {![regexp {^(left|right|top|bottom):(.*)$} $region -> side span]} {
      fail "$name: no pin region in the targets of slot $target_slot"
      continue
    }
    set layer [expr {$side in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set box_layer [[$box getTechLayer] getName]
        if {$box_layer ne $layer} {
          fail "$name: on $box_layer, where the floorplan puts $side pins on $layer"
        }
        set edge inside
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] == 0} {
          set edge left
        } elseif {[$box xMax] == $width} {
          set edge right
        } else {
          set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          if {[$box yMin] == 0} {
            set edge bottom
          } elseif {[$box yMax] == $height} {
            set edge top
          }
        }
        if {$edge ne $side} {
          fail "$name: on the $edge edge, where the floorplan puts it on the $side edge"
        } elseif {$span ne "*"} {
          lassign [split $span -] low high
          if {$position < $low || $position > $high} {
            fail "$name: at [format %.3f $position] um on the $side edge, outside $span"
          }
        }
      }
    }
    if {!$shapes} {
      fail "$name: no shape in the LEF"
    }
  }
  puts "toplevel: [dict size $pins] pins of the LEF checked against the netlist and the pin regions of slot $target_slot"

  # A top-level clock tree and the router's clock rules key on USE CLOCK.
  set clocks_sdc [open sdc/clocks.sdc]
  set clock_ports [regexp -all -inline {create_clock [^\n]*\[get_ports (\w+)\]} [read $clocks_sdc]]
  close $clocks_sdc
  if {![llength $clock_ports]} {
    stop "sdc/clocks.sdc creates no clock on a port"
  }
  foreach {- name} $clock_ports {
    if {![dict exists $pins $name]} {
      fail "$name: a clock of sdc/clocks.sdc but not a pin of the LEF"
    } elseif {[set use [dict get $lef_use $name]] ne "CLOCK"} {
      fail "$name: USE $use in the LEF, where a clock pin must be USE CLOCK"
    }
  }
}

# INSERTION DELAY
# The view's arcs start at the block's clock pins. The neighbours' registers get a virtual clock
# whose source latency is the block's reference arrival, late and early, so that the budgets
# count from the same point as in the block's own constraints. The block's clocks stay
# propagated, because with ideal clocks the layout tool takes the tree delay out of the arcs.
if {[catch {set reference [read_clock_reference $reference_path]} message]} {
  stop $message
}
set library [open $view]
set text [read $library]
close $library
set insertion {}
foreach clock {clk cfg_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set bounds {}
  foreach type {min max} {
    # The first entry is at zero slew, which the top's clocks have here.
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
    if {$start < 0 || ![regexp $pattern $group -> value]} {
      stop "[file tail $view] has no ${type}_clock_tree_path on $clock"
    }
    lappend bounds $value
  }
  if {![dict exists $reference $clock]} {
    stop "[file tail $reference_path] gives no reference arrival for $clock"
  }
  dict with reference $clock {
    if {$early < [lindex $bounds 0] || $late > [lindex $bounds 1]} {
      fail [format "%s: reference arrival %.1f to %.1f ps lies outside the view's clock tree paths, %.1f to %.1f ps" \
        $clock $early $late {*}$bounds]
    }
    puts [format "toplevel: %s at %s from %.1f ps late and %.1f ps early, within the view's tree of %.1f to %.1f ps" \
      $clock $corner_name $late $early {*}$bounds]
  }
  dict set insertion $clock [lindex $bounds 1]
}
unset text

# CLOCKS
set uncertainty [clock_uncertainty]
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
create_clock -name clk_outside -period $compute_period
create_clock -name cfg_clk_outside -period $config_period
set_propagated_clock [get_clocks {clk cfg_clk}]
foreach clock {clk cfg_clk} {
  foreach check {setup hold} {
    if {![dict exists $uncertainty $clock $check]} {
      stop "sdc/clocks.sdc sets no $check uncertainty on $clock"
    }
    set_clock_uncertainty -$check [dict get $uncertainty $clock $check] [get_clocks [list $clock ${clock}_outside]]
  }
  set_clock_latency -source -late [dict get $reference $clock late] [get_clocks ${clock}_outside]
  set_clock_latency -source -early [dict get $reference $clock early] [get_clocks ${clock}_outside]
}
set_clock_groups -asynchronous -group {clk clk_outside} -group {cfg_clk cfg_clk_outside}

# PORT DELAYS
# Loads as in the block's SDC. Inputs stay ideal, as the views were written without driving cells.
set ports_sdc [open sdc/ports.sdc]
foreach line [split [read $ports_sdc] "\n"] {
  if {[regexp {^set_load\s} $line]} {
    eval $line
  }
}
close $ports_sdc
if {[dict exists $pins scan_en]} {
  set_case_analysis 0 [get_ports scan_en]
}
set members {}
dict for {name mterm} $pins {
  set found ""
  foreach {interface patterns clock delay} $interfaces {
    foreach pattern $patterns {
      if {$found eq "" && ($name eq $pattern || [string match $pattern $name])} {
        set found $interface
      }
    }
  }
  if {$found ne ""} {
    dict lappend members $found $name
  } elseif {[skipped $name] ne "all"} {
    fail "$name: in no interface of the check and not listed without a check"
  }
}
foreach {interface patterns clock delay} $interfaces {
  if {![dict exists $members $interface]} {
    fail "$interface: no pin of the LEF matches [join $patterns {, }]"
    continue
  }
  set inputs {}
  set outputs {}
  foreach name [dict get $members $interface] {
    if {[dict get $pin_directions $name] eq "input"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }
  if {$delay eq "reset"} {
    # The view's setup arc takes off the capturing register's clock arrival, which the block's
    # bound leaves out, so the latest arrival of the tree is taken off the bound.
    set_max_delay -ignore_clock_latency [expr {$compute_period - [dict get $insertion $clock]}] -from [get_ports $inputs]
    set_false_path -hold -from [get_ports $inputs]
    continue
  }
  foreach {ports command} [list $inputs set_input_delay $outputs set_output_delay] {
    if {![llength $ports]} continue
    $command -clock ${clock}_outside -max $delay [get_ports $ports]
    $command -clock ${clock}_outside -min 0.0 [get_ports $ports]
  }
}

# SLACK OF EVERY PORT
set worst {}
set timed 0
foreach {interface patterns clock delay} $interfaces {
  if {![dict exists $members $interface]} continue
  foreach name [dict get $members $interface] {
    set direction [dict get $pin_directions $name]
    set skip [skipped $name]
    foreach {side check} {max setup min hold} {
      if {$skip eq "all"} {
        if {[llength [find_timing_paths -through [get_ports $name] -path_delay $side]]} {
          puts "NOTE: $name has a $check check in [file tail $view] but is listed without one"
        }
        continue
      }
      if {$skip eq $check} continue
      if {$direction eq "input"} {
        set path [find_timing_paths -from [get_ports $name] -path_delay $side]
        set property endpoint_clock
        set missing "no $check check against $clock"
      } else {
        set path [find_timing_paths -to [get_ports $name] -path_delay $side]
        set property startpoint_clock
        set missing "no clock-to-output arc from $clock for $check"
      }
      if {![llength $path]} {
        fail "$name: $missing in [file tail $view]"
        continue
      }
      set path_clock [get_property $path $property]
      set path_clock [expr {$path_clock eq "" || $path_clock eq "NULL" ? "no clock" : [get_name $path_clock]}]
      if {$path_clock ne $clock} {
        fail "$name: $check timed against $path_clock, not $clock"
      }
      set slack [get_property $path slack]
      if {![dict exists $worst $interface $check] || $slack < [dict get $worst $interface $check]} {
        dict set worst $interface $check $slack
      }
      if {$slack < 0.0 && ($check eq "hold" || $corner eq "ss")} {
        fail [format "%s: %s at %s misses by %.1f ps" $name $check $corner_name [expr {-$slack}]]
      }
    }
    if {$skip ne "all"} {
      incr timed
    }
  }
}
if {!$timed} {
  fail "no port was timed"
}
dict for {interface checks} $worst {
  dict for {check slack} $checks {
    puts [format "toplevel: %s worst %s at %s %.1f ps" $interface $check $corner_name $slack]
  }
}
set result [open $out_dir/$corner.result w]
puts $result [list failures $failures insertion $insertion worst $worst timed $timed]
close $result

# TABLE
# The FF session reads the SS session's results and writes the table of both corners.
if {$corner eq "ff"} {
  set ss_failures 0
  if {[catch {
    set ss_result [open $out_dir/ss.result]
    set ss [read $ss_result]
    close $ss_result
    set ss_failures [dict get $ss failures]
    set ss_worst [dict get $ss worst]
    set ss_insertion [dict get $ss insertion clk]
  } message]} {
    fail "no results of the SS session in $out_dir: $message"
    set ss_worst {}
    set ss_insertion ""
  }
  if {$ss_insertion ne "" && [dict get $insertion clk] >= $ss_insertion} {
    fail [format "the FF view's latest clk arrival of %.1f ps is not below the SS view's %.1f ps" \
      [dict get $insertion clk] $ss_insertion]
  }
  proc slack_text {worst interface check} {
    if {![dict exists $worst $interface $check]} {
      return "none"
    }
    format %.1f [dict get $worst $interface $check]
  }
  set rows [list [list Interface Ports Clock "Setup SS (ps)" "Hold SS (ps)" "Hold FF (ps)"]]
  foreach {interface patterns clock delay} $interfaces {
    if {![dict exists $members $interface]} continue
    set bits {}
    foreach name [dict get $members $interface] {
      if {[skipped $name] eq "all"} continue
      if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        set base $name
        set index ""
      }
      dict lappend bits $base $index
    }
    set groups {}
    foreach base [lsort [dict keys $bits]] {
      if {[dict get $bits $base] eq "{}"} {
        lappend groups $base
        continue
      }
      set numbers [lsort -integer -decreasing [dict get $bits $base]]
      set high [lindex $numbers 0]
      set low $high
      foreach number [concat [lrange $numbers 1 end] {{}}] {
        if {$number ne "" && $number == $low - 1} {
          set low $number
          continue
        }
        lappend groups [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
        set high $number
        set low $number
      }
    }
    lappend rows [list $interface [join $groups {, }] $clock [slack_text $ss_worst $interface setup] \
      [slack_text $ss_worst $interface hold] [slack_text $worst $interface hold]]
  }
  set widths {}
  foreach column [lindex $rows 0] {
    lappend widths 0
  }
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set table [open $out_dir/slack.txt w]
  puts $table $rule
  foreach row $rows {
    puts $table [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    if {$row eq [lindex $rows 0]} {
      puts $table $rule
    }
  }
  puts $table $rule
  close $table
  if {[llength $rows] < 2} {
    fail "the slack table is empty"
  }
  set failures [expr {$failures + $ss_failures}]
}

# VERDICT
if {$failures} {
  set noun [expr {$failures == 1 ? "failure" : "failures"}]
  puts "FAIL toplevel: $failures $noun at [expr {$corner eq "ff" ? "SS and FF" : "SS"}]"
  exit 1
}
puts "PASS toplevel: $timed ports timed at $corner_name, [llength [dict keys $unchecked]] listed without a check"
exit 0
