`timescale 1ns/1ps
// Self-checking top-level testbench of the projector engine.
module projector_tb;

  import projector_pkg::CONTEXTS;

  // SIZES AND CODES
  localparam int BEATS = 512;
  localparam int VOXELS = 2048;
  localparam int WORKLOAD_SEGMENTS = 1405;  // descriptors of the sustained workload in one mode
  localparam int TRANSPOSE_SEGMENTS = 32;
  localparam int UNLOAD_ABORT_DELAYS = 48;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int LATENCY_TRIALS = 16;
  localparam longint VOXEL_MAX = 64'sd2147483647;
  localparam longint VOXEL_MIN = -64'sd2147483648;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [5:0] ADDR_COMMAND = 6'h08;
  localparam logic [5:0] ADDR_STATUS = 6'h0C;
  localparam logic [5:0] ADDR_STEPS = 6'h10;
  localparam logic [5:0] ADDR_STALLS = 6'h14;
  localparam logic [5:0] ADDR_SEGMENTS = 6'h18;
  localparam logic [5:0] ADDR_ERRORS = 6'h1C;
  localparam logic [31:0] ID_EXPECTED = 32'h5052_0100 | 32'(CONTEXTS);

  localparam int COMMAND_LOAD = 1;
  localparam int COMMAND_UNLOAD = 2;
  localparam int COMMAND_ABORT = 3;
  localparam int COMMAND_CLEAR = 4;

  localparam int STATUS_IDLE = 1;
  localparam int STATUS_LOAD = 2;
  localparam int STATUS_UNLOAD = 4;
  localparam int STATUS_DISCARD = 8;
  localparam int STATUS_WAITING = 16;
  localparam int STATUS_MODE = 32;

  localparam int ERROR_BUSY = 1;
  localparam int ERROR_BAD = 2;
  localparam int ERROR_FRAMING = 4;
  localparam int ERROR_SATURATED = 8;

  localparam int FORWARD = 0;
  localparam int BACK = 1;
  localparam int ONE = 65536;

  // monitor states of the brick port
  localparam int PORT_IDLE = 0;
  localparam int PORT_LOAD = 1;
  localparam int PORT_DISCARD = 2;
  localparam int PORT_UNSURE = 3;
  localparam int PORT_UNLOAD = 4;
  localparam int PORT_UNLOAD_ABORT = 5;

  // random streams
  localparam int STREAM_RAY = 0;
  localparam int STREAM_SUM = 1;
  localparam int STREAM_DMA = 2;
  localparam int STREAM_OUT = 3;
  localparam int STREAM_TEST = 4;
  localparam int STREAM_JUNK = 5;
  localparam int STREAM_CFG = 6;

  // CLOCKS, RESETS AND PORTS
  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [127:0] ray_tdata = '0;
  logic         ray_tvalid = 1'b0;
  logic         ray_tready;
  logic [63:0]  sum_tdata;
  logic         sum_tvalid;
  logic         sum_tready = 1'b0;
  logic [127:0] brick_in_tdata = '0;
  logic         brick_in_tvalid = 1'b0;
  logic         brick_in_tready;
  logic         brick_in_tlast = 1'b0;
  logic [127:0] brick_out_tdata;
  logic         brick_out_tvalid;
  logic         brick_out_tready = 1'b0;
  logic         brick_out_tlast;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  projector dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .ray_tdata       (ray_tdata),
    .ray_tvalid      (ray_tvalid),
    .ray_tready      (ray_tready),
    .sum_tdata       (sum_tdata),
    .sum_tvalid      (sum_tvalid),
    .sum_tready      (sum_tready),
    .brick_in_tdata  (brick_in_tdata),
    .brick_in_tvalid (brick_in_tvalid),
    .brick_in_tready (brick_in_tready),
    .brick_in_tlast  (brick_in_tlast),
    .brick_out_tdata (brick_out_tdata),
    .brick_out_tvalid(brick_out_tvalid),
    .brick_out_tready(brick_out_tready),
    .brick_out_tlast (brick_out_tlast),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCK GENERATION
  real clk_period_ns = 0.943;
  real clk_rise_ns = 0.0;

  initial begin : compute_clock
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0 + 0.25) / 1000.0;
    low_ns = clk_period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      clk_rise_ns = $realtime;
      #(high_ns) clk = 1'b0;
    end
  end

  // The configuration clock starts off the compute clock's grid, as the two are asynchronous. A test can
  // stretch one low phase, so that cfg_clk then rises a set time after a rising edge of clk.
  real cfg_align_ns = -1.0;

  initial begin : configuration_clock
    #1.3;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      if (cfg_align_ns >= 0.0) begin
        @(posedge clk);
        #(cfg_align_ns);
        cfg_align_ns = -1.0;
      end
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // RANDOM STREAMS
  longint unsigned random_state [8];

  function automatic int unsigned draw(int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic int pick(int stream, int low, int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic logic [127:0] junk128();
    return {draw(STREAM_JUNK), draw(STREAM_JUNK), draw(STREAM_JUNK), draw(STREAM_JUNK)};
  endfunction

  // VERDICT
  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      $display("BENCH FAIL: %s, cycle %0d: %s", test_name, cycle, message);
    end
    $error("%s", message);
    if (error_count >= 30) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // REFERENCE MODEL
  typedef struct {
    int u0;
    int v0;
    int du;
    int dv;
    int w0;
    int count;
    int lane;
    int mode;
    int value;
  } segment_t;

  typedef struct {
    logic [63:0] word;
    bit          any_value;   // the brick under the segment is unknown, so only the tag is matched
  } expected_sum_t;

  int model_voxel [VOXELS];
  bit beat_known [BEATS];
  int scratch_voxel [VOXELS];
  expected_sum_t expected_sums [$];
  int model_mode = 0;
  int model_halt = 0;
  int model_errors = 0;
  int unsigned model_steps = 0;
  int unsigned model_segments = 0;

  function automatic segment_t decode(logic [127:0] word);
    segment_t s;
    s.u0 = $signed(word[23:0]);
    s.v0 = $signed(word[47:24]);
    s.du = $signed(word[65:48]);
    s.dv = $signed(word[83:66]);
    s.w0 = int'(word[87:84]);
    s.count = int'(word[92:88]);
    s.lane = int'(word[93]);
    s.mode = int'(word[94]);
    s.value = $signed(word[127:96]);
    return s;
  endfunction

  function automatic logic [127:0] encode(int u0, int v0, int du, int dv, int w0, int count, int lane, int mode,
                                          int value);
    logic [127:0] word;
    word = '0;
    word[23:0] = u0[23:0];
    word[47:24] = v0[23:0];
    word[65:48] = du[17:0];
    word[83:66] = dv[17:0];
    word[87:84] = w0[3:0];
    word[92:88] = count[4:0];
    word[93] = lane[0];
    word[94] = mode[0];
    word[127:96] = value;
    return word;
  endfunction

  function automatic int clipped_steps(segment_t s);
    return (s.count < 16 - s.w0) ? s.count : 16 - s.w0;
  endfunction

  function automatic int voxel_index(int lane, int w, int v, int u);
    return ((lane * 16 + w) * 8 + v) * 8 + u;
  endfunction

  function automatic bit inside_brick(int u, int v);
    return u >= 0 && u < 8 && v >= 0 && v < 8;
  endfunction

  // corners 0 to 3 are w00, w10, w01 and w11
  function automatic int corner_weight(int u, int v, int corner);
    int fu;
    int fv;
    fu = (u >> 4) & 4095;
    fv = (v >> 4) & 4095;
    case (corner)
      0: return ((4096 - fu) * (4096 - fv)) >> 12;
      1: return (fu * (4096 - fv)) >> 12;
      2: return ((4096 - fu) * fv) >> 12;
      default: return (fu * fv) >> 12;
    endcase
  endfunction

  function automatic int corner_u(int u, int corner);
    return (u >>> 16) + (corner & 1);
  endfunction

  function automatic int corner_v(int v, int corner);
    return (v >>> 16) + (corner >> 1);
  endfunction

  function automatic longint model_forward(segment_t s);
    longint total;
    total = 0;
    for (int k = 0; k < clipped_steps(s); k++) begin
      int u;
      int v;
      u = s.u0 + k * s.du;
      v = s.v0 + k * s.dv;
      for (int corner = 0; corner < 4; corner++) begin
        if (inside_brick(corner_u(u, corner), corner_v(v, corner))) begin
          total += longint'(corner_weight(u, v, corner)) *
                   longint'(model_voxel[voxel_index(s.lane, s.w0 + k, corner_v(v, corner), corner_u(u, corner))]);
        end
      end
    end
    return total;
  endfunction

  function automatic logic [63:0] model_sum_word(segment_t s);
    longint total;
    total = model_forward(s);
    return {s.value[7:0], total[55:0]};
  endfunction

  function automatic void model_backproject(segment_t s);
    for (int k = 0; k < clipped_steps(s); k++) begin
      int u;
      int v;
      u = s.u0 + k * s.du;
      v = s.v0 + k * s.dv;
      for (int corner = 0; corner < 4; corner++) begin
        if (inside_brick(corner_u(u, corner), corner_v(v, corner))) begin
          int index;
          longint product;
          longint updated;
          index = voxel_index(s.lane, s.w0 + k, corner_v(v, corner), corner_u(u, corner));
          product = (longint'(s.value) * longint'(corner_weight(u, v, corner)) + 2048) >>> 12;
          updated = longint'(model_voxel[index]) + product;
          if (updated > VOXEL_MAX || updated < VOXEL_MIN) model_errors |= ERROR_SATURATED;
          if (updated > VOXEL_MAX) updated = VOXEL_MAX;
          if (updated < VOXEL_MIN) updated = VOXEL_MIN;
          model_voxel[index] = int'(updated);
        end
      end
    end
  endfunction

  // beat b = ((lane*8 + p)*8 + v)*4 + up
  function automatic int beat_voxel(int beat, int quarter);
    int lane;
    int pair;
    int v;
    int upair;
    lane = beat / 256;
    pair = (beat / 32) % 8;
    v = (beat / 4) % 8;
    upair = beat % 4;
    return voxel_index(lane, 2 * pair + (quarter & 1), v, 2 * upair + (quarter >> 1));
  endfunction

  function automatic logic [127:0] model_beat(int beat);
    return {model_voxel[beat_voxel(beat, 3)], model_voxel[beat_voxel(beat, 2)],
            model_voxel[beat_voxel(beat, 1)], model_voxel[beat_voxel(beat, 0)]};
  endfunction

  function automatic void model_write_beat(int beat, logic [127:0] data);
    for (int quarter = 0; quarter < 4; quarter++) begin
      model_voxel[beat_voxel(beat, quarter)] = data[32 * quarter +: 32];
    end
    beat_known[beat] = 1'b1;
  endfunction

  function automatic logic [127:0] scratch_beat(int beat);
    return {scratch_voxel[beat_voxel(beat, 3)], scratch_voxel[beat_voxel(beat, 2)],
            scratch_voxel[beat_voxel(beat, 1)], scratch_voxel[beat_voxel(beat, 0)]};
  endfunction

  function automatic void forget_lane(int lane);
    for (int beat = lane * 256; beat < lane * 256 + 256; beat++) begin
      beat_known[beat] = 1'b0;
    end
  endfunction

  // SUSTAINED WORKLOAD
  logic [127:0] workload [$];

  function automatic int backprojection_value(int view, int ray);
    longint unsigned word;
    int signed_word;
    word = (longint'(ray) * 64'd2654435761 + longint'(view) * 64'd40503) % (64'd1 << 32);
    signed_word = int'(word[31:0]);
    return signed_word >>> 12;
  endfunction

  // one lane segment of one ray, or zero when the ray misses the lane
  function automatic logic [127:0] workload_segment(int mode, int view, int ray, int lane);
    int du;
    int dv;
    int entry;
    int u_entry;
    int v_entry;
    int first;
    int last;
    du = ((2 * view - 15) * ONE) / 15;
    dv = ((15 - 2 * ((5 * view) % 16)) * ONE) / 15;
    entry = (5 * ray + 3 * view) % 32;
    u_entry = (ray % 8) * ONE + ((ray * 40503 + view * 9973) % ONE) - ONE / 2;
    v_entry = (ray / 8) * ONE + ((ray * 30011 + view * 7919) % ONE) - ONE / 2;
    first = -1;
    last = -1;
    for (int plane = 16 * lane; plane < 16 * lane + 16; plane++) begin
      int iu;
      int iv;
      iu = (u_entry + (plane - entry) * du) >>> 16;
      iv = (v_entry + (plane - entry) * dv) >>> 16;
      if (iu >= -1 && iu <= 7 && iv >= -1 && iv <= 7) begin
        if (first < 0) first = plane;
        last = plane;
      end
    end
    if (first < 0) return '0;
    return encode(u_entry + (first - entry) * du, v_entry + (first - entry) * dv, du, dv, first - 16 * lane,
                  last - first + 1, lane, mode,
                  (mode == BACK) ? backprojection_value(view, ray) : (64 * view + ray) % 256);
  endfunction

  function automatic void build_workload(int mode);
    workload.delete();
    // The loop is kept rolled, or the bench takes many minutes to compile.
    /*verilator unroll_disable*/
    for (int index = 0; index < 16 * 64 * 2; index++) begin
      logic [127:0] word;
      word = workload_segment(mode, index / 128, (index / 2) % 64, index % 2);
      if (word[92:88] != 0) workload.push_back(word);
    end
  endfunction

  // CONFIGURATION PORT STATE
  bit cfg_access_open = 1'b0;
  bit cfg_read_open = 1'b0;
  int cfg_ack_rises = 0;
  longint access_request_cycle = 0;
  longint access_ack_cycle = 0;

  // STREAM STATE
  logic [127:0] ray_queue [$];
  int ray_gap_percent = 0;
  bit ray_hold = 1'b0;
  bit ray_flush = 1'b0;
  bit ray_offer_taken = 1'b0;

  int sum_ready_percent = 100;
  bit sum_block = 1'b0;

  logic [127:0] dma_packet [1024];
  int dma_length = 0;
  int dma_tlast_at = -1;
  int dma_index = 0;
  bit dma_active = 1'b0;
  bit dma_hold = 1'b0;
  bit dma_flush = 1'b0;
  int dma_gap_percent = 0;
  bit dma_offer_taken = 1'b0;

  int out_ready_percent = 100;
  bit out_block = 1'b0;
  int out_stop_at = BEATS;    // the sink holds tready low once this beat is next

  // MONITOR STATE
  bit checking = 1'b0;
  bit engine_in_reset = 1'b0;
  logic rst_pin_seen = 1'b0;
  int rst_edges = 0;
  bit cfg_checking = 1'b0;
  bit cfg_in_reset = 1'b0;
  logic cfg_rst_pin_seen = 1'b0;
  int cfg_rst_edges = 0;

  int load_state = PORT_IDLE;
  int load_index = 0;
  int beats_loaded = 0;
  int unload_state = PORT_IDLE;
  int unload_index = 0;
  bit unload_abort_settled = 1'b0;
  int beats_after_abort = 0;
  bit unload_closed_by_abort = 1'b0;
  logic [127:0] unloaded [BEATS];

  bit rays_blocked = 1'b0;       // a LOAD or UNLOAD has been acknowledged and has not ended
  bit halt_certain = 1'b0;
  int accepted_count = 0;
  int sums_taken = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint last_sum_cycle = -1;
  logic [63:0] sum_by_tag [256];

  // output snapshots, taken between edges where every output is stable
  logic snap_ray_tready;
  logic snap_sum_tvalid;
  logic [63:0] snap_sum_tdata;
  logic snap_brick_in_tready;
  logic snap_brick_out_tvalid;
  logic [127:0] snap_brick_out_tdata;
  logic snap_brick_out_tlast;
  logic snap_cfg_ack;
  logic [31:0] snap_cfg_rdata;

  bit sum_was_stalled = 1'b0;
  logic [63:0] stalled_sum_tdata;
  bit out_was_stalled = 1'b0;
  logic [127:0] stalled_out_tdata;
  logic stalled_out_tlast;
  logic previous_cfg_ack = 1'b0;
  logic [31:0] previous_cfg_rdata = '0;

  // RAY SOURCE
  always @(negedge clk) begin : ray_source
    if (ray_flush) begin
      ray_queue.delete();
      ray_tvalid = 1'b0;
      ray_offer_taken = 1'b0;
      ray_flush = 1'b0;
    end
    if (ray_offer_taken && ray_queue.size() > 0) begin
      void'(ray_queue.pop_front());
    end
    if (!ray_tvalid || ray_offer_taken) begin
      if (ray_queue.size() > 0 && !ray_hold && !chance(STREAM_RAY, ray_gap_percent)) begin
        ray_tvalid = 1'b1;
        ray_tdata = ray_queue[0];
      end else begin
        ray_tvalid = 1'b0;
        ray_tdata = junk128();
      end
    end
    ray_offer_taken = ray_tvalid && (ray_tready === 1'b1);
  end

  // SUM SINK
  always @(negedge clk) begin : sum_sink
    sum_tready = !sum_block && (sum_ready_percent >= 100 || chance(STREAM_SUM, sum_ready_percent));
  end

  // BRICK SOURCE
  always @(negedge clk) begin : brick_source
    if (dma_flush) begin
      dma_active = 1'b0;
      brick_in_tvalid = 1'b0;
      dma_offer_taken = 1'b0;
      dma_flush = 1'b0;
    end
    if (dma_offer_taken) begin
      dma_index++;
    end
    if (!brick_in_tvalid || dma_offer_taken) begin
      if (dma_active && dma_index < dma_length && !dma_hold && !chance(STREAM_DMA, dma_gap_percent)) begin
        brick_in_tvalid = 1'b1;
        brick_in_tdata = dma_packet[dma_index];
        brick_in_tlast = (dma_index == dma_tlast_at);
      end else begin
        brick_in_tvalid = 1'b0;
        brick_in_tdata = junk128();
        brick_in_tlast = draw(STREAM_JUNK) % 2 == 1;
      end
    end
    if (dma_index >= dma_length) begin
      dma_active = 1'b0;
    end
    dma_offer_taken = brick_in_tvalid && (brick_in_tready === 1'b1);
  end

  // BRICK SINK
  always @(negedge clk) begin : brick_sink
    brick_out_tready = !out_block && unload_index < out_stop_at &&
                       (out_ready_percent >= 100 || chance(STREAM_OUT, out_ready_percent));
  end

  // SNAPSHOTS
  always @(negedge clk) begin : compute_snapshot
    snap_ray_tready = ray_tready;
    snap_sum_tvalid = sum_tvalid;
    snap_sum_tdata = sum_tdata;
    snap_brick_in_tready = brick_in_tready;
    snap_brick_out_tvalid = brick_out_tvalid;
    snap_brick_out_tdata = brick_out_tdata;
    snap_brick_out_tlast = brick_out_tlast;
  end

  always @(negedge cfg_clk) begin : configuration_snapshot
    snap_cfg_ack = cfg_ack;
    snap_cfg_rdata = cfg_rdata;
  end

  // SCOREBOARD
  function automatic void accept_descriptor(logic [127:0] word);
    segment_t s;
    bit known;
    s = decode(word);
    if (verbose) $display("TRACE %0d accept %h", cycle, word);
    model_steps += clipped_steps(s);
    model_segments++;
    model_mode = s.mode;
    accepted_count++;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (s.mode == BACK) begin
      model_backproject(s);
    end else begin
      known = 1'b1;
      for (int beat = s.lane * 256; beat < s.lane * 256 + 256; beat++) begin
        if (!beat_known[beat]) known = 1'b0;
      end
      expected_sums.push_back('{model_sum_word(s), !known});
    end
  endfunction

  function automatic void take_sum(logic [63:0] word);
    int found;
    found = -1;
    if (verbose) $display("TRACE %0d sum %h", cycle, word);
    for (int i = 0; i < expected_sums.size() && found < 0; i++) begin
      if (!expected_sums[i].any_value && expected_sums[i].word == word) found = i;
    end
    for (int i = 0; i < expected_sums.size() && found < 0; i++) begin
      if (expected_sums[i].any_value && expected_sums[i].word[63:56] == word[63:56]) found = i;
    end
    if (found < 0) begin
      string hint;
      hint = "none with that tag";
      for (int i = 0; i < expected_sums.size(); i++) begin
        if (expected_sums[i].word[63:56] == word[63:56]) hint = $sformatf("expected %h", expected_sums[i].word);
      end
      fail($sformatf("unexpected sum %h (tag %0d, %s; %0d outstanding)", word, word[63:56], hint,
                     expected_sums.size()));
    end else begin
      expected_sums.delete(found);
    end
    sum_by_tag[word[63:56]] = word;
    sums_taken++;
    last_sum_cycle = cycle;
  endfunction

  // COMPUTE DOMAIN MONITOR
  // Inputs are driven on the falling edge, so at the rising edge they hold the values that the engine
  // samples, and the snapshots hold the outputs that the engine presents at that edge.
  always @(posedge clk) begin : compute_monitor
    bit in_reset_now;
    cycle++;

    if (checking) begin
      if (engine_in_reset) begin
        if (snap_ray_tready !== 1'b0 || snap_sum_tvalid !== 1'b0 || snap_brick_in_tready !== 1'b0 ||
            snap_brick_out_tvalid !== 1'b0) begin
          fail($sformatf("a stream handshake output is not low in reset (ray_tready %b sum_tvalid %b brick_in_tready %b brick_out_tvalid %b)",
                         snap_ray_tready, snap_sum_tvalid, snap_brick_in_tready, snap_brick_out_tvalid));
        end
      end else begin
        if ($isunknown({snap_ray_tready, snap_sum_tvalid, snap_brick_in_tready, snap_brick_out_tvalid})) begin
          fail("a stream handshake output is unknown after reset");
        end

        // descriptors
        if (ray_tvalid && snap_ray_tready === 1'b1) begin
          if (halt_certain) fail("a descriptor was accepted while HALT was set");
          if (rays_blocked) fail("a descriptor was accepted while a LOAD or UNLOAD was taken and not finished");
          accept_descriptor(ray_tdata);
        end

        // sums
        if (sum_was_stalled && (snap_sum_tvalid !== 1'b1 || snap_sum_tdata !== stalled_sum_tdata)) begin
          fail($sformatf("sum %h changed or was withdrawn before it was taken", stalled_sum_tdata));
        end
        if (snap_sum_tvalid === 1'b1) begin
          if ($isunknown(snap_sum_tdata)) fail("sum_tdata is unknown while valid");
          if (sum_tready) take_sum(snap_sum_tdata);
        end
        sum_was_stalled = snap_sum_tvalid === 1'b1 && !sum_tready;
        stalled_sum_tdata = snap_sum_tdata;

        // brick load
        if (snap_brick_in_tready === 1'b1 && load_state == PORT_IDLE) begin
          fail("brick_in_tready is high with no load or discard running");
        end
        if (brick_in_tvalid && snap_brick_in_tready === 1'b1) begin
          if (verbose) $display("TRACE %0d load beat %0d state %0d %h last %b", cycle, load_index, load_state,
                                brick_in_tdata, brick_in_tlast);
          beats_loaded++;
          case (load_state)
            PORT_LOAD: begin
              if (load_index < BEATS) model_write_beat(load_index, brick_in_tdata);
              if (brick_in_tlast) begin
                if (load_index != BEATS - 1) model_errors |= ERROR_FRAMING;
                load_state = PORT_IDLE;
                rays_blocked = 1'b0;
              end else if (load_index == BEATS - 1) begin
                model_errors |= ERROR_FRAMING;
                load_state = PORT_DISCARD;
                rays_blocked = 1'b0;
              end
              load_index++;
            end
            PORT_DISCARD, PORT_UNSURE: begin
              if (brick_in_tlast) load_state = PORT_IDLE;
            end
            default: fail("a brick beat was taken with no load running");
          endcase
        end

        // brick unload
        if (out_was_stalled && (snap_brick_out_tvalid !== 1'b1 || snap_brick_out_tdata !== stalled_out_tdata ||
                                snap_brick_out_tlast !== stalled_out_tlast)) begin
          fail("an unload beat changed or was withdrawn before it was taken");
        end
        if (snap_brick_out_tvalid === 1'b1 && unload_state == PORT_IDLE) begin
          fail("brick_out_tvalid is high with no unload running");
        end
        if (snap_brick_out_tvalid === 1'b1 && brick_out_tready && unload_state != PORT_IDLE) begin
          if (unload_state == PORT_UNLOAD_ABORT && snap_brick_out_tlast === 1'b1 && unload_index != BEATS - 1) begin
            if (snap_brick_out_tdata !== '0) fail("the beat that closes an aborted unload is not zero");
            unload_state = PORT_IDLE;
            unload_closed_by_abort = 1'b1;
            rays_blocked = 1'b0;
          end else begin
            if (unload_index >= BEATS) begin
              fail("an unload beat came after beat 511");
            end else begin
              unloaded[unload_index] = snap_brick_out_tdata;
              if (beat_known[unload_index] && snap_brick_out_tdata !== model_beat(unload_index)) begin
                fail($sformatf("unload beat %0d is %h, expected %h", unload_index, snap_brick_out_tdata,
                               model_beat(unload_index)));
              end
              if (snap_brick_out_tlast !== (unload_index == BEATS - 1)) begin
                fail($sformatf("unload beat %0d has tlast %b", unload_index, snap_brick_out_tlast));
              end
            end
            if (unload_state == PORT_UNLOAD_ABORT && unload_abort_settled) begin
              beats_after_abort++;
              if (beats_after_abort > 1) fail("an aborted unload sent more than the beat already offered");
            end
            unload_index++;
            if (unload_index == BEATS) begin
              unload_state = PORT_IDLE;
              rays_blocked = 1'b0;
            end
          end
        end
        out_was_stalled = snap_brick_out_tvalid === 1'b1 && !brick_out_tready;
        stalled_out_tdata = snap_brick_out_tdata;
        stalled_out_tlast = snap_brick_out_tlast;
      end
    end

    // The synchronized reset acts from the second edge after the pin falls and until the second edge after
    // it rises, so the state after this edge is known from the pin and the edges counted.
    if (rst_n !== rst_pin_seen) begin
      rst_pin_seen = rst_n;
      rst_edges = 1;
    end else if (rst_edges < 1000000) begin
      rst_edges++;
    end
    in_reset_now = (rst_pin_seen == 1'b0) ? (rst_edges >= 2) : (engine_in_reset && rst_edges < 2);
    if (in_reset_now && !engine_in_reset) begin
      expected_sums.delete();
      load_state = PORT_IDLE;
      unload_state = PORT_IDLE;
      rays_blocked = 1'b0;
      halt_certain = 1'b0;
      model_halt = 0;
      model_errors = 0;
      model_mode = 0;
    end
    if (in_reset_now) begin
      model_steps = 0;
      model_segments = 0;
      sum_was_stalled = 1'b0;
      out_was_stalled = 1'b0;
      checking = 1'b1;
    end
    engine_in_reset = in_reset_now;
  end

  // CONFIGURATION DOMAIN MONITOR
  always @(posedge cfg_clk) begin : configuration_monitor
    bit in_reset_now;
    if (cfg_checking) begin
      if (cfg_in_reset) begin
        if (snap_cfg_ack !== 1'b0 || snap_cfg_rdata !== 32'h0) begin
          fail($sformatf("cfg_ack %b and cfg_rdata %h in configuration reset", snap_cfg_ack, snap_cfg_rdata));
        end
      end else begin
        if ($isunknown(snap_cfg_ack)) fail("cfg_ack is unknown after reset");
        if (snap_cfg_ack === 1'b1 && previous_cfg_ack !== 1'b1) begin
          if (!cfg_access_open) fail("cfg_ack rose with no access open");
          cfg_ack_rises++;
        end
        if (snap_cfg_ack === 1'b1 && previous_cfg_ack === 1'b1 && cfg_read_open && snap_cfg_rdata !== previous_cfg_rdata) begin
          fail("cfg_rdata changed while cfg_ack was high");
        end
      end
    end
    previous_cfg_ack = snap_cfg_ack;
    previous_cfg_rdata = snap_cfg_rdata;

    // Registered outputs are certain to show the reset from the third edge after the pin falls until the
    // first edge after it rises.
    if (cfg_rst_n !== cfg_rst_pin_seen) begin
      cfg_rst_pin_seen = cfg_rst_n;
      cfg_rst_edges = 1;
    end else if (cfg_rst_edges < 1000000) begin
      cfg_rst_edges++;
    end
    in_reset_now = (cfg_rst_pin_seen == 1'b0) ? (cfg_rst_edges >= 3) : (cfg_in_reset && cfg_rst_edges < 2);
    if (in_reset_now) cfg_checking = 1'b1;
    cfg_in_reset = in_reset_now;
  end

  // WATCHDOG
  longint watchdog_cycles = 80000;

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
        finish_bench();
      end
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic give_up(string what);
    fail($sformatf("timed out waiting for %s", what));
    finish_bench();
  endtask

  task automatic wait_rays_sent(int limit = 30000);
    int waited;
    waited = 0;
    while (ray_queue.size() > 0 || ray_tvalid) begin
      @(negedge clk);
      if (++waited > limit) give_up("descriptors to be accepted");
    end
  endtask

  task automatic wait_accepted(int count, int limit = 50000);
    int waited;
    waited = 0;
    while (accepted_count < count) begin
      @(negedge clk);
      if (++waited > limit) give_up("a descriptor to be accepted");
    end
  endtask

  task automatic wait_sums(int limit = 30000);
    int waited;
    waited = 0;
    while (expected_sums.size() > 0) begin
      @(negedge clk);
      if (++waited > limit) give_up($sformatf("%0d forward sums", expected_sums.size()));
    end
  endtask

  task automatic wait_load_done(int limit = 40000);
    int waited;
    waited = 0;
    while (load_state != PORT_IDLE) begin
      @(negedge clk);
      if (++waited > limit) give_up($sformatf("the load to end (%0d beats taken)", beats_loaded));
    end
  endtask

  task automatic wait_unload_done(int limit = 40000);
    int waited;
    waited = 0;
    while (unload_state != PORT_IDLE) begin
      @(negedge clk);
      if (++waited > limit) give_up($sformatf("the unload to end (%0d beats taken)", unload_index));
    end
  endtask

  task automatic wait_beats_loaded(int count, int limit = 40000);
    int waited;
    waited = 0;
    while (beats_loaded < count) begin
      @(negedge clk);
      if (++waited > limit) give_up("load beats");
    end
  endtask

  // Waits until ray_tready has stayed low for a while with a descriptor offered.
  task automatic wait_input_stopped(int limit = 5000);
    int low_cycles;
    int waited;
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 40) begin
      @(negedge clk);
      low_cycles = (ray_tvalid && ray_tready === 1'b0) ? low_cycles + 1 : 0;
      if (++waited > limit) give_up("ray_tready to stay low with a descriptor offered");
    end
  endtask

  // Waits for a falling cfg_clk edge that comes in the given part of the clk cycle, counted from its rising edge.
  task automatic wait_clock_phase(int part, int parts);
    real since_rise;
    forever begin
      @(negedge cfg_clk);
      since_rise = $realtime - clk_rise_ns;
      if (since_rise >= part * clk_period_ns / parts && since_rise < (part + 1) * clk_period_ns / parts) break;
    end
  endtask

  // Returns at a falling cfg_clk edge that lies a fixed time after a rising clk edge. Whatever is started
  // there then meets the same edges of both clocks each time.
  task automatic align_clocks();
    cfg_align_ns = 0.25 * clk_period_ns;
    wait (cfg_align_ns < 0.0);
    @(negedge cfg_clk);
  endtask

  task automatic wait_unload_index(int count, int limit = 40000);
    int waited;
    waited = 0;
    while (unload_index < count) begin
      @(negedge clk);
      if (++waited > limit) give_up("unload beats");
    end
  endtask

  // REGISTER MASTER
  // The handshake runs in a process of its own and tests post requests to it, which keeps the tests small.
  bit register_request = 1'b0;
  bit register_write = 1'b0;
  logic [5:0] register_address = '0;
  logic [31:0] register_wdata = '0;
  logic [31:0] register_rdata = '0;

  initial begin : register_master
    int waited;
    forever begin
      wait (register_request);
      @(negedge cfg_clk);
      waited = 0;
      while (cfg_ack !== 1'b0) begin
        @(negedge cfg_clk);
        if (++waited > 400) give_up("cfg_ack to fall before a request");
      end
      cfg_addr = register_address;
      cfg_write = register_write;
      cfg_wdata = register_write ? register_wdata : draw(STREAM_CFG);
      cfg_ack_rises = 0;
      cfg_access_open = 1'b1;
      cfg_read_open = !register_write;
      cfg_req = 1'b1;
      access_request_cycle = cycle;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        if (++waited > 400) give_up($sformatf("cfg_ack of an access to %h", register_address));
      end while (cfg_ack !== 1'b1);
      register_rdata = cfg_rdata;
      access_ack_cycle = cycle;
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0) begin
        @(negedge cfg_clk);
        if (++waited > 400) give_up("cfg_ack to fall after the request");
      end
      if (cfg_ack_rises != 1) begin
        fail($sformatf("an access to %h got %0d acknowledges", register_address, cfg_ack_rises));
      end
      cfg_access_open = 1'b0;
      cfg_read_open = 1'b0;
      cfg_addr = draw(STREAM_CFG);
      cfg_write = draw(STREAM_CFG) % 2 == 1;
      cfg_wdata = draw(STREAM_CFG);
      register_request = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    register_write = write;
    register_address = address;
    register_wdata = data;
    register_request = 1'b1;
    wait (!register_request);
    read_data = register_rdata;
  endtask

  task automatic reg_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [5:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [5:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic command(int code);
    reg_write(ADDR_COMMAND, code);
  endtask

  task automatic expect_status(int bits, string what);
    reg_expect(ADDR_STATUS, bits | (model_mode != 0 ? STATUS_MODE : 0), what);
  endtask

  task automatic expect_errors(string what);
    reg_expect(ADDR_ERRORS, model_errors, what);
  endtask

  task automatic clear_errors();
    reg_write(ADDR_ERRORS, 32'h7);
    model_errors &= ERROR_SATURATED;
  endtask

  task automatic clear_saturated();
    reg_write(ADDR_ERRORS, ERROR_SATURATED);
    model_errors &= ~ERROR_SATURATED;
  endtask

  task automatic set_halt(bit halt);
    if (!halt) halt_certain = 1'b0;
    reg_write(ADDR_CONTROL, halt);
    model_halt = halt;
    if (halt) halt_certain = 1'b1;
  endtask

  // Polls STATUS until IDLE. The engine became idle after the previous read's request and before this
  // read's acknowledge, so those two cycles bound the moment.
  longint idle_after_cycle = 0;
  longint idle_by_cycle = 0;

  task automatic wait_idle(string what, int limit = 3000);
    logic [31:0] status;
    int reads;
    reads = 0;
    idle_after_cycle = cycle;
    forever begin
      longint request;
      request = cycle;
      reg_read(ADDR_STATUS, status);
      if (status[0] === 1'b1) break;
      idle_after_cycle = request;
      if (++reads > limit) give_up($sformatf("STATUS.IDLE (%s)", what));
    end
    idle_by_cycle = access_ack_cycle;
    if (status !== (STATUS_IDLE | (model_mode != 0 ? STATUS_MODE : 0))) begin
      fail($sformatf("%s: STATUS reads %h when idle", what, status));
    end
  endtask

  task automatic check_counters(string what);
    reg_expect(ADDR_STEPS, model_steps, {what, ", STEPS"});
    reg_expect(ADDR_SEGMENTS, model_segments, {what, ", SEGMENTS"});
  endtask

  // SEQUENCES
  task automatic send(logic [127:0] word);
    ray_queue.push_back(word);
  endtask

  task automatic reset_both();
    ray_flush = 1'b1;
    dma_flush = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (10) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    wait_cycles(4);
  endtask

  task automatic pulse_engine_reset(int cfg_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cfg_cycles) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset(int cfg_cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic packet_from_scratch();
    for (int beat = 0; beat < BEATS; beat++) begin
      dma_packet[beat] = scratch_beat(beat);
    end
  endtask

  task automatic scratch_random(int magnitude);
    for (int i = 0; i < VOXELS; i++) begin
      scratch_voxel[i] = pick(STREAM_TEST, -magnitude, magnitude);
    end
  endtask

  task automatic scratch_constant(int value);
    for (int i = 0; i < VOXELS; i++) begin
      scratch_voxel[i] = value;
    end
  endtask

  task automatic start_packet(int length, int tlast_at);
    dma_index = 0;
    dma_length = length;
    dma_tlast_at = tlast_at;
    dma_active = 1'b1;
  endtask

  // Loads dma_packet as a well-formed brick and waits until its last beat is taken.
  task automatic load_packet();
    start_packet(BEATS, BEATS - 1);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = load_state != PORT_IDLE;
    wait_load_done();
  endtask

  task automatic load_scratch();
    packet_from_scratch();
    load_packet();
  endtask

  task automatic start_unload();
    unload_state = PORT_UNLOAD;
    unload_index = 0;
    unload_abort_settled = 1'b0;
    beats_after_abort = 0;
    unload_closed_by_abort = 1'b0;
    command(COMMAND_UNLOAD);
    rays_blocked = unload_state != PORT_IDLE;
  endtask

  // Unloads the brick. The monitor compares every beat with the model.
  task automatic unload_brick();
    start_unload();
    wait_unload_done();
    if (unload_index != BEATS) fail($sformatf("the unload ended after %0d beats", unload_index));
  endtask

  task automatic settle(string what);
    wait_rays_sent();
    wait_sums();
    wait_idle(what);
  endtask

  function automatic int random_increment(int largest);
    return pick(STREAM_TEST, -largest, largest);
  endfunction

  // RUN: SUSTAINED WORKLOAD
  logic [127:0] file_brick [BEATS];
  logic [127:0] file_back_brick [BEATS];
  logic [127:0] file_descriptors [WORKLOAD_SEGMENTS];
  logic [63:0] file_sums [WORKLOAD_SEGMENTS];

  function automatic longint total_steps();
    longint steps;
    steps = 0;
    foreach (workload[i]) steps += clipped_steps(decode(workload[i]));
    return steps;
  endfunction

  task automatic run_workload();
    longint steps;
    longint forward_cycles;
    longint back_low;
    longint back_high;
    int mismatches;

    $readmemh("tests/cases/brick_random.hex", file_brick);
    reset_both();

    // brick load, source always valid
    for (int beat = 0; beat < BEATS; beat++) dma_packet[beat] = file_brick[beat];
    load_packet();
    wait_idle("after the load");

    // forward pass
    build_workload(FORWARD);
    $readmemh("tests/cases/workload_forward.hex", file_descriptors);
    $readmemh("tests/cases/workload_forward_sums.hex", file_sums);
    if (workload.size() != WORKLOAD_SEGMENTS) fail($sformatf("the workload has %0d segments", workload.size()));
    mismatches = 0;
    foreach (workload[i]) begin
      if (i < WORKLOAD_SEGMENTS && (workload[i] !== file_descriptors[i] ||
                                    model_sum_word(decode(workload[i])) !== file_sums[i])) begin
        if (mismatches == 0) begin
          $display("INFO segment %0d: bench %h sum %h, case file %h sum %h", i, workload[i],
                   model_sum_word(decode(workload[i])), file_descriptors[i], file_sums[i]);
        end
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("%0d forward descriptors or sums differ from the case files", mismatches));

    steps = total_steps();
    first_accept_cycle = -1;
    foreach (workload[i]) send(workload[i]);
    wait_rays_sent();
    wait_sums();
    forward_cycles = last_sum_cycle - first_accept_cycle + 1;
    $display("FIGURE forward_steps_per_cycle %0.3f", real'(steps) / real'(forward_cycles));
    $display("INFO forward: %0d segments, %0d steps in %0d cycles", workload.size(), steps, forward_cycles);
    wait_idle("after the forward pass");

    // backprojection pass
    build_workload(BACK);
    $readmemh("tests/cases/workload_back.hex", file_descriptors);
    mismatches = 0;
    foreach (workload[i]) begin
      if (i < WORKLOAD_SEGMENTS && workload[i] !== file_descriptors[i]) mismatches++;
    end
    if (mismatches > 0) fail($sformatf("%0d backprojection descriptors differ from the case file", mismatches));

    steps = total_steps();
    first_accept_cycle = -1;
    foreach (workload[i]) send(workload[i]);
    wait_rays_sent();
    wait_idle("after the backprojection pass");
    back_low = idle_after_cycle - first_accept_cycle;
    back_high = idle_by_cycle - first_accept_cycle;
    $display("FIGURE backprojection_steps_per_cycle %0.3f", real'(steps) / real'(back_high));
    $display("INFO backprojection: %0d steps; idle between %0d and %0d cycles after the first descriptor, figure from the later bound (%0.3f to %0.3f)",
             steps, back_low, back_high, real'(steps) / real'(back_high), real'(steps) / real'(back_low));

    // unload against the model and the case file
    $readmemh("tests/cases/workload_back_brick.hex", file_back_brick);
    mismatches = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (model_beat(beat) !== file_back_brick[beat]) mismatches++;
    end
    if (mismatches > 0) fail($sformatf("the bench model differs from the backprojected case brick in %0d beats", mismatches));
    out_ready_percent = 100;
    unload_brick();
    mismatches = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (unloaded[beat] !== file_back_brick[beat]) mismatches++;
    end
    if (mismatches > 0) fail($sformatf("%0d unloaded beats differ from the backprojected case brick", mismatches));

    check_counters("after the workload");
    expect_errors("after the workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RUN: SLANTED VIEW
  task automatic run_slanted();
    longint steps;
    longint cycles;
    reset_both();
    scratch_random(1 << 24);
    load_scratch();

    // Each ray crosses plane 16 at v = row - 0.5, so row k has k steps in lane 0 and 9 - k in lane 1.
    steps = 0;
    first_accept_cycle = -1;
    for (int repeats = 0; repeats < 4; repeats++) begin
      for (int row = 1; row <= 8; row++) begin
        for (int column = 0; column < 8; column++) begin
          int tag;
          tag = (64 * repeats + 8 * (row - 1) + column) % 256;
          send(encode(column * ONE + ONE / 2, -ONE / 2, 0, ONE, 16 - row, row, 0, FORWARD, tag));
          send(encode(column * ONE + ONE / 2, (row - 1) * ONE + ONE / 2, 0, ONE, 0, 9 - row, 1, FORWARD, tag));
          steps += 9;
        end
      end
    end
    wait_rays_sent();
    wait_sums();
    cycles = last_sum_cycle - first_accept_cycle + 1;
    $display("FIGURE slanted_forward_steps_per_cycle %0.3f", real'(steps) / real'(cycles));
    $display("INFO slanted: %0d steps in %0d cycles", steps, cycles);
    wait_idle("after the slanted view");
    check_counters("after the slanted view");

    // the same view under sum back-pressure and source gaps
    sum_ready_percent = 40;
    ray_gap_percent = 30;
    for (int row = 1; row <= 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        send(encode(column * ONE + ONE / 4, -ONE / 4, ONE / 8, ONE, 16 - row, row, 0, FORWARD, 8 * row + column));
        send(encode(column * ONE + ONE / 4, (row - 1) * ONE + 3 * ONE / 4, -ONE / 8, ONE, 0, 9 - row, 1, FORWARD,
                    8 * row + column + 100));
      end
    end
    settle("after the slanted view under back-pressure");
    check_counters("after the slanted view under back-pressure");
    sum_ready_percent = 100;
    ray_gap_percent = 0;
  endtask

  // RUN: HAZARDS
  task automatic run_hazards();
    logic [31:0] stalls;
    reset_both();
    scratch_random(1 << 20);
    load_scratch();

    // one context at a time, so consecutive planes of one word meet back to back
    for (int i = 0; i < 4; i++) begin
      send(encode(3 * ONE + ONE / 4, 2 * ONE + ONE / 2, 0, 0, 2 * i, 16, i % 2, BACK, pick(STREAM_TEST, -50000, 50000)));
      settle("after a lone segment");
    end

    // two to eight segments on one voxel column, starting on the same or staggered planes
    for (int group = 2; group <= 8; group++) begin
      for (int member = 0; member < group; member++) begin
        int w0;
        w0 = (group % 2 == 0) ? 0 : member % 4;
        send(encode(4 * ONE + ONE / 3, 4 * ONE + ONE / 5, 0, 0, w0, pick(STREAM_TEST, 2, 16), member % 2,
                    BACK, pick(STREAM_TEST, -80000, 80000)));
      end
      settle("after a group on one voxel");
    end

    // short segments on a 2 by 2 patch, with source gaps that vary the number of busy contexts
    for (int phase = 0; phase < 3; phase++) begin
      ray_gap_percent = 20 * phase;
      for (int i = 0; i < 120; i++) begin
        send(encode(3 * ONE + pick(STREAM_TEST, 0, 2 * ONE - 1), 3 * ONE + pick(STREAM_TEST, 0, 2 * ONE - 1),
                    random_increment(ONE / 4), random_increment(ONE / 4), pick(STREAM_TEST, 0, 15),
                    pick(STREAM_TEST, 1, 5), pick(STREAM_TEST, 0, 1), BACK, pick(STREAM_TEST, -100000, 100000)));
      end
      settle("after short segments on a patch");
    end
    ray_gap_percent = 0;
    reg_read(ADDR_STALLS, stalls);
    $display("INFO hazards: %0d stall cycles in backprojection", stalls);
    if (stalls == 0) fail("backprojection on one patch caused no stall, so distance six was never met");
    check_counters("after backprojection hazards");

    // forward reads of the same patch with the engine stalled by sum back-pressure
    for (int phase = 0; phase < 2; phase++) begin
      sum_ready_percent = 25;
      for (int i = 0; i < 60; i++) begin
        send(encode(3 * ONE + pick(STREAM_TEST, 0, 2 * ONE - 1), 3 * ONE + pick(STREAM_TEST, 0, 2 * ONE - 1),
                    random_increment(ONE / 4), random_increment(ONE / 4), pick(STREAM_TEST, 0, 15),
                    pick(STREAM_TEST, 1, 16), pick(STREAM_TEST, 0, 1), FORWARD, i));
      end
      wait_rays_sent();
      sum_block = 1'b1;
      wait_cycles(60);
      sum_block = 1'b0;
      settle("after forward reads under back-pressure");
    end

    // alternating bursts on the patch with back-pressure on the sums
    sum_ready_percent = 50;
    ray_gap_percent = 10;
    for (int burst = 0; burst < 12; burst++) begin
      for (int i = 0; i < 8; i++) begin
        send(encode(3 * ONE + pick(STREAM_TEST, 0, 2 * ONE - 1), 3 * ONE + pick(STREAM_TEST, 0, 2 * ONE - 1),
                    random_increment(ONE / 2), random_increment(ONE / 2), pick(STREAM_TEST, 0, 15),
                    pick(STREAM_TEST, 1, 8), pick(STREAM_TEST, 0, 1), burst % 2,
                    burst % 2 == BACK ? pick(STREAM_TEST, -100000, 100000) : 16 * burst + i));
      end
    end
    settle("after alternating bursts");
    sum_ready_percent = 100;
    ray_gap_percent = 0;
    check_counters("after the hazard runs");
    out_ready_percent = 60;
    unload_brick();
    out_ready_percent = 100;
  endtask

  // RUN: ORDERING
  task automatic run_ordering();
    reset_both();
    scratch_random(1 << 20);
    load_scratch();

    // a one-step backprojection into an idle engine, then a forward segment through the same voxel
    for (int gap = 0; gap <= 6; gap++) begin
      int accepted_before;
      accepted_before = accepted_count;
      send(encode(2 * ONE + ONE / 2, 5 * ONE + ONE / 4, 0, 0, 4 + gap, 1, gap % 2, BACK, 4096 * (gap + 1)));
      wait_accepted(accepted_before + 1);
      wait_cycles(gap);
      send(encode(2 * ONE + ONE / 2, 5 * ONE + ONE / 4, 0, 0, 4 + gap, 1, gap % 2, FORWARD, gap));
      settle("after a one-step backprojection and forward");
    end

    // a long backprojection followed by a forward read of its later planes, in both orders
    for (int lane = 0; lane < 2; lane++) begin
      send(encode(5 * ONE + ONE / 8, 2 * ONE + 3 * ONE / 8, 0, 0, 0, 16, lane, BACK, 70000));
      send(encode(5 * ONE + ONE / 8, 2 * ONE + 3 * ONE / 8, 0, 0, 8, 8, lane, FORWARD, 40 + lane));
      send(encode(5 * ONE + ONE / 8, 2 * ONE + 3 * ONE / 8, 0, 0, 0, 16, lane, FORWARD, 50 + lane));
      send(encode(5 * ONE + ONE / 8, 2 * ONE + 3 * ONE / 8, 0, 0, 8, 8, lane, BACK, -30000));
      send(encode(5 * ONE + ONE / 8, 2 * ONE + 3 * ONE / 8, 0, 0, 0, 16, lane, FORWARD, 60 + lane));
    end
    settle("after alternating modes on one footprint");

    // random mode changes on overlapping footprints, every stream under back-pressure
    sum_ready_percent = 60;
    ray_gap_percent = 20;
    for (int i = 0; i < 200; i++) begin
      int mode;
      mode = (i / pick(STREAM_TEST, 1, 4)) % 2;
      send(encode(2 * ONE + pick(STREAM_TEST, 0, 3 * ONE), 2 * ONE + pick(STREAM_TEST, 0, 3 * ONE),
                  random_increment(ONE / 2), random_increment(ONE / 2), pick(STREAM_TEST, 0, 15),
                  pick(STREAM_TEST, 0, 16), pick(STREAM_TEST, 0, 1), mode,
                  mode == BACK ? pick(STREAM_TEST, -200000, 200000) : i));
    end
    settle("after random mode changes");

    // A backprojection waits behind forward segments that sum back-pressure holds; its updates must not
    // reach their sums.
    sum_block = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send(encode(4 * ONE + ONE / 2, 3 * ONE + ONE / 2, ONE / 16, 0, 0, 16, i % 2, FORWARD, 200 + i));
    end
    send(encode(4 * ONE + ONE / 2, 3 * ONE + ONE / 2, ONE / 16, 0, 0, 16, 0, BACK, 1000000));
    wait_cycles(200);
    sum_block = 1'b0;
    settle("after a backprojection held behind forward sums");
    sum_ready_percent = 100;
    ray_gap_percent = 0;

    // LOAD and UNLOAD taken while backprojection fills the input, the lane queues and the contexts
    for (int which = 0; which < 2; which++) begin
      int accepted_before;
      accepted_before = accepted_count;
      for (int i = 0; i < 40; i++) begin
        send(encode(pick(STREAM_TEST, 0, 7 * ONE), pick(STREAM_TEST, 0, 7 * ONE), random_increment(ONE / 4),
                    random_increment(ONE / 4), 0, 16, i % 2, BACK, pick(STREAM_TEST, -300000, 300000)));
      end
      wait_accepted(accepted_before + 4);
      if (which == 0) begin
        scratch_random(1 << 22);
        packet_from_scratch();
        start_packet(BEATS, BEATS - 1);
        load_state = PORT_LOAD;
        load_index = 0;
        beats_loaded = 0;
        command(COMMAND_LOAD);
        rays_blocked = load_state != PORT_IDLE;
        $display("INFO ordering: %0d of 40 segments accepted when the LOAD was acknowledged",
                 accepted_count - accepted_before);
        if (accepted_count - accepted_before >= 40) fail("every segment was accepted before the LOAD was taken");
        wait_load_done();
      end else begin
        start_unload();
        $display("INFO ordering: %0d of 40 segments accepted when the UNLOAD was acknowledged",
                 accepted_count - accepted_before);
        if (accepted_count - accepted_before >= 40) fail("every segment was accepted before the UNLOAD was taken");
        wait_unload_done();
      end
      settle("after a command with segments queued");
    end
    check_counters("after the ordering runs");
    unload_brick();
  endtask

  // RUN: RANDOM TRAFFIC
  task automatic run_random();
    reset_both();
    scratch_random(1 << 20);
    dma_gap_percent = 30;
    load_scratch();
    dma_gap_percent = 0;

    for (int round = 0; round < 3; round++) begin
      ray_gap_percent = pick(STREAM_TEST, 0, 50);
      sum_ready_percent = pick(STREAM_TEST, 30, 100);
      for (int burst = 0; burst < 40; burst++) begin
        int mode;
        int length;
        mode = pick(STREAM_TEST, 0, 1);
        length = pick(STREAM_TEST, 1, 10);
        for (int i = 0; i < length; i++) begin
          logic [127:0] word;
          word = encode(pick(STREAM_TEST, -2 * ONE, 9 * ONE), pick(STREAM_TEST, -2 * ONE, 9 * ONE),
                        random_increment(3 * ONE / 2), random_increment(3 * ONE / 2), pick(STREAM_TEST, 0, 15),
                        pick(STREAM_TEST, 0, 20), pick(STREAM_TEST, 0, 1), mode,
                        mode == BACK ? pick(STREAM_TEST, -65536, 65536) : int'(draw(STREAM_TEST)));
          word[95] = draw(STREAM_TEST) % 2 == 1;
          send(word);
        end
      end
      settle("after a random round");
      check_counters("after a random round");
      out_ready_percent = pick(STREAM_TEST, 20, 100);
      unload_brick();
      out_ready_percent = 100;
    end

    // Saturation: lane 0 sits near the upper limit and takes only positive values, lane 1 near the lower
    // limit and takes only negative ones, so the order of the updates does not matter.
    for (int i = 0; i < VOXELS; i++) begin
      scratch_voxel[i] = (i < VOXELS / 2) ? 32'h7FFF_0000 + pick(STREAM_TEST, 0, 65535)
                                   : 32'h8000_FFFF - pick(STREAM_TEST, 0, 65535);
    end
    dma_gap_percent = 10;
    load_scratch();
    dma_gap_percent = 0;
    sum_ready_percent = 70;
    for (int i = 0; i < 80; i++) begin
      int lane;
      lane = pick(STREAM_TEST, 0, 1);
      send(encode(pick(STREAM_TEST, -ONE, 8 * ONE), pick(STREAM_TEST, -ONE, 8 * ONE), random_increment(ONE),
                  random_increment(ONE), pick(STREAM_TEST, 0, 15), pick(STREAM_TEST, 1, 16), lane, BACK,
                  lane == 0 ? pick(STREAM_TEST, 1, 32'h7FFF_FFFF) : -pick(STREAM_TEST, 1, 32'h7FFF_FFFF)));
    end
    for (int i = 0; i < 20; i++) begin
      send(encode(pick(STREAM_TEST, -ONE, 8 * ONE), pick(STREAM_TEST, -ONE, 8 * ONE), random_increment(ONE),
                  random_increment(ONE), pick(STREAM_TEST, 0, 15), pick(STREAM_TEST, 1, 16), i % 2, FORWARD, i));
    end
    settle("after the saturation phase");
    sum_ready_percent = 100;
    out_ready_percent = 50;
    unload_brick();
    out_ready_percent = 100;
    check_counters("after the saturation phase");
    expect_errors("after random traffic");
  endtask

  // RUN: TRANSPOSE
  logic [127:0] file_transpose [TRANSPOSE_SEGMENTS];
  logic [63:0] file_transpose_sums [TRANSPOSE_SEGMENTS];

  task automatic run_transpose();
    logic [127:0] geometry [4];
    int weight_map [4][VOXELS];
    int probes [$];
    int taken;
    int mismatches;

    reset_both();
    scratch_constant(0);
    load_scratch();

    // backprojecting 4096 leaves each voxel holding the sum of its weights
    for (int s = 0; s < 4; s++) begin
      geometry[s] = encode(pick(STREAM_TEST, -ONE, 8 * ONE), pick(STREAM_TEST, -ONE, 8 * ONE),
                           random_increment(ONE), random_increment(ONE), pick(STREAM_TEST, 0, 6),
                           pick(STREAM_TEST, 6, 16), s % 2, BACK, 4096);
      send(geometry[s]);
      settle("after a transpose backprojection");
      unload_brick();
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          weight_map[s][beat_voxel(beat, quarter)] = unloaded[beat][32 * quarter +: 32];
        end
      end
      taken = 0;
      for (int i = 0; i < VOXELS && taken < 3; i++) begin
        if (weight_map[s][i] != 0 && (i % 3 == s % 3 || taken == 0)) begin
          probes.push_back(i);
          taken++;
        end
      end

      // -4096 takes every weight back out exactly
      geometry[s][127:96] = -4096;
      send(geometry[s]);
      settle("after taking a transpose backprojection out");
    end
    for (int i = 0; i < VOXELS; i++) begin
      if (model_voxel[i] != 0) fail("the model brick is not zero after the transpose backprojections");
    end

    // forward passes over one-hot bricks return the same weight sums
    for (int p = 0; p < probes.size(); p++) begin
      scratch_constant(0);
      scratch_voxel[probes[p]] = 1;
      load_scratch();
      for (int s = 0; s < 4; s++) begin
        logic [127:0] word;
        word = geometry[s];
        word[94] = 1'b0;
        word[127:96] = s;
        send(word);
      end
      settle("after forward passes over a one-hot brick");
      for (int s = 0; s < 4; s++) begin
        longint total;
        total = $signed(sum_by_tag[s][55:0]);
        if (total != longint'(weight_map[s][probes[p]])) begin
          fail($sformatf("segment %0d: forward weight %0d at voxel %0d, backprojected weight %0d", s, total,
                         probes[p], weight_map[s][probes[p]]));
        end
      end
    end
    $display("INFO transpose: %0d voxels compared both ways over 4 segments", probes.size());

    // the case file's descriptors over an all-ones brick
    $readmemh("tests/cases/transpose.hex", file_transpose);
    $readmemh("tests/cases/transpose_sums.hex", file_transpose_sums);
    scratch_constant(1);
    load_scratch();
    mismatches = 0;
    for (int i = 0; i < TRANSPOSE_SEGMENTS; i++) begin
      if (model_sum_word(decode(file_transpose[i])) !== file_transpose_sums[i]) mismatches++;
      send(file_transpose[i]);
    end
    if (mismatches > 0) fail($sformatf("%0d transpose sums of the bench model differ from the case file", mismatches));
    settle("after the transpose case file");
    check_counters("after the transpose runs");
  endtask

  // RUN: EXTREMES
  task automatic run_extremes();
    reset_both();
    scratch_random(1 << 30);
    load_scratch();

    // counts and start planes
    for (int mode = 0; mode < 2; mode++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int value;
        value = mode == BACK ? 12345 : 7;
        send(encode(3 * ONE, 3 * ONE, ONE / 3, ONE / 5, 4, 0, lane, mode, value));
        send(encode(3 * ONE, 3 * ONE, ONE / 3, ONE / 5, 15, 0, lane, mode, value + 1));
        send(encode(ONE + 100, 2 * ONE + 200, ONE / 7, -ONE / 9, 0, 16, lane, mode, value + 2));
        send(encode(ONE + 100, 2 * ONE + 200, ONE / 7, -ONE / 9, 0, 17, lane, mode, value + 3));
        send(encode(ONE + 100, 2 * ONE + 200, ONE / 7, -ONE / 9, 5, 31, lane, mode, value + 4));
        send(encode(6 * ONE + 999, 5 * ONE + 77, ONE, ONE, 15, 1, lane, mode, value + 5));
        send(encode(6 * ONE + 999, 5 * ONE + 77, ONE, ONE, 15, 16, lane, mode, value + 6));
        send(encode(2 * ONE, 2 * ONE, 0, 0, 14, 31, lane, mode, value + 7));
      end
    end
    settle("after count and plane limits");

    // coordinates outside, on and at the border
    for (int mode = 0; mode < 2; mode++) begin
      int value;
      value = mode == BACK ? -23456 : 20;
      send(encode(-(1 << 23), -(1 << 23), 0, 0, 0, 16, 0, mode, value));
      send(encode((1 << 23) - 1, (1 << 23) - 1, 0, 0, 0, 16, 1, mode, value + 1));
      send(encode(-ONE + 1, 3 * ONE + 5, 0, ONE / 4, 0, 16, 0, mode, value + 2));
      send(encode(-ONE, -ONE, 0, 0, 0, 16, 1, mode, value + 3));
      send(encode(-ONE - 1, 2 * ONE, 0, 0, 0, 16, 0, mode, value + 4));
      send(encode(7 * ONE + ONE - 1, 7 * ONE + ONE - 1, 0, 0, 0, 16, 1, mode, value + 5));
      send(encode(7 * ONE, 7 * ONE, 0, 0, 0, 16, 0, mode, value + 6));
      send(encode(8 * ONE, 4 * ONE, 0, 0, 0, 16, 1, mode, value + 7));
      send(encode(0, 0, 0, 0, 0, 16, 0, mode, value + 8));
      send(encode(ONE / 2, -ONE / 2 - 1, 0, 0, 0, 16, 1, mode, value + 9));
      send(encode(15, 15, 0, 0, 0, 16, 0, mode, value + 10));
      send(encode(16, 16, 0, 0, 0, 16, 1, mode, value + 11));
    end
    settle("after border coordinates");

    // largest increments, crossing the brick both ways
    for (int mode = 0; mode < 2; mode++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int value;
        value = mode == BACK ? 99999 : 40 + 8 * lane;
        send(encode(-12 * ONE, -12 * ONE, (1 << 17) - 1, (1 << 17) - 1, 0, 16, lane, mode, value));
        send(encode(20 * ONE, 20 * ONE, -(1 << 17), -(1 << 17), 0, 16, lane, mode, value + 1));
        send(encode(-12 * ONE + ONE / 3, 15 * ONE, (1 << 17) - 1, -(1 << 17), 0, 16, lane, mode, value + 2));
        send(encode(3 * ONE + 12345, -20 * ONE, 1, (1 << 17) - 1, 0, 16, lane, mode, value + 3));
        send(encode(3 * ONE + 12345, 4 * ONE, -1, 3, 2, 16, lane, mode, value + 4));
      end
    end
    settle("after the largest increments");

    // most negative and largest values saturate at both limits, with one sign of update for each voxel
    scratch_random(1 << 30);
    for (int lane = 0; lane < 2; lane++) begin
      for (int w = 0; w < 16; w++) begin
        for (int v = 0; v < 8; v++) begin
          for (int u = 0; u < 8; u++) begin
            if (v < 4) scratch_voxel[voxel_index(lane, w, v, u)] = 32'h7FFF_F000 + pick(STREAM_TEST, 0, 4095);
            else scratch_voxel[voxel_index(lane, w, v, u)] = 32'h8000_0FFF - pick(STREAM_TEST, 0, 4095);
          end
        end
      end
    end
    load_scratch();
    for (int repeats = 0; repeats < 3; repeats++) begin
      for (int lane = 0; lane < 2; lane++) begin
        send(encode(ONE / 3, ONE / 2, ONE / 3, 0, 0, 16, lane, BACK, 32'h7FFF_FFFF));
        send(encode(ONE / 5, 5 * ONE + ONE / 2, ONE / 4, 0, 0, 16, lane, BACK, 32'h8000_0000));
        send(encode(2 * ONE, ONE, 0, ONE / 8, 3, 8, lane, BACK, 1 << 20));
        send(encode(2 * ONE, 5 * ONE, 0, ONE / 8, 3, 8, lane, BACK, -(1 << 20)));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      send(encode(ONE / 3, ONE / 2, ONE / 3, 0, 0, 16, lane, FORWARD, 80 + lane));
      send(encode(ONE / 5, 5 * ONE + ONE / 2, ONE / 4, 0, 0, 16, lane, FORWARD, 82 + lane));
      send(encode(ONE, ONE, 0, 0, 0, 16, lane, FORWARD, 84 + lane));
      send(encode(ONE, 5 * ONE, 0, 0, 0, 16, lane, FORWARD, 86 + lane));
    end
    settle("after saturation at both limits");
    unload_brick();

    // One lane takes a stream of short forward segments, so contexts are refilled right after their last
    // issue. Distinct geometry gives distinct sums, and every sum must carry its own tag.
    scratch_random(1 << 24);
    load_scratch();
    ray_gap_percent = 0;
    for (int i = 0; i < 96; i++) begin
      send(encode(pick(STREAM_TEST, 0, 7 * ONE), pick(STREAM_TEST, 0, 7 * ONE), random_increment(ONE / 2),
                  random_increment(ONE / 2), pick(STREAM_TEST, 0, 15), pick(STREAM_TEST, 1, 6), 0, FORWARD, i));
    end
    for (int i = 0; i < 64; i++) begin
      send(encode(pick(STREAM_TEST, 0, 7 * ONE), pick(STREAM_TEST, 0, 7 * ONE), random_increment(ONE / 2),
                  random_increment(ONE / 2), 0, pick(STREAM_TEST, 1, 16), i % 2, FORWARD, 128 + i));
    end
    settle("after back-to-back segments in one context");
    check_counters("after the extremes");
    unload_brick();
  endtask

  // RUN: BRICK PORT
  task automatic run_brick();
    reset_both();

    // load and unload under back-pressure, with the status seen in each phase
    scratch_random(32'h7FFF_FFFF);
    packet_from_scratch();
    dma_gap_percent = 40;
    start_packet(BEATS, BEATS - 1);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    wait_beats_loaded(50);
    dma_hold = 1'b1;
    wait_cycles(8);
    expect_status(STATUS_LOAD, "during a load");
    send(encode(ONE, ONE, 0, 0, 0, 4, 0, FORWARD, 1));
    wait_cycles(20);
    if (accepted_count != 0) fail("a descriptor was accepted during a load");
    dma_hold = 1'b0;
    wait_load_done();
    dma_gap_percent = 0;
    settle("after a load under back-pressure");

    out_ready_percent = 50;
    start_unload();
    wait_unload_index(60);
    out_block = 1'b1;
    wait_cycles(10);
    expect_status(STATUS_UNLOAD, "during an unload");
    out_block = 1'b0;
    wait_unload_done();
    out_ready_percent = 100;
    wait_idle("after an unload under back-pressure");

    // commands while a load runs, a bad code, and ABORT during the load
    scratch_random(1 << 28);
    packet_from_scratch();
    start_packet(BEATS, BEATS - 1);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    wait_beats_loaded(100);
    dma_hold = 1'b1;
    command(COMMAND_LOAD);
    model_errors |= ERROR_BUSY;
    command(COMMAND_UNLOAD);
    command(5);
    model_errors |= ERROR_BAD;
    command(0);
    expect_errors("after commands during a load");
    expect_status(STATUS_LOAD, "during a load after refused commands");

    clear_errors();

    // ABORT with the DMA paused: the banks keep the beats taken, and the rest of the packet is dropped
    load_state = PORT_DISCARD;
    command(COMMAND_ABORT);
    rays_blocked = 1'b0;
    expect_status(STATUS_DISCARD, "discarding after ABORT");
    command(COMMAND_LOAD);
    model_errors |= ERROR_BUSY;
    expect_errors("after LOAD during a discard");
    dma_hold = 1'b0;
    wait_load_done();
    wait_idle("after the discard");
    unload_brick();

    // the next load takes its own packet from its first beat
    scratch_random(1 << 28);
    load_scratch();
    unload_brick();
    clear_errors();
    expect_errors("after clearing the errors");

    // ABORT while the DMA keeps offering beats: the cut is not known, so the next full load decides the check
    scratch_random(1 << 27);
    packet_from_scratch();
    start_packet(BEATS, BEATS - 1);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    wait_beats_loaded(100);
    for (int beat = 0; beat < BEATS; beat++) beat_known[beat] = 1'b0;
    load_state = PORT_UNSURE;
    command(COMMAND_ABORT);
    rays_blocked = 1'b0;
    wait_load_done();
    wait_idle("after an abort with beats flowing");
    scratch_random(1 << 27);
    load_scratch();
    unload_brick();

    // a second ABORT ends the discard at once
    scratch_random(1 << 26);
    packet_from_scratch();
    start_packet(BEATS, BEATS - 1);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    wait_beats_loaded(300);
    dma_hold = 1'b1;
    load_state = PORT_DISCARD;
    command(COMMAND_ABORT);
    rays_blocked = 1'b0;
    command(COMMAND_ABORT);
    load_state = PORT_IDLE;
    dma_flush = 1'b1;
    dma_hold = 1'b0;
    wait_cycles(20);
    wait_idle("after a second ABORT");
    expect_errors("after two aborts");
    unload_brick();

    // early tlast ends the load at that beat
    scratch_random(1 << 25);
    packet_from_scratch();
    start_packet(200, 199);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    wait_load_done();
    wait_idle("after an early tlast");
    expect_errors("after an early tlast");
    unload_brick();
    clear_errors();

    // a missing tlast on beat 511: the load ends there and the packet is discarded up to its tlast
    scratch_random(1 << 25);
    packet_from_scratch();
    for (int beat = BEATS; beat < 530; beat++) dma_packet[beat] = junk128();
    start_packet(530, 529);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    wait_beats_loaded(515);
    dma_hold = 1'b1;
    wait_cycles(8);
    expect_status(STATUS_DISCARD, "discarding after a missing tlast");
    dma_hold = 1'b0;
    wait_load_done();
    wait_idle("after a missing tlast");
    expect_errors("after a missing tlast");
    unload_brick();
    clear_errors();

    // ABORT during an unload: the offered beat stays, then one zero beat closes the packet
    out_ready_percent = 70;
    out_stop_at = 100;
    start_unload();
    wait_unload_index(100);
    wait_cycles(4);
    unload_state = PORT_UNLOAD_ABORT;
    command(COMMAND_ABORT);
    unload_abort_settled = 1'b1;
    wait_cycles(10);
    out_stop_at = BEATS + 1;
    wait_unload_done();
    if (!unload_closed_by_abort) fail("the aborted unload was not closed by a zero beat with tlast");
    wait_idle("after an aborted unload");

    // ABORT with beat 511 offered sends no closing beat
    out_stop_at = BEATS - 1;
    start_unload();
    wait_unload_index(BEATS - 1);
    wait_cycles(4);
    unload_state = PORT_UNLOAD_ABORT;
    command(COMMAND_ABORT);
    unload_abort_settled = 1'b1;
    wait_cycles(10);
    out_stop_at = BEATS + 1;
    wait_unload_done();
    if (unload_closed_by_abort || unload_index != BEATS) fail("an unload aborted on beat 511 did not end with beat 511");
    wait_cycles(20);
    wait_idle("after an unload aborted on its last beat");

    // commands during an unload, and ABORT with nothing running
    out_ready_percent = 100;
    out_block = 1'b1;
    start_unload();
    wait_cycles(40);
    command(COMMAND_LOAD);
    command(COMMAND_UNLOAD);
    model_errors |= ERROR_BUSY;
    expect_errors("after commands during an unload");
    out_block = 1'b0;
    wait_unload_done();
    clear_errors();
    command(COMMAND_ABORT);
    wait_cycles(20);
    expect_status(STATUS_IDLE, "after ABORT with nothing running");
    expect_errors("after ABORT with nothing running");

    // ABORT while a LOAD waits for forward segments held by sum back-pressure
    sum_block = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send(encode(2 * ONE, 2 * ONE, ONE / 8, ONE / 8, 0, 16, i % 2, FORWARD, 10 + i));
    end
    wait_cycles(100);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    expect_status(STATUS_LOAD | STATUS_WAITING, "with a LOAD waiting");
    command(COMMAND_LOAD);
    model_errors |= ERROR_BUSY;
    load_state = PORT_IDLE;
    rays_blocked = 1'b0;
    command(COMMAND_ABORT);
    sum_block = 1'b0;
    settle("after ABORT of a waiting LOAD");
    send(encode(ONE, ONE, 0, 0, 0, 4, 0, FORWARD, 99));
    settle("after descriptors resume");
    expect_errors("after ABORT of a waiting LOAD");
    clear_errors();
    unload_brick();

    // ABORT around the cycle in which a load's beat with tlast arrives. The beat comes at a swept delay after
    // the ABORT request rises, at three phases of clk, and a second beat is offered behind it. Whichever comes
    // first, the load ends at the beat with tlast and the second beat is never taken. FRAMING depends on
    // which came first.
    for (int attempt = 0; attempt < 60; attempt++) begin
      int delay;
      delay = attempt % 20;
      dma_packet[0] = junk128();
      dma_packet[1] = junk128();
      beat_known[0] = 1'b0;
      start_packet(2, 0);
      dma_hold = 1'b1;
      load_state = PORT_UNSURE;
      command(COMMAND_LOAD);
      wait_clock_phase(attempt / 20, 3);
      fork
        command(COMMAND_ABORT);
        begin
          wait (cfg_req === 1'b1);
          repeat (delay) @(negedge clk);
          dma_hold = 1'b0;
        end
      join
      wait_load_done();
      wait_cycles(20);
      wait_idle("after ABORT around a beat with tlast");
      dma_flush = 1'b1;
      reg_write(ADDR_ERRORS, ERROR_FRAMING);
      expect_errors("after ABORT around a beat with tlast");
    end
    scratch_random(1 << 24);
    load_scratch();

    // ABORT while an UNLOAD waits and around the cycle in which it starts. The UNLOAD waits for forward
    // segments held by sum back-pressure, which ends a swept number of cycles before the ABORT. The command
    // is dropped with no beat sent, or the packet is closed by the zero beat with tlast, alone or after
    // the beats already offered.
    for (int delay = 0; delay < UNLOAD_ABORT_DELAYS; delay++) begin
      sum_block = 1'b1;
      for (int i = 0; i < 12; i++) begin
        send(encode(2 * ONE + 5000 * i, 2 * ONE, ONE / 8, ONE / 8, 0, 16, i % 2, FORWARD, 120 + i));
      end
      wait_rays_sent();
      start_unload();
      expect_status(STATUS_UNLOAD | STATUS_WAITING, "with an UNLOAD waiting");
      unload_state = PORT_UNLOAD_ABORT;
      sum_block = 1'b0;
      repeat (delay) @(negedge clk);
      command(COMMAND_ABORT);
      unload_abort_settled = 1'b1;
      rays_blocked = 1'b0;
      wait_sums();
      wait_cycles(30);

      // no beat at all: the command was dropped while it waited
      if (unload_state == PORT_UNLOAD_ABORT && unload_index == 0) unload_state = PORT_IDLE;
      wait_idle("after ABORT near the start of an unload");
    end
    expect_errors("after ABORT near the start of an unload");
    unload_brick();
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    logic [31:0] first;
    logic [31:0] second;
    longint first_request;
    longint first_ack;
    reset_both();

    // reset values and access types
    reg_expect(ADDR_ID, ID_EXPECTED, "ID");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after reset");
    reg_expect(ADDR_COMMAND, 0, "COMMAND");
    reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after reset");
    reg_expect(ADDR_STEPS, 0, "STEPS after reset");
    reg_expect(ADDR_STALLS, 0, "STALLS after reset");
    reg_expect(ADDR_SEGMENTS, 0, "SEGMENTS after reset");
    reg_expect(ADDR_ERRORS, 0, "ERRORS after reset");
    for (int address = 32; address < 64; address += 4) begin
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0, "a reserved address");
    end
    reg_expect(6'h01, ID_EXPECTED, "ID with address bit 0");
    reg_expect(6'h03, ID_EXPECTED, "ID with address bits 1:0");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_STEPS, 32'h1234);
    reg_write(ADDR_STALLS, 32'h1234);
    reg_write(ADDR_SEGMENTS, 32'h1234);
    reg_expect(ADDR_ID, ID_EXPECTED, "ID after a write");
    reg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after a write");
    reg_expect(ADDR_STEPS, 0, "STEPS after a write");
    reg_expect(ADDR_STALLS, 0, "STALLS after a write");
    reg_expect(ADDR_SEGMENTS, 0, "SEGMENTS after a write");
    reg_write(ADDR_CONTROL | 6'h3, 32'hFFFF_FFFF);
    model_halt = 1;
    halt_certain = 1'b1;
    reg_expect(ADDR_CONTROL, 1, "CONTROL written through address bits 1:0");
    set_halt(0);
    reg_expect(ADDR_CONTROL, 0, "CONTROL cleared");
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    reg_expect(ADDR_COMMAND, 0, "COMMAND after a write");

    // HALT holds descriptors at the input
    scratch_random(1 << 24);
    load_scratch();
    set_halt(1);
    for (int i = 0; i < 6; i++) send(encode(ONE * i, ONE, ONE / 4, ONE / 4, 0, 16, i % 2, FORWARD, i));
    wait_cycles(300);
    if (accepted_count != 0) fail("descriptors were accepted while HALT was set");
    expect_status(STATUS_IDLE, "with HALT set and descriptors offered");
    set_halt(0);
    settle("after HALT is cleared");

    // counters against known traffic: clipped steps and segments, including zero counts
    command(COMMAND_CLEAR);
    model_steps = 0;
    model_segments = 0;
    for (int i = 0; i < 8; i++) begin
      send(encode(2 * ONE + ONE / 3, 3 * ONE, 0, ONE / 16, i, 16 + i, i % 2, FORWARD, 20 + i));
    end
    send(encode(ONE, ONE, 0, 0, 3, 0, 0, FORWARD, 30));
    send(encode(ONE, ONE, 0, 0, 15, 9, 1, BACK, 5));
    settle("after the counter traffic");
    check_counters("after known traffic");
    reg_expect(ADDR_STALLS, 0, "STALLS after traffic without back-pressure or hazards");

    // STALLS counts every cycle the engine is held by the sum FIFO, and CLEAR_COUNTERS wins over it
    sum_block = 1'b1;
    for (int i = 0; i < 16; i++) send(encode(ONE, 2 * ONE, ONE / 8, 0, 0, 16, i % 2, FORWARD, 40 + i));
    wait_cycles(150);
    reg_read(ADDR_STALLS, first);
    first_request = access_request_cycle;
    first_ack = access_ack_cycle;
    reg_read(ADDR_STALLS, second);
    if (first == 0) fail("STALLS did not count while the sum FIFO was full");
    if (longint'(second - first) < access_request_cycle - first_ack - 2 ||
        longint'(second - first) > access_ack_cycle - first_request + 2) begin
      fail($sformatf("STALLS rose by %0d between reads %0d to %0d cycles apart", second - first,
                     access_request_cycle - first_ack, access_ack_cycle - first_request));
    end
    command(COMMAND_CLEAR);
    reg_read(ADDR_STALLS, first);
    if (first > 120) fail($sformatf("STALLS reads %0d soon after CLEAR_COUNTERS", first));
    reg_expect(ADDR_STEPS, 0, "STEPS after CLEAR_COUNTERS with the engine stalled");
    expect_status(0, "while stalled on the sum FIFO");
    sum_block = 1'b0;
    settle("after the stalled traffic");
    command(COMMAND_CLEAR);
    model_steps = 0;
    model_segments = 0;

    // MODE follows the last descriptor
    send(encode(ONE, ONE, 0, 0, 0, 2, 1, BACK, 1));
    settle("after a backprojection");
    send(encode(ONE, ONE, 0, 0, 0, 2, 0, FORWARD, 2));
    settle("after a forward segment");

    // error bits are sticky and cleared by writing one
    command(6);
    model_errors |= ERROR_BAD;
    command(32'hFFFF_FFFF);
    expect_errors("after bad commands");
    reg_write(ADDR_ERRORS, ERROR_BUSY | ERROR_FRAMING);
    expect_errors("after clearing other bits");
    out_block = 1'b1;
    start_unload();
    command(COMMAND_UNLOAD);
    model_errors |= ERROR_BUSY;
    expect_errors("after UNLOAD during an unload");
    reg_write(ADDR_ERRORS, ERROR_BAD);
    model_errors &= ~ERROR_BAD;
    expect_errors("after clearing BAD_COMMAND");
    out_block = 1'b0;
    wait_unload_done();
    reg_write(ADDR_ERRORS, ERROR_BUSY);
    model_errors = 0;
    expect_errors("after clearing BUSY_COMMAND");
    wait_idle("at the end of the register run");
    check_counters("at the end of the register run");
  endtask

  // RUN: RESETS
  task automatic run_resets();
    logic [31:0] data;
    int saved_voxel [VOXELS];
    int sums_before;
    logic [31:0] reference_stalls;
    longint reference_request;
    longint reference_ack;
    reset_both();
    scratch_random(1 << 24);
    load_scratch();

    // compute reset alone in mid-traffic: lane 0 takes backprojection, lane 1 forward reads
    reg_write(ADDR_CONTROL, 0);
    command(7);
    model_errors |= ERROR_BAD;
    sum_ready_percent = 60;
    ray_gap_percent = 10;
    for (int i = 0; i < 120; i++) begin
      if (i % 2 == 0) send(encode(pick(STREAM_TEST, 0, 7 * ONE), pick(STREAM_TEST, 0, 7 * ONE), random_increment(ONE / 2),
                                  random_increment(ONE / 2), pick(STREAM_TEST, 0, 8), pick(STREAM_TEST, 4, 16), 0,
                                  BACK, pick(STREAM_TEST, -100000, 100000)));
      else send(encode(pick(STREAM_TEST, 0, 7 * ONE), pick(STREAM_TEST, 0, 7 * ONE), random_increment(ONE / 2),
                       random_increment(ONE / 2), pick(STREAM_TEST, 0, 8), pick(STREAM_TEST, 4, 16), 1, FORWARD, i));
    end
    wait_accepted(30);
    forget_lane(0);
    pulse_engine_reset(10);
    settle("after a compute reset in mid-traffic");
    sum_ready_percent = 100;
    ray_gap_percent = 0;
    check_counters("after a compute reset in mid-traffic");
    expect_errors("after a compute reset");
    reg_expect(ADDR_CONTROL, 0, "CONTROL after a compute reset");
    unload_brick();

    // Compute reset with the input full behind a stalled engine, once with a mode change waiting at its head.
    // Nothing that was held may come out after the reset.
    for (int round = 0; round < 2; round++) begin
      sum_block = 1'b1;
      for (int i = 0; i < 40; i++) begin
        if (round == 1 && i == 16) begin
          send(encode(3 * ONE, 3 * ONE, 0, 0, 0, 16, 0, BACK, 5000));
        end else begin
          send(encode(pick(STREAM_TEST, 0, 7 * ONE), pick(STREAM_TEST, 0, 7 * ONE), random_increment(ONE / 2),
                      random_increment(ONE / 2), 0, 16, round == 1 && i > 16 ? 1 : i % 2, FORWARD, 100 + i));
        end
      end
      wait_cycles(150);
      if (round == 1) forget_lane(0);
      pulse_engine_reset(10);
      sum_block = 1'b0;
      settle("after a compute reset with the input full");
      check_counters("after a compute reset with the input full");
    end

    // Compute reset with descriptors held at the head of the input and in its skid register: in round 0 the
    // head waits for lane 0's full queue, in round 1 a backprojection descriptor waits at the mode barrier
    // behind forward work. Sum back-pressure holds the engine, and ray_tready stays low with a descriptor
    // offered. The held descriptors are lost in the reset: no sum, no step, no segment and no bank write
    // comes from them afterwards.
    for (int round = 0; round < 2; round++) begin
      wait_idle("before descriptors are held in the input");
      saved_voxel = model_voxel;
      sum_block = 1'b1;
      if (round == 0) begin
        for (int i = 0; i < 30; i++) begin
          send(encode(2 * ONE + 3000 * i, 3 * ONE, ONE / 6, -ONE / 9, 0, 16, 0, FORWARD, 140 + i));
        end
      end else begin
        for (int i = 0; i < 16; i++) begin
          send(encode(2 * ONE + 3000 * i, 3 * ONE, ONE / 6, -ONE / 9, 0, 16, i % 2, FORWARD, 170 + i));
        end
        for (int i = 0; i < 3; i++) send(encode(3 * ONE + 700 * i, 4 * ONE, ONE / 5, ONE / 7, 0, 16, i % 2, BACK, 9000 + i));
      end
      wait_input_stopped();
      if (round == 1) begin
        reg_read(ADDR_STATUS, data);
        if (data[5] !== 1'b0) fail("STATUS.MODE is set while backprojection waits behind forward work");
      end
      ray_flush = 1'b1;
      wait_cycles(2);
      pulse_engine_reset(10);
      sums_before = sums_taken;

      // the held backprojection descriptors never reached a lane, as MODE showed
      model_voxel = saved_voxel;
      wait_cycles(20);
      sum_block = 1'b0;
      wait_cycles(300);
      if (sums_taken != sums_before) fail("a sum came out after a compute reset that discarded every descriptor");
      check_counters("after a compute reset with descriptors held in the input");
      wait_idle("after a compute reset with descriptors held in the input");
      unload_brick();
    end

    // compute reset during a load and during an unload; the DMA is reset with the engine
    scratch_random(1 << 24);
    packet_from_scratch();
    start_packet(BEATS, BEATS - 1);
    load_state = PORT_LOAD;
    load_index = 0;
    beats_loaded = 0;
    dma_gap_percent = 20;
    command(COMMAND_LOAD);
    rays_blocked = 1'b1;
    wait_beats_loaded(120);
    for (int beat = 0; beat < BEATS; beat++) beat_known[beat] = 1'b0;
    dma_flush = 1'b1;
    pulse_engine_reset(9);
    dma_gap_percent = 0;
    wait_cycles(30);
    wait_idle("after a compute reset during a load");
    scratch_random(1 << 24);
    load_scratch();
    out_ready_percent = 60;
    start_unload();
    wait_unload_index(150);
    pulse_engine_reset(9);
    out_ready_percent = 100;
    wait_cycles(30);
    wait_idle("after a compute reset during an unload");
    unload_brick();

    // configuration reset alone in mid-traffic: the engine runs on and the registers keep their values
    command(7);
    model_errors |= ERROR_BAD;
    sum_ready_percent = 60;
    for (int i = 0; i < 100; i++) begin
      send(encode(pick(STREAM_TEST, 0, 7 * ONE), pick(STREAM_TEST, 0, 7 * ONE), random_increment(ONE / 2),
                  random_increment(ONE / 2), pick(STREAM_TEST, 0, 8), pick(STREAM_TEST, 4, 16), i % 2,
                  (i / 10) % 2, (i / 10) % 2 == BACK ? pick(STREAM_TEST, -100000, 100000) : i));
    end
    wait_accepted(accepted_count + 20);
    pulse_port_reset(3);
    settle("after a configuration reset in mid-traffic");
    sum_ready_percent = 100;
    check_counters("after a configuration reset in mid-traffic");
    expect_errors("after a configuration reset");
    clear_errors();

    // configuration reset at each phase of a held LOAD request; it must be performed once
    for (int delay = 0; delay <= 16; delay++) begin
      scratch_random(1 << 20);
      packet_from_scratch();
      start_packet(BEATS, BEATS - 1);
      load_state = PORT_LOAD;
      load_index = 0;
      beats_loaded = 0;
      fork
        command(COMMAND_LOAD);
        begin
          repeat (delay) @(negedge cfg_clk);
          pulse_port_reset(2 + delay % 3);
        end
      join
      rays_blocked = load_state != PORT_IDLE;
      wait_load_done();
      wait_cycles(10);
      wait_idle("after a LOAD caught by a configuration reset");
      expect_errors("after a LOAD caught by a configuration reset");

      // an access in the first cycle after the configuration reset ends
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (3) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      if (delay % 2 == 0) begin
        reg_expect(ADDR_ID, ID_EXPECTED, "ID read in the first cycle after a configuration reset");
      end else begin
        set_halt(1);
        reg_expect(ADDR_CONTROL, 1, "CONTROL written in the first cycle after a configuration reset");
        set_halt(0);
      end
    end
    unload_brick();

    // configuration reset at each phase of a held read, which gets one acknowledge with its own data
    for (int delay = 0; delay <= 12; delay++) begin
      fork
        reg_expect(ADDR_ID, ID_EXPECTED, "ID read caught by a configuration reset");
        begin
          repeat (delay) @(negedge cfg_clk);
          pulse_port_reset(2);
        end
      join
    end

    // A read held across a configuration reset of the shortest length returns the data of its own access, never
    // that of the access before it. The reset starts at a swept delay after the request rises, in steps of an
    // eighth of a cfg_clk cycle over the whole handshake, at three phases of clk.
    set_halt(1);
    for (int part = 0; part < 3; part++) begin
      for (int step = 0; step < 80; step++) begin
        reg_expect(ADDR_ID, ID_EXPECTED, "ID read before a read caught by a configuration reset");
        wait_clock_phase(part, 3);
        fork
          reg_read(ADDR_CONTROL, data);
          begin
            wait (cfg_req === 1'b1);
            #(0.1 + step * CFG_PERIOD_NS / 8.0);
            cfg_rst_n = 1'b0;
            #(2.0 * CFG_PERIOD_NS);
            cfg_rst_n = 1'b1;
          end
        join
        if (data !== 32'h1) begin
          fail($sformatf("CONTROL read with a configuration reset %0.2f ns after its request gave %h",
                         0.1 + step * CFG_PERIOD_NS / 8.0, data));
        end
      end
    end
    set_halt(0);

    // A read held across a long configuration reset returns the value of its one access. STALLS rises by
    // one a cycle while sum back-pressure holds the engine, so a read performed again after the reset
    // would return a value about a hundred higher.
    sum_block = 1'b1;
    for (int i = 0; i < 16; i++) send(encode(ONE, 2 * ONE, ONE / 8, 0, 0, 16, i % 2, FORWARD, 60 + i));
    wait_cycles(150);
    reg_read(ADDR_STALLS, reference_stalls);
    reference_request = access_request_cycle;
    reference_ack = access_ack_cycle;
    for (int delay = 1; delay <= 10; delay++) begin
      fork
        reg_read(ADDR_STALLS, data);
        begin
          repeat (delay) @(negedge cfg_clk);
          pulse_port_reset(24);
        end
      join
      if (longint'(data - reference_stalls) < access_request_cycle - reference_ack ||
          longint'(data - reference_stalls) > access_request_cycle - reference_request + 40) begin
        fail($sformatf("STALLS read across a configuration reset gave %0d, %0d above a read %0d to %0d cycles earlier",
                       data, data - reference_stalls, access_request_cycle - reference_ack,
                       access_request_cycle - reference_request));
      end
    end
    sum_block = 1'b0;
    settle("after reads held across configuration resets");

    // compute reset at each phase of a register read; the read data is whole
    for (int delay = 0; delay < 20; delay++) begin
      fork
        reg_expect(ADDR_ID, ID_EXPECTED, "ID read caught by a compute reset");
        begin
          repeat (2 * delay) @(negedge clk);
          pulse_engine_reset(9);
        end
      join
      wait_cycles(5);
    end
    for (int delay = 0; delay < 20; delay++) begin
      set_halt(1);
      halt_certain = 1'b0;
      fork
        begin
          reg_read(ADDR_CONTROL, data);
          if (data !== 32'h1 && data !== 32'h0) fail($sformatf("CONTROL read caught by a compute reset gave %h", data));
        end
        begin
          repeat (2 * delay) @(negedge clk);
          pulse_engine_reset(9);
        end
      join
      wait_cycles(5);
      reg_expect(ADDR_CONTROL, 0, "CONTROL after a compute reset");
    end

    // a write caught by a compute reset lands once, on the registers as reset or before them
    for (int delay = 0; delay < 20; delay++) begin
      fork
        reg_write(ADDR_CONTROL, 1);
        begin
          repeat (2 * delay) @(negedge clk);
          pulse_engine_reset(9);
        end
      join
      wait_cycles(5);
      reg_read(ADDR_CONTROL, data);
      if (data !== 32'h1 && data !== 32'h0) fail($sformatf("CONTROL written across a compute reset reads %h", data));
      reg_write(ADDR_CONTROL, 0);
    end

    // requests raised while the compute reset is asserted and held across it
    scratch_random(1 << 20);
    packet_from_scratch();
    start_packet(BEATS, BEATS - 1);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (12) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge cfg_clk);
        load_state = PORT_LOAD;
        load_index = 0;
        beats_loaded = 0;
        command(COMMAND_LOAD);
        rays_blocked = load_state != PORT_IDLE;
      end
    join
    wait_load_done();
    wait_cycles(10);
    wait_idle("after a LOAD held across a compute reset");
    expect_errors("after a LOAD held across a compute reset");
    fork
      pulse_engine_reset(12);
      begin
        repeat (3) @(negedge cfg_clk);
        set_halt(1);
      end
    join
    reg_expect(ADDR_CONTROL, 1, "CONTROL written while the compute reset was asserted");
    set_halt(0);

    // a write in the first cycle after the compute reset ends
    fork
      pulse_engine_reset(10);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        set_halt(1);
      end
    join
    reg_expect(ADDR_CONTROL, 1, "CONTROL written in the first cycle after a compute reset");
    set_halt(0);

    // both resets overlapping: a write raised while the compute reset is asserted is taken by the port and held
    // across a configuration reset inside the compute reset. It is done once, after the compute reset ends.
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (14) @(negedge cfg_clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (3) @(negedge cfg_clk);
          set_halt(1);
        end
        begin
          repeat (6 + delay) @(negedge cfg_clk);
          pulse_port_reset(2 + delay % 2);
        end
      join
      reg_expect(ADDR_CONTROL, 1, $sformatf("CONTROL written during a compute reset and held across a configuration reset (delay %0d)", delay));
      set_halt(0);
    end

    // A read is acknowledged and the master still holds its request when a configuration reset starts. The
    // master drops the request at a swept cycle around the end of the reset. cfg_ack never rises once the
    // request is low, and the next read returns its own data.
    for (int hold = 0; hold < 10; hold++) begin
      int waited;
      @(negedge cfg_clk);
      cfg_addr = ADDR_STATUS;
      cfg_write = 1'b0;
      cfg_ack_rises = 0;
      cfg_access_open = 1'b1;
      cfg_read_open = 1'b1;
      cfg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge cfg_clk);
        if (++waited > 400) give_up("cfg_ack of a read held across a configuration reset");
      end while (cfg_ack !== 1'b1);
      cfg_rst_n = 1'b0;
      repeat (2) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (hold) @(negedge cfg_clk);
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0) begin
        @(negedge cfg_clk);
        if (++waited > 400) give_up("cfg_ack to fall after a read held across a configuration reset");
      end
      cfg_access_open = 1'b0;
      cfg_read_open = 1'b0;
      repeat (4) @(negedge cfg_clk);
      reg_expect(ADDR_ID, ID_EXPECTED, $sformatf("ID read after a read held across a configuration reset (drop %0d)", hold));
    end

    // a descriptor offered through the compute reset and a read in the first cycle after it
    ray_hold = 1'b1;
    send(encode(2 * ONE + 5000, 3 * ONE + 7000, ONE / 5, ONE / 7, 0, 16, 1, FORWARD, 77));
    fork
      pulse_engine_reset(10);
      begin
        wait (rst_n == 1'b0);
        @(negedge clk);
        ray_hold = 1'b0;
        wait (rst_n == 1'b1);
        reg_expect(ADDR_ID, ID_EXPECTED, "ID read in the first cycle after a compute reset");
      end
    join
    settle("after a descriptor offered across a compute reset");
    check_counters("at the end of the reset run");
    unload_brick();
  endtask

  // RUN: SATURATION
  // A step at whole coordinates gives voxel (u, v) the weight 4096 and its three neighbours 0, so it adds
  // exactly the value to that one voxel.
  function automatic logic [127:0] single_update(int lane, int w, int v, int u, int value);
    return encode(u * ONE, v * ONE, 0, 0, w, 1, lane, BACK, value);
  endfunction

  task automatic scratch_limits();
    for (int i = 0; i < VOXELS; i++) begin
      scratch_voxel[i] = (i < VOXELS / 2) ? 32'h7FFF_FFFF : 32'h8000_0000;
    end
  endtask

  // A clamp at the upper limit in lane 0 against one access to ERRORS that is posted a cfg_clk cycle after
  // the clocks are aligned, so the access acts at the same clk edge in every trial and only the update
  // moves. The update is released at the given rising clk edge after the alignment. Returns bit 3 as the
  // read returned it, or as it reads after the write of 1.
  task automatic saturation_trial(bit write_one, int release_edge, output bit saturated);
    logic [31:0] data;
    clear_saturated();
    ray_hold = 1'b1;
    send(single_update(0, 3, 2, 5, 1));
    align_clocks();
    fork
      begin
        @(negedge cfg_clk);
        if (write_one) begin
          reg_write(ADDR_ERRORS, ERROR_SATURATED);
        end else begin
          reg_read(ADDR_ERRORS, data);
        end
      end
      begin
        repeat (release_edge) @(posedge clk);
        ray_hold = 1'b0;
      end
    join
    settle("after a clamp against an access to ERRORS");
    if (write_one) reg_read(ADDR_ERRORS, data);
    saturated = data[3];
    if (data[2:0] !== model_errors[2:0]) fail($sformatf("ERRORS reads %h in a trial of SATURATED", data));
    if (!saturated) model_errors &= ~ERROR_SATURATED;
  endtask

  task automatic run_saturation();
    logic [31:0] status;
    int accepted_before;
    bit read_set [LATENCY_TRIALS];
    bit left_set [LATENCY_TRIALS];
    int first_clear;
    reset_both();

    // middle values, with a few voxels next to the limits
    scratch_random(1 << 20);
    scratch_voxel[voxel_index(0, 1, 2, 3)] = 32'h7FFF_FFFA;
    scratch_voxel[voxel_index(0, 2, 5, 6)] = 32'h8000_0005;
    scratch_voxel[voxel_index(1, 4, 1, 1)] = 32'h7FFF_FFFA;
    scratch_voxel[voxel_index(1, 5, 3, 4)] = 32'h8000_0005;
    scratch_voxel[voxel_index(0, 7, 4, 2)] = 32'h7FFF_FFF6;
    scratch_voxel[voxel_index(1, 8, 6, 5)] = 32'h8000_0009;
    load_scratch();
    expect_errors("after a load next to the limits");

    // updates that land exactly on a limit
    send(single_update(0, 7, 4, 2, 9));
    send(single_update(1, 8, 6, 5, -9));
    settle("after updates onto both limits");
    expect_errors("after updates onto both limits");

    // a clamp at each limit in each lane, the other lane idle or updating without a clamp
    send(single_update(0, 1, 2, 3, 9));
    settle("after a clamp at the upper limit in lane 0");
    expect_errors("after a clamp at the upper limit in lane 0");
    clear_saturated();
    expect_errors("after SATURATED is cleared");

    send(single_update(0, 2, 5, 6, -9));
    settle("after a clamp at the lower limit in lane 0");
    expect_errors("after a clamp at the lower limit in lane 0");
    clear_saturated();

    send(single_update(1, 4, 1, 1, 9));
    settle("after a clamp at the upper limit in lane 1");
    expect_errors("after a clamp at the upper limit in lane 1");
    clear_saturated();

    send(encode(ONE / 2, 6 * ONE + ONE / 2, 0, 0, 0, 16, 0, BACK, 5000));
    send(single_update(1, 5, 3, 4, -9));
    settle("after a clamp at the lower limit in lane 1");
    expect_errors("after a clamp at the lower limit in lane 1");
    clear_saturated();
    expect_errors("after SATURATED is cleared");

    // sticky through later work that clamps nothing
    send(single_update(0, 1, 2, 3, 1));
    settle("after a clamp of a voxel at the limit");
    send(encode(5 * ONE + ONE / 2, ONE + ONE / 2, 0, 0, 0, 16, 0, BACK, -3000));
    send(encode(ONE + ONE / 2, 5 * ONE + ONE / 2, 0, 0, 0, 16, 1, BACK, 7000));
    settle("after backprojection without a clamp");
    for (int lane = 0; lane < 2; lane++) begin
      send(encode(ONE / 3, ONE / 2, ONE / 3, ONE / 5, 0, 16, lane, FORWARD, 20 + lane));
    end
    settle("after forward segments");
    unload_brick();
    scratch_random(1 << 24);
    load_scratch();
    expect_errors("after work that clamps nothing");

    // only a 1 in bit 3 clears it, and bits 0 to 2 clear apart from it
    command(5);
    model_errors |= ERROR_BAD;
    expect_errors("with BAD_COMMAND and SATURATED set");
    clear_errors();
    expect_errors("after a write of 7");
    reg_write(ADDR_ERRORS, 0);
    expect_errors("after a write of 0");
    command(0);
    model_errors |= ERROR_BAD;
    clear_saturated();
    expect_errors("after SATURATED alone is cleared");
    clear_errors();

    // the compute reset clears it, the configuration reset alone does not
    scratch_limits();
    load_scratch();
    send(single_update(0, 4, 1, 1, 1));
    settle("after a clamp before the resets");
    expect_errors("after a clamp before the resets");
    pulse_port_reset(3);
    wait_cycles(20);
    expect_errors("after a configuration reset");
    pulse_engine_reset(10);
    wait_cycles(20);
    expect_errors("after a compute reset");

    // A read and a write of 1 that act at the same edge must disagree. An access that acts at or before the
    // edge at which W takes the clamped word reads the bit clear, and a write of 1 there leaves it set. One
    // that acts at the next edge or later reads it set, and a write of 1 there clears it. The update moves
    // by one clk cycle from trial to trial, over both sides of the clamp.
    scratch_limits();
    load_scratch();
    first_clear = -1;
    for (int release_edge = 0; release_edge < LATENCY_TRIALS; release_edge++) begin
      saturation_trial(1'b0, release_edge, read_set[release_edge]);
      saturation_trial(1'b1, release_edge, left_set[release_edge]);
      if (verbose) $display("TRACE release at edge %0d: read %b, left after the write %b", release_edge,
                            read_set[release_edge], left_set[release_edge]);
      if (read_set[release_edge] == left_set[release_edge]) begin
        fail($sformatf("an update released at edge %0d: the read returns SATURATED %b and the write of 1 leaves it %b",
                       release_edge, read_set[release_edge], left_set[release_edge]));
      end
      if (first_clear < 0 && !read_set[release_edge]) first_clear = release_edge;
      if (first_clear >= 0 && read_set[release_edge]) begin
        fail($sformatf("an update released at edge %0d is read, one released at edge %0d is not", release_edge,
                       first_clear));
      end
    end
    if (first_clear < 2 || first_clear > LATENCY_TRIALS - 2) begin
      fail($sformatf("the trials do not reach both sides of the clamp (first missed at edge %0d)", first_clear));
    end
    $display("INFO SATURATED read from an update released up to edge %0d", first_clear - 1);

    // Forward steps over voxels at the limits, after a backprojection whose last update clamped in every
    // bank. The adders keep those totals, which are out of range, while the forward steps pass.
    for (int lane = 0; lane < 2; lane++) begin
      send(encode(2 * ONE + ONE / 2, 3 * ONE + ONE / 2, ONE / 4, -ONE / 8, 0, 16, lane, BACK,
                  lane == 0 ? 32'h7FFF_FFFF : 32'h8000_0000));
    end
    settle("after clamps in every bank");
    expect_errors("after clamps in every bank");
    clear_saturated();
    expect_errors("after SATURATED is cleared");
    for (int lane = 0; lane < 2; lane++) begin
      send(encode(ONE / 3, ONE / 2, ONE / 3, ONE / 5, 0, 16, lane, FORWARD, 30 + lane));
      send(encode(2 * ONE + ONE / 2, 3 * ONE + ONE / 2, ONE / 4, -ONE / 8, 0, 16, lane, FORWARD, 32 + lane));
    end
    settle("after forward steps over the limits");
    expect_errors("after forward steps over the limits");

    // A brick load of limit values after two clamps in a row on one voxel in every bank. The second
    // update takes its base straight from W, and the adder keeps reading W while the load fills it.
    for (int lane = 0; lane < 2; lane++) begin
      repeat (2) send(encode(5 * ONE + ONE / 3, 6 * ONE + ONE / 5, 0, 0, 9, 1, lane, BACK,
                             lane == 0 ? 40000 : -40000));
    end
    settle("after clamps at distance one");
    expect_errors("after clamps at distance one");
    clear_saturated();
    expect_errors("after SATURATED is cleared");
    scratch_limits();
    load_scratch();
    expect_errors("after a load of limit values");
    for (int lane = 0; lane < 2; lane++) begin
      send(encode(4 * ONE + ONE / 3, 5 * ONE + ONE / 5, -ONE / 6, ONE / 9, 0, 16, lane, FORWARD, 40 + lane));
    end
    settle("after forward steps over a loaded brick at the limits");
    expect_errors("after forward steps over a loaded brick at the limits");

    // Writes of 1 while every update clamps, so that some act in the cycle of a set, which must win. The
    // stream is still running after the last write, so the bit ends set.
    accepted_before = accepted_count;
    for (int i = 0; i < 64; i++) begin
      send(encode(pick(STREAM_TEST, 0, 6) * ONE + pick(STREAM_TEST, ONE / 8, 7 * ONE / 8),
                  pick(STREAM_TEST, 0, 6) * ONE + pick(STREAM_TEST, ONE / 8, 7 * ONE / 8), 0, 0, 0, 16, i % 2,
                  BACK, i % 2 == 0 ? 1 << 20 : -(1 << 20)));
    end
    wait_accepted(accepted_before + 4);
    repeat (6) reg_write(ADDR_ERRORS, ERROR_SATURATED);
    reg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) fail("the clamping stream ended before the last write of 1");
    settle("after writes of 1 during clamps");
    expect_errors("after writes of 1 during clamps");
    check_counters("at the end of the saturation run");
    unload_brick();
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int stream = 0; stream < 8; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + stream + 1) + 64'h2545_F491;
    end
    for (int beat = 0; beat < BEATS; beat++) beat_known[beat] = 1'b0;
    $display("INFO test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload": run_workload();
      "slanted": run_slanted();
      "hazards": run_hazards();
      "ordering": run_ordering();
      "random": run_random();
      "transpose": run_transpose();
      "extremes": run_extremes();
      "brick": run_brick();
      "registers": run_registers();
      "resets": run_resets();
      "saturation": run_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected_sums.size() != 0) fail($sformatf("%0d forward sums never came", expected_sums.size()));
    $display("INFO %0d descriptors accepted, %0d sums taken, %0d cycles", accepted_count, sums_taken, cycle);
    finish_bench();
  end

endmodule
