# SPARE FLOPS IN SHIFT
# In shift mode scan_en opens every clock gate through its test enable, the spare gates too, so
# each spare flop must be a clocked sink and the scan input that it feeds must be timed at both
# corners with no negative slack. SHIFT_SCAN_EN gives the value held on scan_en (1 in shift; the
# negative case holds 0, which closes the spare gates).
source flow/settings.tcl
set design_input $::env(CHECK_DB)
set mode_sdc sdc/shift.sdc
set ::clock_tree_built 1
source flow/setup_corners.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set_case_analysis $::env(SHIFT_SCAN_EN) [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SPARE FLOPS AND THE SCAN INPUTS THAT THEY FEED
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] \
      && [$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  puts "FAIL spare shift: no spare flop in $design_input"
  exit 1
}

# The link runs from QN through any hold cells to the next scan input.
proc link_end {inst} {
  set net [[$inst findITerm QN] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        set next [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return "[$load getName]/SI"
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
}

set failures 0
set timed 0
set worst_setup ""
set worst_hold ""
foreach inst $flops {
  set name [$inst getName]
  if {[llength [get_property [get_pins $name/CLK] clocks]] == 0} {
    puts "FAIL spare shift: $name has no clock"
    incr failures
    continue
  }
  set end [link_end $inst]
  if {$end eq "" || [string match spare_* $end]} continue
  set pin [get_pins $end]
  foreach corner $corners {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
    if {$setup eq "" || $hold eq ""} {
      puts "FAIL spare shift: $end, fed by $name, is not timed at the $corner corner"
      incr failures
      continue
    }
    if {$setup < 0 || $hold < 0} {
      puts [format "FAIL spare shift: %s at the %s corner, setup %.1f ps, hold %.1f ps" $end $corner $setup $hold]
      incr failures
    }
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
  }
  incr timed
}
if {$failures} {
  puts "FAIL spare shift: $failures failures"
  exit 1
}
puts [format "PASS spare shift: %d spare flops clocked, %d scan inputs after them timed, worst setup %.1f ps, worst hold %.1f ps" \
  [llength $flops] $timed $worst_setup $worst_hold]
