// Ray contexts of one lane, refilled from the descriptor queue, with their forward accumulators.
module ray_context
  import projector_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         stall,
  input  logic                         desc_valid,
  input  descriptor_t                  desc,
  output logic                         desc_take,
  input  logic                         issue,            // a step issues this cycle (stall already applied)
  input  logic [CONTEXTS-1:0]          issue_grant,
  input  logic                         issue_last,
  input  logic [31:0]                  next_u,
  input  logic [31:0]                  next_v,
  input  logic [3:0]                   next_plane,
  input  logic [4:0]                   next_steps_left,
  output logic [CONTEXTS-1:0]          active,
  output logic                         busy_next,        // some context is active after this edge
  output logic [CONTEXTS-1:0][31:0]    u,
  output logic [CONTEXTS-1:0][31:0]    v,
  output logic [CONTEXTS-1:0][17:0]    du,
  output logic [CONTEXTS-1:0][17:0]    dv,
  output logic [CONTEXTS-1:0][3:0]     plane,
  output logic [CONTEXTS-1:0][4:0]     steps_left,
  output logic [CONTEXTS-1:0]          first,
  output logic [CONTEXTS-1:0]          placeholder,
  output logic [CONTEXTS-1:0]          backprojection,
  output logic [CONTEXTS-1:0][31:0]    value,
  input  logic [CONTEXT_BITS-1:0]      accumulator_context,
  output logic [55:0]                  accumulator,
  input  logic                         accumulator_write,
  input  logic [55:0]                  accumulator_data
);

  // REFILL
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] lowest_free;
  logic [CONTEXTS-1:0] fill;
  logic [CONTEXTS-1:0] fill_select;
  logic [CONTEXTS-1:0] retire;
  logic [CONTEXTS-1:0] active_next;
  logic [4:0]          room;
  logic [4:0]          step_count;

  assign free = ~active;
  assign lowest_free = free & (~free + CONTEXTS'(1));
  assign desc_take = desc_valid & (|free) & !stall & !rst;
  assign fill = desc_take ? lowest_free : '0;
  assign fill_select = desc_valid ? lowest_free : '0;
  assign retire = (issue & issue_last) ? issue_grant : '0;
  assign active_next = fill | (active & ~retire);
  assign busy_next = |active_next;

  // Steps past plane 15 are dropped here, so a context never issues beyond its brick.
  assign room = 5'd16 - {1'b0, desc.w0};
  assign step_count = (desc.count < room) ? desc.count : room;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else begin
      active <= active_next;
    end
  end

  // CONTEXT REGISTERS
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
    logic update;
    logic static_clk;
    logic moving_clk;

    assign update = issue & issue_grant[c];

    clock_gate u_static_gate (
      .clk        (clk),
      .enable     (fill[c]),
      .test_enable(scan_en),
      .gated_clk  (static_clk)
    );

    clock_gate u_moving_gate (
      .clk        (clk),
      .enable     (fill[c] | update),
      .test_enable(scan_en),
      .gated_clk  (moving_clk)
    );

    logic [17:0] du_q;
    logic [17:0] dv_q;
    logic [31:0] value_q;
    logic        backprojection_q;
    logic        placeholder_q;
    logic [31:0] u_q;
    logic [31:0] v_q;
    logic [3:0]  plane_q;
    logic [4:0]  steps_left_q;
    logic        first_q;

    always_ff @(posedge static_clk) begin
      du_q <= desc.du;
      dv_q <= desc.dv;
      value_q <= desc.value;
      backprojection_q <= desc.mode;
      placeholder_q <= (desc.count == 5'd0);
    end

    // The data select leaves out the stall, which reaches only the gate.
    always_ff @(posedge moving_clk) begin
      if (fill_select[c]) begin
        u_q <= {{8{desc.u0[23]}}, desc.u0};
        v_q <= {{8{desc.v0[23]}}, desc.v0};
        plane_q <= desc.w0;
        steps_left_q <= step_count;
        first_q <= 1'b1;
      end else begin
        u_q <= next_u;
        v_q <= next_v;
        plane_q <= next_plane;
        steps_left_q <= next_steps_left;
        first_q <= 1'b0;
      end
    end

    assign du[c] = du_q;
    assign dv[c] = dv_q;
    assign value[c] = value_q;
    assign backprojection[c] = backprojection_q;
    assign placeholder[c] = placeholder_q;
    assign u[c] = u_q;
    assign v[c] = v_q;
    assign plane[c] = plane_q;
    assign steps_left[c] = steps_left_q;
    assign first[c] = first_q;
  end

  // ACCUMULATORS
  logic [CONTEXTS-1:0][55:0] accumulators;

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_accumulator
    logic accumulator_clk;

    clock_gate u_accumulator_gate (
      .clk        (clk),
      .enable     (accumulator_write && accumulator_context == CONTEXT_BITS'(c)),
      .test_enable(scan_en),
      .gated_clk  (accumulator_clk)
    );

    logic [55:0] accumulator_q;

    always_ff @(posedge accumulator_clk) begin
      accumulator_q <= accumulator_data;
    end

    assign accumulators[c] = accumulator_q;
  end

  always_comb begin
    accumulator = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (accumulator_context == CONTEXT_BITS'(c)) begin
        accumulator = accumulators[c];
      end
    end
  end

endmodule
