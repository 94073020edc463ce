set compute_period 10000.0
set config_period 10000.0
set sdc_dir [file dirname [info script]]

source [file join $sdc_dir clocks.sdc]

# scan_en stays free in this mode. Its buffer tree to every scan flop and clock gate is then timed
# from the port with the scan budget, for the shift and for the capture edge after the last shift.

set west_budget [expr {0.3 * $compute_period}]
set brick_budget [expr {0.3 * $compute_period}]
set config_budget [expr {0.3 * $config_period}]
source [file join $sdc_dir ports.sdc]

set crossing_bound $compute_period
source [file join $sdc_dir crossings.sdc]
source [file join $sdc_dir derates.sdc]
