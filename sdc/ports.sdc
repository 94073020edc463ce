# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {brick_in_tready brick_out_tdata* brick_out_tvalid brick_out_tlast}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# A layout stage may ask hold repair for more margin at the input ports than elsewhere
# (port_hold_guard, ps), because a top level reads their hold through the views. The sign-off,
# the reports and the views take none.
if {![info exists port_hold_guard]} {
  set port_hold_guard 0.0
}
set input_min_delay [expr {-$port_hold_guard}]
set compute_reference [at_mean_arrival clk]
set config_reference [at_mean_arrival cfg_clk]

# DESCRIPTORS AND SUMS, WEST EDGE
set west_inputs [get_ports {ray_tdata* ray_tvalid sum_tready}]
set west_outputs [get_ports {ray_tready sum_tdata* sum_tvalid}]
set_input_delay {*}$compute_reference -max $west_budget $west_inputs
set_input_delay {*}$compute_reference -min $input_min_delay $west_inputs
set_output_delay {*}$compute_reference -max $west_budget $west_outputs
set_output_delay {*}$compute_reference -min 0.0 $west_outputs

# BRICK STREAMS, NORTH EDGE
set brick_inputs [get_ports {brick_in_tdata* brick_in_tvalid brick_in_tlast brick_out_tready}]
set brick_outputs [get_ports {brick_in_tready brick_out_tdata* brick_out_tvalid brick_out_tlast}]
set_input_delay {*}$compute_reference -max $brick_budget $brick_inputs
set_input_delay {*}$compute_reference -min $input_min_delay $brick_inputs
set_output_delay {*}$compute_reference -max $brick_budget $brick_outputs
set_output_delay {*}$compute_reference -min 0.0 $brick_outputs

# REGISTER PORT, SOUTH EDGE
set config_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$config_reference -max $config_budget $config_inputs
set_input_delay {*}$config_reference -min $input_min_delay $config_inputs
set_output_delay {*}$config_reference -max $config_budget $config_outputs
set_output_delay {*}$config_reference -min 0.0 $config_outputs

# SCAN PORTS, SOUTH EDGE
# Chain 15 holds the configuration-clock flops, so its two ports are timed on cfg_clk.
set compute_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$compute_reference -max [expr {0.3 * $compute_period}] $compute_scan_inputs
set_input_delay {*}$compute_reference -min $input_min_delay $compute_scan_inputs
set_output_delay {*}$compute_reference -max [expr {0.3 * $compute_period}] $compute_scan_outputs
set_output_delay {*}$compute_reference -min 0.0 $compute_scan_outputs
set_input_delay {*}$config_reference -max [expr {0.3 * $config_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$config_reference -min $input_min_delay [get_ports {scan_in[15]}]
set_output_delay {*}$config_reference -max [expr {0.3 * $config_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$config_reference -min 0.0 [get_ports {scan_out[15]}]
