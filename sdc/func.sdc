set compute_period 833.0
set config_period 4000.0
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# Functional mode holds scan_en low, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

set west_budget 375.0
set brick_budget 470.0
set config_budget 1800.0
source [file join $sdc_dir ports.sdc]

set crossing_bound $compute_period
source [file join $sdc_dir crossings.sdc]
source [file join $sdc_dir derates.sdc]
