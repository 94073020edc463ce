// Two-stage signed 32 by unsigned 13 bit multiplier with a rounding bias.
module mul32x13 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rows_enable,
  input  logic        product_enable,
  input  logic [31:0] operand,
  input  logic [12:0] weight,
  input  logic        round,
  output logic [43:0] sum_row,
  output logic [43:0] carry_row,
  output logic [31:0] rounded_product
);

  // Every product of a 32-bit voxel and a weight of at most 4096 fits in
  // 44 signed bits, and so does the sum of the four products of a step,
  // because the four weights of a footprint add up to 4096 at most.

  function automatic logic [43:0] csa_sum(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [43:0] csa_carry(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // PARTIAL PRODUCTS
  logic [43:0] operand_wide;
  logic [43:0] rows [14];

  assign operand_wide = {{12{operand[31]}}, operand};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      rows[i] = weight[i] ? operand_wide << i : '0;
    end
    rows[13] = {32'b0, round, 11'b0};
  end

  // CARRY-SAVE REDUCTION
  logic [43:0] level1 [10];
  logic [43:0] level2 [7];
  logic [43:0] level3 [5];
  logic [43:0] level4 [4];
  logic [43:0] level5 [3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2 * i] = csa_sum(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[8] = rows[12];
    level1[9] = rows[13];

    for (int i = 0; i < 3; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];

    for (int i = 0; i < 2; i++) begin
      level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  // M1 REGISTERS
  logic rows_clk;

  clock_gate u_rows_gate (
    .clk        (clk),
    .enable     (rows_enable),
    .test_enable(scan_en),
    .gated_clk  (rows_clk)
  );

  // Bits 6:0 of the carry row are always zero, since no two rows of the
  // last level overlap below bit 7.
  logic [43:7] carry_high;

  always_ff @(posedge rows_clk) begin
    sum_row <= csa_sum(level5[0], level5[1], level5[2]);
    carry_high <= 37'(csa_carry(level5[0], level5[1], level5[2]) >> 7);
  end

  assign carry_row = {carry_high, 7'b0};

  // ROUNDED PRODUCT
  // Only bits 43:12 are kept, so the low half of the add is reduced to
  // its carry out.
  logic low_carry;
  logic product_clk;

  assign low_carry = sum_row[11:0] > ~carry_row[11:0];

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_enable),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    rounded_product <= sum_row[43:12] + carry_row[43:12] + {31'b0, low_carry};
  end

endmodule
