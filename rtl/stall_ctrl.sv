// Engine stall decision shared by both lanes.
module stall_ctrl (
  input  logic hazard_lane0,
  input  logic hazard_lane1,
  input  logic sum_ready,
  output logic stall
);

  assign stall = hazard_lane0 | hazard_lane1 | !sum_ready;

endmodule
