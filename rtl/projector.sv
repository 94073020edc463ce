// Matched forward projector and backprojector engine with two lanes in lockstep.
// verilator lint_off UNUSEDSIGNAL
module projector (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // RAY DESCRIPTORS
  input  logic [127:0] ray_tdata,
  input  logic         ray_tvalid,
  output logic         ray_tready,

  // SEGMENT SUMS
  output logic [63:0]  sum_tdata,
  output logic         sum_tvalid,
  input  logic         sum_tready,

  // BRICK LOAD
  input  logic [127:0] brick_in_tdata,
  input  logic         brick_in_tvalid,
  output logic         brick_in_tready,
  input  logic         brick_in_tlast,

  // BRICK UNLOAD
  output logic [127:0] brick_out_tdata,
  output logic         brick_out_tvalid,
  input  logic         brick_out_tready,
  output logic         brick_out_tlast,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
// verilator lint_on UNUSEDSIGNAL

  import projector_pkg::*;

  // RESETS
  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;
  logic cfg_rst;

  sync_2ff u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  sync_2ff u_cfg_rst_sync (
    .clk(cfg_clk),
    .d  (cfg_rst_n),
    .q  (cfg_rst_n_sync)
  );

  assign rst = !rst_n_sync;
  assign cfg_rst = !cfg_rst_n_sync;

  // DESCRIPTOR INPUT
  logic [1:0]        desc_valid;
  descriptor_t [1:0] desc;
  logic [1:0]        desc_take;
  logic [1:0]        lane_idle;
  logic              input_empty;
  logic              mode;
  logic              halt;
  logic              input_hold;

  ray_input u_ray_input (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ray_tdata  (ray_tdata),
    .ray_tvalid (ray_tvalid),
    .ray_tready (ray_tready),
    .halt       (halt),
    .input_hold (input_hold),
    .desc_valid (desc_valid),
    .desc       (desc),
    .desc_take  (desc_take),
    .lane_idle  (lane_idle),
    .input_empty(input_empty),
    .mode       (mode)
  );

  // LANES
  logic [1:0]        hazard;
  logic              stall;
  logic [1:0]        sum_valid;
  logic [1:0][55:0]  sum_value;
  logic [1:0][7:0]   sum_tag;
  logic [1:0]        step_issued;
  logic [1:0]        segment_done;
  logic [1:0]        brick_write;
  logic [1:0]        brick_read;
  logic              brick_odd_row;
  logic [6:0]        brick_address;
  logic [127:0]      brick_write_data;
  logic [1:0][127:0] brick_read_data;
  logic [1:0]        lane_saturated;
  logic              saturated_clear;

  projector_lane #(.LANE(0)) u_lane0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid[0]),
    .desc            (desc[0]),
    .desc_take       (desc_take[0]),
    .hazard          (hazard[0]),
    .stall           (stall),
    .sum_valid       (sum_valid[0]),
    .sum_value       (sum_value[0]),
    .sum_tag         (sum_tag[0]),
    .idle            (lane_idle[0]),
    .step_issued     (step_issued[0]),
    .segment_done    (segment_done[0]),
    .brick_write     (brick_write[0]),
    .brick_read      (brick_read[0]),
    .brick_odd_row   (brick_odd_row),
    .brick_address   (brick_address),
    .brick_write_data(brick_write_data),
    .brick_read_data (brick_read_data[0]),
    .saturated_clear (saturated_clear),
    .saturated       (lane_saturated[0])
  );

  projector_lane #(.LANE(1)) u_lane1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid[1]),
    .desc            (desc[1]),
    .desc_take       (desc_take[1]),
    .hazard          (hazard[1]),
    .stall           (stall),
    .sum_valid       (sum_valid[1]),
    .sum_value       (sum_value[1]),
    .sum_tag         (sum_tag[1]),
    .idle            (lane_idle[1]),
    .step_issued     (step_issued[1]),
    .segment_done    (segment_done[1]),
    .brick_write     (brick_write[1]),
    .brick_read      (brick_read[1]),
    .brick_odd_row   (brick_odd_row),
    .brick_address   (brick_address),
    .brick_write_data(brick_write_data),
    .brick_read_data (brick_read_data[1]),
    .saturated_clear (saturated_clear),
    .saturated       (lane_saturated[1])
  );

  // STALL
  logic sum_ready;

  stall_ctrl u_stall_ctrl (
    .hazard_lane0(hazard[0]),
    .hazard_lane1(hazard[1]),
    .sum_ready   (sum_ready),
    .stall       (stall)
  );

  // SUM OUTPUT
  logic [1:0][63:0] lane_sum;
  logic             sum_empty;

  assign lane_sum[0] = {sum_tag[0], sum_value[0]};
  assign lane_sum[1] = {sum_tag[1], sum_value[1]};

  sum_output u_sum_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane_sum_valid(sum_valid),
    .lane_sum      (lane_sum),
    .sum_ready     (sum_ready),
    .sum_tdata     (sum_tdata),
    .sum_tvalid    (sum_tvalid),
    .sum_tready    (sum_tready),
    .sum_empty     (sum_empty)
  );

  // BRICK PORT
  logic command_load;
  logic command_unload;
  logic command_abort;
  logic brick_idle;
  logic status_load;
  logic status_unload;
  logic status_discard;
  logic status_waiting;
  logic busy_command;
  logic framing;

  brick_port u_brick_port (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .command_load    (command_load),
    .command_unload  (command_unload),
    .command_abort   (command_abort),
    .input_empty     (input_empty),
    .lane_idle       (lane_idle),
    .input_hold      (input_hold),
    .brick_in_tdata  (brick_in_tdata),
    .brick_in_tvalid (brick_in_tvalid),
    .brick_in_tready (brick_in_tready),
    .brick_in_tlast  (brick_in_tlast),
    .brick_out_tdata (brick_out_tdata),
    .brick_out_tvalid(brick_out_tvalid),
    .brick_out_tready(brick_out_tready),
    .brick_out_tlast (brick_out_tlast),
    .brick_write     (brick_write),
    .brick_read      (brick_read),
    .brick_odd_row   (brick_odd_row),
    .brick_address   (brick_address),
    .brick_write_data(brick_write_data),
    .brick_read_data (brick_read_data),
    .brick_idle      (brick_idle),
    .status_load     (status_load),
    .status_unload   (status_unload),
    .status_discard  (status_discard),
    .status_waiting  (status_waiting),
    .busy_command    (busy_command),
    .framing         (framing)
  );

  // REGISTER PORT
  cfg_port u_cfg_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .input_empty   (input_empty),
    .lane_idle     (lane_idle),
    .sum_empty     (sum_empty),
    .brick_idle    (brick_idle),
    .status_load   (status_load),
    .status_unload (status_unload),
    .status_discard(status_discard),
    .status_waiting(status_waiting),
    .mode          (mode),
    .step_issued   (step_issued),
    .segment_done  (segment_done),
    .stall         (stall),
    .busy_command  (busy_command),
    .framing       (framing),
    .saturated     (|lane_saturated),
    .saturated_clear(saturated_clear),
    .halt          (halt),
    .command_load  (command_load),
    .command_unload(command_unload),
    .command_abort (command_abort)
  );

  // SCAN
  // The chains are stitched after placement, which also reads scan_in.
  assign scan_out = '0;

endmodule
