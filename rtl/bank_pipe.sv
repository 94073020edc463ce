// One voxel bank of a lane with its read and write registers, forwarding window and hazard compare.
module bank_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        s_read,
  input  logic        s_write,
  input  logic [6:0]  s_address,
  input  logic        s_half,
  input  logic        d_valid,
  input  logic        d_backprojection,
  input  logic [31:0] d_value,
  input  logic [12:0] d_weight,
  input  logic        m1_valid,
  input  logic        m1_backprojection,
  input  logic        brick_write,
  input  logic        brick_read,
  input  logic [6:0]  brick_address,
  input  logic [63:0] brick_write_data,
  output logic [63:0] read_data,
  output logic [43:0] sum_row,
  output logic [43:0] carry_row,
  output logic        hazard,
  input  logic        saturated_clear,
  output logic        clamp_seen
);

  // A0 REGISTERS
  logic       a0_read;
  logic       a0_write;
  logic       a0_brick;
  logic [6:0] a0_address;
  logic       a0_half;
  logic       a0_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a0_read <= 1'b0;
      a0_write <= 1'b0;
      a0_brick <= 1'b0;
    end else begin
      a0_brick <= brick_read;
      if (!stall) begin
        a0_read <= s_read;
        a0_write <= s_write;
      end
    end
  end

  // Brick reads ignore the stall. They run only while the lane is idle, and
  // the sum FIFO may still hold the engine back then.
  clock_gate u_a0_gate (
    .clk        (clk),
    .enable     ((!stall & s_read) | brick_read),
    .test_enable(scan_en),
    .gated_clk  (a0_clk)
  );

  always_ff @(posedge a0_clk) begin
    a0_address <= brick_read ? brick_address : s_address;
    a0_half <= s_half;
  end

  // UPDATES IN FLIGHT
  // Index 1 to 5 is the step now in R, D, M1, M2 and U, that is, one to
  // five slots ahead of the read in A0. The whole chain holds during a
  // stall, so a distance found in A0 is still right when the step is in U.
  logic [5:1]      ahead_write;
  logic [2:1]      ahead_read;
  logic [5:1][6:0] ahead_address;
  logic [5:1]      ahead_half;
  logic [4:1][2:0] ahead_distance;
  logic            ahead_clk;
  logic [5:1]      match;
  logic [2:0]      distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_write <= '0;
      ahead_read <= '0;
    end else if (!stall) begin
      ahead_write <= {ahead_write[4:1], a0_write};
      ahead_read <= {ahead_read[1], a0_read};
    end
  end

  clock_gate u_ahead_gate (
    .clk        (clk),
    .enable     (!stall & (a0_read | (|ahead_write[4:1]))),
    .test_enable(scan_en),
    .gated_clk  (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    ahead_address <= {ahead_address[4:1], a0_address};
    ahead_half <= {ahead_half[4:1], a0_half};
    ahead_distance <= {ahead_distance[3:1], distance};
  end

  // FORWARD COMPARE
  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      match[k] = a0_read & ahead_write[k] & (ahead_address[k] == a0_address) & (ahead_half[k] == a0_half);
    end
    distance = 3'd0;
    for (int k = 5; k >= 1; k--) begin
      if (match[k]) begin
        distance = 3'(k);
      end
    end
  end

  // W REGISTERS
  logic        w_pending;
  logic [63:0] w_data;
  logic [6:0]  w_address;
  logic [1:0]  w_half_mask;
  logic [31:0] saturated;
  logic        w_load;
  logic        w_clk;

  assign w_load = brick_write | (!stall & ahead_write[5]);

  // W runs through a stall. The write lands and W empties, so the read
  // held in A0 sees the new word once the stall ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_pending <= 1'b0;
    end else begin
      w_pending <= w_load;
    end
  end

  clock_gate u_w_gate (
    .clk        (clk),
    .enable     (w_load),
    .test_enable(scan_en),
    .gated_clk  (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (brick_write) begin
      w_data <= brick_write_data;
      w_address <= brick_address;
      w_half_mask <= 2'b11;
    end else begin
      w_data <= {saturated, saturated};
      w_address <= ahead_address[5];
      w_half_mask <= ahead_half[5] ? 2'b10 : 2'b01;
    end
  end

  // STALL HAZARD
  assign hazard = a0_read & w_pending & (w_address == a0_address);

  // BANK
  bank_ram u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  ((a0_read & !stall) | a0_brick),
    .read_address (a0_address),
    .read_data    (read_data),
    .write_enable (w_pending),
    .write_address(w_address),
    .write_data   (w_data),
    .write_mask   ({{32{w_half_mask[1]}}, {32{w_half_mask[0]}}})
  );

  // READ DATA
  logic [31:0] d_voxel;
  logic        d_voxel_clk;

  clock_gate u_d_voxel_gate (
    .clk        (clk),
    .enable     (!stall & ahead_read[1]),
    .test_enable(scan_en),
    .gated_clk  (d_voxel_clk)
  );

  always_ff @(posedge d_voxel_clk) begin
    d_voxel <= ahead_half[1] ? read_data[63:32] : read_data[31:0];
  end

  // MULTIPLIER OPERAND
  // In forward mode a footprint voxel outside the brick enters as zero.
  logic [31:0] m1_operand;
  logic [12:0] m1_weight;
  logic        m1_operand_clk;

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (!stall & d_valid),
    .test_enable(scan_en),
    .gated_clk  (m1_operand_clk)
  );

  always_ff @(posedge m1_operand_clk) begin
    if (d_backprojection) begin
      m1_operand <= d_value;
    end else if (ahead_read[2]) begin
      m1_operand <= d_voxel;
    end else begin
      m1_operand <= '0;
    end
    m1_weight <= d_weight;
  end

  logic [31:0] rounded_product;

  mul32x13 u_mul (
    .clk            (clk),
    .scan_en        (scan_en),
    .rows_enable    (!stall & m1_valid),
    .product_enable (!stall & ahead_write[4]),
    .operand        (m1_operand),
    .weight         (m1_weight),
    .round          (m1_backprojection),
    .sum_row        (sum_row),
    .carry_row      (carry_row),
    .rounded_product(rounded_product)
  );

  // OLD VOXEL FOR BACKPROJECTION
  logic [31:0] m1_voxel;
  logic [31:0] m2_voxel;
  logic        m1_voxel_clk;
  logic        m2_voxel_clk;

  clock_gate u_m1_voxel_gate (
    .clk        (clk),
    .enable     (!stall & ahead_write[2]),
    .test_enable(scan_en),
    .gated_clk  (m1_voxel_clk)
  );

  always_ff @(posedge m1_voxel_clk) begin
    m1_voxel <= d_voxel;
  end

  clock_gate u_m2_voxel_gate (
    .clk        (clk),
    .enable     (!stall & ahead_write[3]),
    .test_enable(scan_en),
    .gated_clk  (m2_voxel_clk)
  );

  always_ff @(posedge m2_voxel_clk) begin
    m2_voxel <= m1_voxel;
  end

  // FORWARDING WINDOW
  // window[k] holds the result that left W k shifts ago. A step in M2 picks
  // its base one cycle early from W and window[1..3], which then hold what
  // distances two to five will find in U. Distance one is the result in W
  // itself and goes straight into the U adder.
  logic [3:1][31:0] window;
  logic [2:0]       window_valid;
  logic             window_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
    end else if (!stall) begin
      window_valid <= {window_valid[1:0], ahead_write[5]};
    end
  end

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (!stall & (|window_valid)),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= {window[2:1], w_data[31:0]};
  end

  logic [31:0] u_base;
  logic        u_base_from_w;
  logic        u_base_clk;

  clock_gate u_base_gate (
    .clk        (clk),
    .enable     (!stall & ahead_write[4]),
    .test_enable(scan_en),
    .gated_clk  (u_base_clk)
  );

  always_ff @(posedge u_base_clk) begin
    case (ahead_distance[4])
      3'd2: u_base <= w_data[31:0];
      3'd3: u_base <= window[1];
      3'd4: u_base <= window[2];
      3'd5: u_base <= window[3];
      default: u_base <= m2_voxel;
    endcase
    u_base_from_w <= (ahead_distance[4] == 3'd1);
  end

  // SATURATING UPDATE
  logic [31:0] base;
  logic [32:0] total;

  assign base = u_base_from_w ? w_data[31:0] : u_base;
  assign total = {base[31], base} + {rounded_product[31], rounded_product};
  assign saturated = (total[32] != total[31]) ? {total[32], {31{!total[32]}}} : total[31:0];

  // CLAMP FLAG
  // Set when W takes an update whose total was clamped, from the update
  // itself: a brick write never sets it, whatever total the adder still
  // holds from the last update. It stays set until a write of 1 to ERRORS
  // bit 3 or the reset, and a set wins over a clear in the same cycle. The
  // flag sits beside the bank pipe, and the tap on the total is the only
  // load that it adds to the U-stage loop. The reset only opens its clock
  // gate, because no W load comes while the reset is asserted, so the flag
  // loads 0 then.
  logic clamped;
  logic clamp_flag;
  logic clamp_clk;

  assign clamped = w_load & !brick_write & (total[32] != total[31]);

  clock_gate u_clamp_gate (
    .clk        (clk),
    .enable     (rst | clamped | saturated_clear),
    .test_enable(scan_en),
    .gated_clk  (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamp_flag <= clamped;
  end

  assign clamp_seen = clamp_flag;

  // CHECKS
  // The checks start after the first reset, because the state before it is
  // arbitrary. They take the clamp again from W's load and the adder rather
  // than from clamped, so that a wrong clamped still fails here.
  logic checked;

  initial begin
    checked = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  clamp_sets_flag : assert property (@(posedge clk) disable iff (!checked)
    $past(!rst & w_load & !brick_write & (total[32] != total[31])) |-> clamp_seen);
  flag_held_until_clear : assert property (@(posedge clk) disable iff (!checked)
    $past(!rst & clamp_seen & !saturated_clear) |-> clamp_seen);
  clear_removes_flag : assert property (@(posedge clk) disable iff (!checked)
    $past(!rst & saturated_clear & !(w_load & !brick_write & (total[32] != total[31]))) |-> !clamp_seen);
  flag_rises_on_clamp : assert property (@(posedge clk) disable iff (!checked)
    $past(!clamp_seen & !(w_load & !brick_write & (total[32] != total[31]))) |-> !clamp_seen);
  reset_clears_flag : assert property (@(posedge clk) disable iff (!checked)
    $fell(rst) |-> !clamp_seen);

endmodule
