// Two-stage synchronizer for one level signal.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // The stages carry no reset: they only follow the input, and a reset
  // on them would add a path into the first stage.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
