proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

# INPUTS
foreach name {CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name does not name a file"
  }
}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
if {![string is double -strict $insertion_limit] || ![string is double -strict $skew_limit]} {
  fail "limits '$insertion_limit' and '$skew_limit' are not numbers"
}

# SLOW CORNER
if {[catch {source flow/settings.tcl} message]} {
  fail "flow/settings.tcl: $message"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/$bank_master.lef
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_2*.lib]
}
read_liberty $lib_dir/$bank_master.lib

# DESIGN
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  fail "read_def: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc sdc/func.sdc} message]} {
  fail "read_sdc: $message"
}
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  fail "read_spef: $message"
}
set_propagated_clock [all_clocks]

# The functional mode, with scan_en held at 0 as the constraints hold it: the spare flops' clock
# gates have their enables tied high, so the spare flops are sinks like any other register.

# CLOCK PINS
# Every bank's read and write clock pin counts, and every register clock pin of clk. Clock gates
# are no sinks of the tree, so a cell whose output carries a clock is left out.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [get_cells [$inst getName]]
  }
}
set sinks {}
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set bank_count [llength $sinks]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [$pin instance]
  if {$cell in $banks} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {1 in [lmap output $outputs { get_property $output is_clock }]} continue
  lappend sinks $pin
}
set register_count [expr {[llength $sinks] - $bank_count}]
set spare_count [llength [lsearch -all [lmap pin $sinks {get_full_name $pin}] spare_*]]
if {$register_count == 0 || $bank_count == 0} {
  fail "found $register_count register and $bank_count bank clock pins of clk"
}

# ARRIVALS
# The late rising arrival at each pin, from the clk port, with the derates of the SDC.
set latest ""
set earliest ""
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    fail "no rising clk arrival at $name"
  }
  if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
  if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late $name] }
}
lassign $latest insertion latest_pin
lassign $earliest first earliest_pin
set skew [expr {$insertion - $first}]

# VERDICT
puts [format "clock_tree: %d register (%d of them spare) and %d bank clock pins at the slow corner" $register_count $spare_count $bank_count]
puts [format "clock_tree: latest %.1f ps at %s" $insertion $latest_pin]
puts [format "clock_tree: earliest %.1f ps at %s" $first $earliest_pin]
set failed 0
foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s clock_tree_%s: %.1f ps, limit %.1f ps" $verdict $figure $value $limit]
  if {$verdict eq "FAIL"} { set failed 1 }
}
exit $failed
