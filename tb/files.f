rtl/projector_pkg.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/bank_ram.sv
rtl/mul32x13.sv
rtl/sum_tree.sv
rtl/stall_ctrl.sv
rtl/ray_input.sv
rtl/ray_context.sv
rtl/ray_stepper.sv
rtl/bank_pipe.sv
rtl/projector_lane.sv
rtl/sum_output.sv
rtl/brick_port.sv
rtl/cfg_port.sv
rtl/projector.sv
tb/fakeregfile_128x64.sv
tb/icg_model.sv
tb/projector_tb.sv
