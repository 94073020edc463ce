set compute_period 10000.0
set config_period 10000.0
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Shift mode holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set west_budget [expr {0.3 * $compute_period}]
set brick_budget [expr {0.3 * $compute_period}]
set config_budget [expr {0.3 * $config_period}]
source [file join $sdc_dir ports.sdc]

set crossing_bound $compute_period
source [file join $sdc_dir crossings.sdc]
source [file join $sdc_dir derates.sdc]
