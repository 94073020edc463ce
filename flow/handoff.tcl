source flow/settings.tcl
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set design_input $results/6_final.odb
set ::clock_tree_built 1
file mkdir $handoff

# ONE CORNER
# Each timing view is written in a session of its own. With both corners loaded, the fast view
# would take the slow clock-to-output and hide hold misses at the top level.
set corners [list $::env(HANDOFF_CORNER)]
set process [dict get {slow ss fast ff} $corners]

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the driving cell of the clock port into every arc, so the views
# are written from a copy of the mode's constraints without set_driving_cell.
set view_sdc $handoff/sdc_$process
file mkdir $view_sdc
foreach path [glob sdc/*.sdc] {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set copy [open $view_sdc/[file tail $path] w]
  puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $copy
}
set mode_sdc $view_sdc/func.sdc
source flow/setup_corners.tcl
read_spef -corner $corners $results/6_final.spef

# TIMING VIEW
write_timing_model -corner $corners -library_name ${design_name}_$process $handoff/${design_name}_$process.lib
file delete -force $view_sdc

# ABSTRACT AND FINAL FILES
# The abstract and the copies do not depend on the corner and are written in the slow session.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design_name.lef
  foreach suffix {v spef sdc gds} {
    file copy -force $results/6_final.$suffix $handoff/$design_name.$suffix
  }
}
