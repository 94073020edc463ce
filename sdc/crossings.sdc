# RESET PINS
# rst_n and cfg_rst_n are asynchronous and each enters its own two-flop synchronizer.
# Bound the wire to the first stage by the compute period, and drop hold, which has no meaning there.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n cfg_rst_n}]
# No hold relation exists for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# REGISTER PORT CROSSING
# The request and the acknowledge cross through sync_2ff, and the address, write data and read data
# are held stable while the request is up. Bound every path between the clocks by the compute period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks cfg_clk]
# The two clocks are asynchronous, so hold between them is meaningless.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Same reason in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
