// One lane of the projector engine: contexts, stepper, four bank pipelines and the forward sums.
module projector_lane
  import projector_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         desc_valid,
  input  descriptor_t  desc,
  output logic         desc_take,
  output logic         hazard,
  input  logic         stall,
  output logic         sum_valid,
  output logic [55:0]  sum_value,
  output logic [7:0]   sum_tag,
  output logic         idle,
  output logic         step_issued,
  output logic         segment_done,
  input  logic         brick_write,
  input  logic         brick_read,
  input  logic         brick_odd_row,
  input  logic [6:0]   brick_address,
  input  logic [127:0] brick_write_data,
  output logic [127:0] brick_read_data,
  input  logic         saturated_clear,
  output logic         saturated
);

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] slot;
    logic                    first;
    logic                    last;
    logic                    backprojection;
  } step_t;

  // Both lanes are built alike. LANE only tells the instances apart.
  initial assert (LANE == 0 || LANE == 1);

  // CONTEXTS
  logic                      issue;
  logic [CONTEXTS-1:0]       issue_grant;
  logic                      issue_last;
  logic [31:0]               next_u;
  logic [31:0]               next_v;
  logic [3:0]                next_plane;
  logic [4:0]                next_steps_left;
  logic [CONTEXTS-1:0]       active;
  logic                      busy_next;
  logic [CONTEXTS-1:0][31:0] context_u;
  logic [CONTEXTS-1:0][31:0] context_v;
  logic [CONTEXTS-1:0][17:0] context_du;
  logic [CONTEXTS-1:0][17:0] context_dv;
  logic [CONTEXTS-1:0][3:0]  context_plane;
  logic [CONTEXTS-1:0][4:0]  context_steps_left;
  logic [CONTEXTS-1:0]       context_first;
  logic [CONTEXTS-1:0]       context_placeholder;
  logic [CONTEXTS-1:0]       context_backprojection;
  logic [CONTEXTS-1:0][31:0] context_value;
  logic [55:0]               accumulator;
  logic                      accumulator_write;
  logic [55:0]               accumulator_data;
  step_t [6:1]               step;      // A0, R, D, M1, M2, U

  ray_context u_context (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .desc_take          (desc_take),
    .issue              (issue),
    .issue_grant        (issue_grant),
    .issue_last         (issue_last),
    .next_u             (next_u),
    .next_v             (next_v),
    .next_plane         (next_plane),
    .next_steps_left    (next_steps_left),
    .active             (active),
    .busy_next          (busy_next),
    .u                  (context_u),
    .v                  (context_v),
    .du                 (context_du),
    .dv                 (context_dv),
    .plane              (context_plane),
    .steps_left         (context_steps_left),
    .first              (context_first),
    .placeholder        (context_placeholder),
    .backprojection     (context_backprojection),
    .value              (context_value),
    .accumulator_context(step[6].slot),
    .accumulator        (accumulator),
    .accumulator_write  (accumulator_write),
    .accumulator_data   (accumulator_data)
  );

  // STEPPER
  logic [6:0]              valid;    // S, A0, R, D, M1, M2, U
  step_t                   s_step;
  logic [31:0]             s_value;
  logic [3:0]              bank_read;
  logic [3:0]              bank_write;
  logic [3:0][6:0]         bank_address;
  logic                    bank_half;
  logic [3:0][12:0]        d_weight;

  ray_stepper u_stepper (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall           (stall),
    .active          (active),
    .u               (context_u),
    .v               (context_v),
    .du              (context_du),
    .dv              (context_dv),
    .plane           (context_plane),
    .steps_left      (context_steps_left),
    .first           (context_first),
    .placeholder     (context_placeholder),
    .backprojection  (context_backprojection),
    .value           (context_value),
    .issue           (issue),
    .issue_grant     (issue_grant),
    .issue_last      (issue_last),
    .next_u          (next_u),
    .next_v          (next_v),
    .next_plane      (next_plane),
    .next_steps_left (next_steps_left),
    .step_issued     (step_issued),
    .s_valid         (valid[0]),
    .s_context       (s_step.slot),
    .s_first         (s_step.first),
    .s_last          (s_step.last),
    .s_backprojection(s_step.backprojection),
    .s_value         (s_value),
    .bank_read       (bank_read),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_half       (bank_half),
    .a0_valid        (valid[1]),
    .r_valid         (valid[2]),
    .d_weight        (d_weight)
  );

  // STEP PIPELINE
  logic [3:1][31:0] value;   // A0, R, D
  logic [6:4][7:0]  tag;     // M1, M2, U

  for (genvar p = 1; p <= 6; p++) begin : gen_stage
    logic  stage_clk;
    logic  data_clk;
    logic  valid_q;
    step_t step_q;

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     ((!stall & (valid[p - 1] | valid[p])) | rst),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[p - 1];
      end
    end

    clock_gate u_data_gate (
      .clk        (clk),
      .enable     (!stall & valid[p - 1]),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    assign valid[p] = valid_q;

    if (p == 1) begin : gen_from_s
      always_ff @(posedge data_clk) begin
        step_q <= s_step;
      end
    end else begin : gen_from_stage
      always_ff @(posedge data_clk) begin
        step_q <= step[p - 1];
      end
    end

    assign step[p] = step_q;

    // The value is needed up to D for the multiplier operands, the tag
    // after that.
    if (p == 1) begin : gen_value_from_s
      logic [31:0] value_q;

      always_ff @(posedge data_clk) begin
        value_q <= s_value;
      end

      assign value[p] = value_q;
    end else if (p <= 3) begin : gen_value
      logic [31:0] value_q;

      always_ff @(posedge data_clk) begin
        value_q <= value[p - 1];
      end

      assign value[p] = value_q;
    end else if (p == 4) begin : gen_tag_from_value
      logic [7:0] tag_q;

      always_ff @(posedge data_clk) begin
        tag_q <= value[3][7:0];
      end

      assign tag[p] = tag_q;
    end else begin : gen_tag
      logic [7:0] tag_q;

      always_ff @(posedge data_clk) begin
        tag_q <= tag[p - 1];
      end

      assign tag[p] = tag_q;
    end
  end

  // BANKS
  logic [3:0]        brick_write_bank;
  logic [3:0]        brick_read_bank;
  logic [3:0][63:0]  bank_read_data;
  logic [3:0][43:0]  sum_rows;
  logic [3:0][43:0]  carry_rows;
  logic [3:0]        bank_hazard;
  logic [3:0]        bank_saturated;

  assign brick_write_bank = brick_write ? (brick_odd_row ? 4'b1100 : 4'b0011) : 4'b0000;
  assign brick_read_bank = brick_read ? (brick_odd_row ? 4'b1100 : 4'b0011) : 4'b0000;

  bank_pipe u_bank0 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall),
    .s_read           (bank_read[0]),
    .s_write          (bank_write[0]),
    .s_address        (bank_address[0]),
    .s_half           (bank_half),
    .d_valid          (valid[3]),
    .d_backprojection (step[3].backprojection),
    .d_value          (value[3]),
    .d_weight         (d_weight[0]),
    .m1_valid         (valid[4]),
    .m1_backprojection(step[4].backprojection),
    .brick_write      (brick_write_bank[0]),
    .brick_read       (brick_read_bank[0]),
    .brick_address    (brick_address),
    .brick_write_data (brick_write_data[63:0]),
    .read_data        (bank_read_data[0]),
    .sum_row          (sum_rows[0]),
    .carry_row        (carry_rows[0]),
    .hazard           (bank_hazard[0]),
    .saturated_clear  (saturated_clear),
    .clamp_seen       (bank_saturated[0])
  );

  bank_pipe u_bank1 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall),
    .s_read           (bank_read[1]),
    .s_write          (bank_write[1]),
    .s_address        (bank_address[1]),
    .s_half           (bank_half),
    .d_valid          (valid[3]),
    .d_backprojection (step[3].backprojection),
    .d_value          (value[3]),
    .d_weight         (d_weight[1]),
    .m1_valid         (valid[4]),
    .m1_backprojection(step[4].backprojection),
    .brick_write      (brick_write_bank[1]),
    .brick_read       (brick_read_bank[1]),
    .brick_address    (brick_address),
    .brick_write_data (brick_write_data[127:64]),
    .read_data        (bank_read_data[1]),
    .sum_row          (sum_rows[1]),
    .carry_row        (carry_rows[1]),
    .hazard           (bank_hazard[1]),
    .saturated_clear  (saturated_clear),
    .clamp_seen       (bank_saturated[1])
  );

  bank_pipe u_bank2 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall),
    .s_read           (bank_read[2]),
    .s_write          (bank_write[2]),
    .s_address        (bank_address[2]),
    .s_half           (bank_half),
    .d_valid          (valid[3]),
    .d_backprojection (step[3].backprojection),
    .d_value          (value[3]),
    .d_weight         (d_weight[2]),
    .m1_valid         (valid[4]),
    .m1_backprojection(step[4].backprojection),
    .brick_write      (brick_write_bank[2]),
    .brick_read       (brick_read_bank[2]),
    .brick_address    (brick_address),
    .brick_write_data (brick_write_data[63:0]),
    .read_data        (bank_read_data[2]),
    .sum_row          (sum_rows[2]),
    .carry_row        (carry_rows[2]),
    .hazard           (bank_hazard[2]),
    .saturated_clear  (saturated_clear),
    .clamp_seen       (bank_saturated[2])
  );

  bank_pipe u_bank3 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall),
    .s_read           (bank_read[3]),
    .s_write          (bank_write[3]),
    .s_address        (bank_address[3]),
    .s_half           (bank_half),
    .d_valid          (valid[3]),
    .d_backprojection (step[3].backprojection),
    .d_value          (value[3]),
    .d_weight         (d_weight[3]),
    .m1_valid         (valid[4]),
    .m1_backprojection(step[4].backprojection),
    .brick_write      (brick_write_bank[3]),
    .brick_read       (brick_read_bank[3]),
    .brick_address    (brick_address),
    .brick_write_data (brick_write_data[127:64]),
    .read_data        (bank_read_data[3]),
    .sum_row          (sum_rows[3]),
    .carry_row        (carry_rows[3]),
    .hazard           (bank_hazard[3]),
    .saturated_clear  (saturated_clear),
    .clamp_seen       (bank_saturated[3])
  );

  assign hazard = |bank_hazard;
  assign saturated = |bank_saturated;

  // BRICK READ DATA
  logic brick_a0;
  logic brick_r;
  logic brick_a0_odd_row;
  logic brick_r_odd_row;
  logic brick_data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      brick_a0 <= 1'b0;
      brick_r <= 1'b0;
    end else begin
      brick_a0 <= brick_read;
      brick_r <= brick_a0;
    end
    brick_a0_odd_row <= brick_odd_row;
    brick_r_odd_row <= brick_a0_odd_row;
  end

  clock_gate u_brick_data_gate (
    .clk        (clk),
    .enable     (brick_r),
    .test_enable(scan_en),
    .gated_clk  (brick_data_clk)
  );

  always_ff @(posedge brick_data_clk) begin
    if (brick_r_odd_row) begin
      brick_read_data <= {bank_read_data[3], bank_read_data[2]};
    end else begin
      brick_read_data <= {bank_read_data[1], bank_read_data[0]};
    end
  end

  // ADDER TREE
  logic [43:0] tree_total;

  sum_tree u_tree (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (!stall & valid[5] & !step[5].backprojection),
    .sum_rows  (sum_rows),
    .carry_rows(carry_rows),
    .total     (tree_total)
  );

  // FORWARD ACCUMULATE
  logic forward_done;
  logic sum_clk;

  assign accumulator_write = !stall & valid[6] & !step[6].backprojection;
  assign accumulator_data = (step[6].first ? 56'd0 : accumulator) + {{12{tree_total[43]}}, tree_total};
  assign forward_done = accumulator_write & step[6].last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      segment_done <= 1'b0;
    end else begin
      sum_valid <= forward_done;
      segment_done <= !stall & valid[6] & step[6].last;
    end
  end

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (forward_done),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_value <= accumulator_data;
    sum_tag <= tag[6];
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !(busy_next | issue | (|valid));
    end
  end

endmodule
