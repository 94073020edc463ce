// Round-robin issue, position update, footprint, bank addresses and weights of one lane.
module ray_stepper
  import projector_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         stall,
  input  logic [CONTEXTS-1:0]          active,
  input  logic [CONTEXTS-1:0][31:0]    u,
  input  logic [CONTEXTS-1:0][31:0]    v,
  input  logic [CONTEXTS-1:0][17:0]    du,
  input  logic [CONTEXTS-1:0][17:0]    dv,
  input  logic [CONTEXTS-1:0][3:0]     plane,
  input  logic [CONTEXTS-1:0][4:0]     steps_left,
  input  logic [CONTEXTS-1:0]          first,
  input  logic [CONTEXTS-1:0]          placeholder,
  input  logic [CONTEXTS-1:0]          backprojection,
  input  logic [CONTEXTS-1:0][31:0]    value,
  output logic                         issue,
  output logic [CONTEXTS-1:0]          issue_grant,
  output logic                         issue_last,
  output logic [31:0]                  next_u,
  output logic [31:0]                  next_v,
  output logic [3:0]                   next_plane,
  output logic [4:0]                   next_steps_left,
  output logic                         step_issued,
  output logic                         s_valid,
  output logic [CONTEXT_BITS-1:0]      s_context,
  output logic                         s_first,
  output logic                         s_last,
  output logic                         s_backprojection,
  output logic [31:0]                  s_value,
  output logic [3:0]                   bank_read,
  output logic [3:0]                   bank_write,
  output logic [3:0][6:0]              bank_address,
  output logic                         bank_half,
  input  logic                         a0_valid,
  input  logic                         r_valid,
  output logic [3:0][12:0]             d_weight
);

  // ROUND-ROBIN GRANT
  logic [CONTEXTS-1:1] after_last;   // contexts above the one issued last
  logic [CONTEXTS-1:0] later;

  assign later = active & {after_last, 1'b0};
  assign issue_grant = (|later) ? later & (~later + CONTEXTS'(1)) : active & (~active + CONTEXTS'(1));
  assign issue = (|active) & !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (issue) begin
      after_last <= (CONTEXTS - 1)'(~(issue_grant | (issue_grant - CONTEXTS'(1))) >> 1);
    end
  end

  // CONTEXT READ
  logic [CONTEXT_BITS-1:0] grant_index;
  logic [31:0]             selected_u;
  logic [31:0]             selected_v;
  logic [17:0]             selected_du;
  logic [17:0]             selected_dv;
  logic [3:0]              selected_plane;
  logic [4:0]              selected_steps_left;
  logic                    selected_first;
  logic                    selected_placeholder;
  logic                    selected_backprojection;
  logic [31:0]             selected_value;

  always_comb begin
    grant_index = '0;
    selected_u = '0;
    selected_v = '0;
    selected_du = '0;
    selected_dv = '0;
    selected_plane = '0;
    selected_steps_left = '0;
    selected_first = 1'b0;
    selected_placeholder = 1'b0;
    selected_backprojection = 1'b0;
    selected_value = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_index = grant_index | (issue_grant[c] ? CONTEXT_BITS'(c) : '0);
      selected_u = selected_u | (issue_grant[c] ? u[c] : '0);
      selected_v = selected_v | (issue_grant[c] ? v[c] : '0);
      selected_du = selected_du | (issue_grant[c] ? du[c] : '0);
      selected_dv = selected_dv | (issue_grant[c] ? dv[c] : '0);
      selected_plane = selected_plane | (issue_grant[c] ? plane[c] : '0);
      selected_steps_left = selected_steps_left | (issue_grant[c] ? steps_left[c] : '0);
      selected_first = selected_first | (issue_grant[c] & first[c]);
      selected_placeholder = selected_placeholder | (issue_grant[c] & placeholder[c]);
      selected_backprojection = selected_backprojection | (issue_grant[c] & backprojection[c]);
      selected_value = selected_value | (issue_grant[c] ? value[c] : '0);
    end
  end

  // POSITION UPDATE
  assign next_u = selected_u + {{14{selected_du[17]}}, selected_du};
  assign next_v = selected_v + {{14{selected_dv[17]}}, selected_dv};
  assign next_plane = selected_plane + 4'd1;
  assign next_steps_left = selected_steps_left - 5'd1;
  assign issue_last = (selected_steps_left <= 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_issued <= 1'b0;
    end else begin
      step_issued <= issue & !selected_placeholder;
    end
  end

  // S REGISTERS
  logic        s_clk;
  logic        s_placeholder;
  logic [27:0] s_u;   // bits 31:4 of the position
  logic [27:0] s_v;
  logic [3:0]  s_plane;

  clock_gate u_s_gate (
    .clk        (clk),
    .enable     (issue | (!stall & s_valid) | rst),
    .test_enable(scan_en),
    .gated_clk  (s_clk)
  );

  always_ff @(posedge s_clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= issue;
    end
    s_context <= grant_index;
    s_first <= selected_first;
    s_last <= issue_last;
    s_placeholder <= selected_placeholder;
    s_backprojection <= selected_backprojection;
    s_value <= selected_value;
    s_u <= selected_u[31:4];
    s_v <= selected_v[31:4];
    s_plane <= selected_plane;
  end

  // FOOTPRINT AND BANK ADDRESSES
  logic [15:0] cell_u;
  logic [15:0] cell_v;

  assign cell_u = s_u[27:12];
  assign cell_v = s_v[27:12];
  assign bank_half = s_plane[0];

  for (genvar b = 0; b < 4; b++) begin : gen_footprint
    localparam logic ODD_X = (b % 2) == 1;
    localparam logic ODD_Y = (b / 2) == 1;
    logic        next_x;
    logic        next_y;
    logic [15:0] x_pair;   // x >> 1, the parity being the bank's own
    logic [15:0] y_pair;
    logic        in_brick;

    // Each bank holds one parity of x and y, so it sees exactly one voxel
    // of the footprint, the cell corner or one of its three neighbours.
    assign next_x = cell_u[0] ^ ODD_X;
    assign next_y = cell_v[0] ^ ODD_Y;
    assign x_pair = 16'(({cell_u[15], cell_u} + {16'b0, next_x}) >> 1);
    assign y_pair = 16'(({cell_v[15], cell_v} + {16'b0, next_y}) >> 1);
    assign in_brick = (x_pair[15:2] == '0) && (y_pair[15:2] == '0);
    assign bank_read[b] = s_valid & !s_placeholder & in_brick;
    assign bank_write[b] = bank_read[b] & s_backprojection;
    assign bank_address[b] = {s_plane[3:1], y_pair[1:0], x_pair[1:0]};
  end

  // WEIGHT FACTORS
  logic        a0_weight_clk;
  logic [11:0] a0_fraction_u;
  logic [11:0] a0_fraction_v;
  logic        a0_odd_u;
  logic        a0_odd_v;

  clock_gate u_a0_weight_gate (
    .clk        (clk),
    .enable     (!stall & s_valid),
    .test_enable(scan_en),
    .gated_clk  (a0_weight_clk)
  );

  always_ff @(posedge a0_weight_clk) begin
    a0_fraction_u <= s_u[11:0];
    a0_fraction_v <= s_v[11:0];
    a0_odd_u <= cell_u[0];
    a0_odd_v <= cell_v[0];
  end

  // The factors are steered to the bank parities in A0, so R holds only
  // the multiply.
  logic [12:0]      rest_u;
  logic [12:0]      rest_v;
  logic [1:0][12:0] r_factor_u;   // for even and odd x
  logic [1:0][12:0] r_factor_v;   // for even and odd y
  logic             r_weight_clk;

  assign rest_u = 13'd4096 - {1'b0, a0_fraction_u};
  assign rest_v = 13'd4096 - {1'b0, a0_fraction_v};

  clock_gate u_r_weight_gate (
    .clk        (clk),
    .enable     (!stall & a0_valid),
    .test_enable(scan_en),
    .gated_clk  (r_weight_clk)
  );

  always_ff @(posedge r_weight_clk) begin
    r_factor_u[0] <= a0_odd_u ? {1'b0, a0_fraction_u} : rest_u;
    r_factor_u[1] <= a0_odd_u ? rest_u : {1'b0, a0_fraction_u};
    r_factor_v[0] <= a0_odd_v ? {1'b0, a0_fraction_v} : rest_v;
    r_factor_v[1] <= a0_odd_v ? rest_v : {1'b0, a0_fraction_v};
  end

  // WEIGHTS
  logic [3:0][12:0] weight;

  for (genvar b = 0; b < 4; b++) begin : gen_weight
    logic [25:0] product;

    assign product = r_factor_u[b % 2] * r_factor_v[b / 2];
    assign weight[b] = 13'(product >> 12);
  end

  logic d_weight_clk;

  clock_gate u_d_weight_gate (
    .clk        (clk),
    .enable     (!stall & r_valid),
    .test_enable(scan_en),
    .gated_clk  (d_weight_clk)
  );

  always_ff @(posedge d_weight_clk) begin
    d_weight <= weight;
  end

endmodule
