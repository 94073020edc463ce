// Sum of the four carry-save products of a step, registered at the end of M2.
module sum_tree (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [3:0][43:0] sum_rows,
  input  logic [3:0][43:0] carry_rows,
  output logic [43:0] total
);

  function automatic logic [43:0] csa_sum(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [43:0] csa_carry(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // EIGHT ROWS TO TWO
  logic [43:0] level1 [6];
  logic [43:0] level2 [4];
  logic [43:0] level3 [3];
  logic [43:0] level4 [2];

  always_comb begin
    level1[0] = csa_sum(sum_rows[0], carry_rows[0], sum_rows[1]);
    level1[1] = csa_carry(sum_rows[0], carry_rows[0], sum_rows[1]);
    level1[2] = csa_sum(carry_rows[1], sum_rows[2], carry_rows[2]);
    level1[3] = csa_carry(carry_rows[1], sum_rows[2], carry_rows[2]);
    level1[4] = sum_rows[3];
    level1[5] = carry_rows[3];

    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  end

  // TOTAL REGISTER
  logic total_clk;

  clock_gate u_total_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= level4[0] + level4[1];
  end

endmodule
