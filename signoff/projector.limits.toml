kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# COMPUTE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# CONFIGURATION CLOCK
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# BRICK STREAMS, NORTH EDGE
[[timing.port]]
name = ["brick_in_*", "brick_out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# DESCRIPTORS AND SUMS, WEST EDGE
[[timing.port]]
name = ["ray_*", "sum_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# REGISTER PORT, SOUTH EDGE
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# CLOCKS, RESETS AND SCAN PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SUSTAINED THROUGHPUT
[[goal]]
figure = "bench_forward_steps_per_cycle"
min = 1.9

[[goal]]
figure = "bench_backprojection_steps_per_cycle"
min = 1.5

# OUTLINE AT RTL FREEZE
# The frozen netlist at 52% starting utilization, 1.25 to 1: 148.2 by 118.5 um.
[[goal]]
figure = "die_area_um2"
max = 17600
