// Descriptor input with a skid buffer, the mode barrier and one queue per lane.
module ray_input
  import projector_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // RAY DESCRIPTORS
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]           ray_tdata,  // bit 95 is reserved
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   ray_tvalid,
  output logic                   ray_tready,

  // CONTROL
  input  logic                   halt,
  input  logic                   input_hold,

  // LANES
  output logic [1:0]             desc_valid,
  output descriptor_t [1:0]      desc,
  input  logic [1:0]             desc_take,
  input  logic [1:0]             lane_idle,

  // STATUS
  output logic                   input_empty,
  output logic                   mode
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // SKID BUFFER
  logic        ready;
  logic        accept;
  logic        port_lane;
  descriptor_t port_desc;
  logic        skid_valid;
  logic        skid_lane;
  descriptor_t skid;
  logic        skid_load;
  logic        skid_clk;
  logic        head_valid;
  logic        head_lane;
  logic        head_mode;
  descriptor_t head;
  logic        head_pass;
  logic        head_free;
  logic        head_load;
  logic        head_clk;

  assign ray_tready = ready & !rst;
  assign accept = ray_tvalid & ray_tready;
  assign port_lane = ray_tdata[DESC_LANE_BIT];
  assign port_desc.value = ray_tdata[DESC_VALUE_LSB +: 32];
  assign port_desc.mode = ray_tdata[DESC_MODE_BIT];
  assign port_desc.count = ray_tdata[DESC_COUNT_LSB +: 5];
  assign port_desc.w0 = ray_tdata[DESC_W0_LSB +: 4];
  assign port_desc.dv = ray_tdata[DESC_DV_LSB +: 18];
  assign port_desc.du = ray_tdata[DESC_DU_LSB +: 18];
  assign port_desc.v0 = ray_tdata[DESC_V0_LSB +: 24];
  assign port_desc.u0 = ray_tdata[DESC_U0_LSB +: 24];

  assign head_free = !head_valid | head_pass;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & !head_free;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_lane <= port_lane;
    skid <= port_desc;
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head <= skid;
    end else begin
      head <= port_desc;
    end
  end

  logic skid_valid_next;

  assign skid_valid_next = skid_load | (skid_valid & !head_free);

  // The lane and mode of the head steer the queues, so they carry a reset
  // to keep the queue gates known from power-up.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
      head_lane <= 1'b0;
      head_mode <= 1'b0;
      ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      head_valid <= head_load | (head_valid & !head_pass);
      if (head_load) begin
        head_lane <= skid_valid ? skid_lane : port_lane;
        head_mode <= skid_valid ? skid.mode : port_desc.mode;
      end
      ready <= !skid_valid_next & !halt & !input_hold;
    end
  end

  // MODE BARRIER
  // The lane's idle flag is registered and may lag a context fill by a
  // cycle, so the last two takes of each lane also count as busy.
  logic [1:0] queue_empty;
  logic [1:0] queue_full;
  logic [1:0] take_last;
  logic [1:0] take_before;
  logic       lanes_empty;
  logic       mode_match;

  assign lanes_empty = (&lane_idle) & (&queue_empty) & !(|take_last) & !(|take_before);
  assign mode_match = (head_mode == mode) | lanes_empty;
  assign head_pass = head_valid & mode_match & !queue_full[head_lane];

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= 1'b0;
      take_last <= 2'b00;
      take_before <= 2'b00;
    end else begin
      if (head_pass) begin
        mode <= head_mode;
      end
      take_last <= desc_take;
      take_before <= take_last;
    end
  end

  assign input_empty = !skid_valid & !head_valid & lanes_empty;

  // CHECK ENABLE
  // The queue checks start after the first reset, because the state before it is
  // arbitrary.
  logic checked;

  initial begin
    checked = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // LANE QUEUES
  for (genvar lane = 0; lane < 2; lane++) begin : g_queue
    logic                    push;
    logic                    pop;
    logic [COUNT_BITS-1:0]   count;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    descriptor_t             entry [2**POINTER_BITS];

    assign push = head_pass & (head_lane == lane[0]);
    assign pop = desc_take[lane];
    assign queue_empty[lane] = (count == '0);
    assign queue_full[lane] = (count == COUNT_BITS'(DEPTH));
    assign desc_valid[lane] = !queue_empty[lane];
    assign desc[lane] = entry[read_pointer];

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        if (push) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic        entry_clk;
      descriptor_t stored;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (push & (write_pointer == POINTER_BITS'(slot))),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= head;
      end

      assign entry[slot] = stored;
    end

    // Unused pointer values read zero to keep the read mux defined.
    for (genvar slot = DEPTH; slot < 2**POINTER_BITS; slot++) begin : g_spare
      assign entry[slot] = '0;
    end

    // QUEUE CHECKS
    take_needs_valid : assert property (@(posedge clk) disable iff (!checked | rst) pop |-> desc_valid[lane]);
    never_over_full : assert property (@(posedge clk) disable iff (!checked | rst) push |-> !queue_full[lane]);
  end

endmodule
