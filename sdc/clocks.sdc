# COMPUTE CLOCK
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# CONFIGURATION CLOCK
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks cfg_clk]
