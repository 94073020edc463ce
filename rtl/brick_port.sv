// Brick load and unload sequencing between the north-edge streams and the lane banks.
module brick_port
  import projector_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // COMMANDS
  input  logic              command_load,
  input  logic              command_unload,
  input  logic              command_abort,

  // ENGINE STATE
  input  logic              input_empty,
  input  logic [1:0]        lane_idle,
  output logic              input_hold,

  // BRICK LOAD
  input  logic [127:0]      brick_in_tdata,
  input  logic              brick_in_tvalid,
  output logic              brick_in_tready,
  input  logic              brick_in_tlast,

  // BRICK UNLOAD
  output logic [127:0]      brick_out_tdata,
  output logic              brick_out_tvalid,
  input  logic              brick_out_tready,
  output logic              brick_out_tlast,

  // LANE BRICK BUS
  output logic [1:0]        brick_write,
  output logic [1:0]        brick_read,
  output logic              brick_odd_row,
  output logic [6:0]        brick_address,
  output logic [127:0]      brick_write_data,
  input  logic [1:0][127:0] brick_read_data,

  // STATUS
  output logic              brick_idle,
  output logic              status_load,
  output logic              status_unload,
  output logic              status_discard,
  output logic              status_waiting,
  output logic              busy_command,
  output logic              framing
);

  // A read holds a buffer credit from the cycle after its issue until it
  // moves to the output register, five cycles in all, and the issue check
  // sees the credits of the five reads before it, so six entries keep the
  // unload at one beat a cycle.
  localparam int BUFFER_DEPTH = 6;
  localparam int BUFFER_POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int BUFFER_COUNT_BITS = $clog2(BUFFER_DEPTH + 1);
  localparam int BUFFER_SLOTS = 2**BUFFER_POINTER_BITS;
  localparam int READ_STAGES = BRICK_READ_LATENCY + 1;
  localparam int FLIGHT_BITS = $clog2(READ_STAGES + 1);
  localparam logic [9:0] LAST_BEAT = 10'(BRICK_BEATS - 1);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_LOAD,
    WAIT_UNLOAD,
    LOADING,
    DISCARDING,
    UNLOADING,
    CLOSING
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [9:0] beat;
  logic       engine_empty;
  logic       start_command;

  assign engine_empty = input_empty & (&lane_idle);
  assign start_command = command_load | command_unload;

  // PORT REGISTERS
  // The load stream has most of the cycle outside the block, so its inputs
  // go straight into these registers. Only the tlast of a beat taken now
  // reaches tready, which must fall in the next cycle.
  logic         in_ready;
  logic         in_valid;
  logic         in_taken;
  logic         in_last;
  logic [127:0] in_data;
  logic         in_clk;
  logic         port_last;
  logic         seen;

  assign brick_in_tready = in_ready & !rst;
  assign port_last = brick_in_tvalid & brick_in_tlast & in_ready;
  assign seen = in_valid & in_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_valid <= brick_in_tvalid;
      in_taken <= brick_in_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= brick_in_tlast;
  end

  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (in_ready),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= brick_in_tdata;
  end

  // UNLOAD ISSUE AND RETURN
  logic                         out_valid;
  logic                         out_last;
  logic                         out_taken;
  logic                         out_free;
  logic [BUFFER_COUNT_BITS-1:0] buffer_count;
  logic [FLIGHT_BITS-1:0]       in_flight;
  logic                         issue;
  logic                         flush;
  logic [READ_STAGES-1:0]       read_valid;
  logic [READ_STAGES-1:0]       read_lane;
  logic [READ_STAGES-1:0]       read_last;
  logic                         returned;

  assign out_taken = out_valid & brick_out_tready;
  assign out_free = !out_valid | out_taken;
  assign flush = (state == UNLOADING) & command_abort;
  assign issue = (state == UNLOADING) & !command_abort & !beat[9]
               & ((32'(buffer_count) + 32'(in_flight)) < BUFFER_DEPTH);
  assign returned = read_valid[READ_STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      in_flight <= '0;
    end else if (flush) begin
      read_valid <= '0;
      in_flight <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], issue};
      in_flight <= in_flight + FLIGHT_BITS'(issue) - FLIGHT_BITS'(returned);
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= {read_lane[READ_STAGES-2:0], beat[8]};
    read_last <= {read_last[READ_STAGES-2:0], (beat == LAST_BEAT)};
  end

  // BUS TO THE LANES
  logic write_beat;
  logic bus_clk;
  logic write_data_clk;

  assign write_beat = (state == LOADING) & seen & !command_abort;

  clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (write_beat | issue),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    brick_odd_row <= beat[2];
    brick_address <= {beat[7:5], beat[4:3], beat[1:0]};
  end

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (write_beat),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    brick_write_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      brick_write <= 2'b00;
      brick_read <= 2'b00;
    end else begin
      brick_write[0] <= write_beat & !beat[8];
      brick_write[1] <= write_beat & beat[8];
      brick_read[0] <= issue & !beat[8];
      brick_read[1] <= issue & beat[8];
    end
  end

  // UNLOAD BUFFER
  logic [BUFFER_POINTER_BITS-1:0] buffer_write_pointer;
  logic [BUFFER_POINTER_BITS-1:0] buffer_read_pointer;
  logic [127:0]                   buffer_data [BUFFER_SLOTS];
  logic [BUFFER_SLOTS-1:0]        buffer_last;
  logic                           buffer_pop;
  logic [127:0]                   return_data;

  function automatic logic [BUFFER_POINTER_BITS-1:0] next_pointer(input logic [BUFFER_POINTER_BITS-1:0] pointer);
    return (pointer == BUFFER_POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign return_data = read_lane[READ_STAGES-1] ? brick_read_data[1] : brick_read_data[0];
  assign buffer_pop = (state == UNLOADING) & !command_abort & out_free & (buffer_count != '0);

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    logic         buffer_clk;
    logic [127:0] stored_data;
    logic         stored_last;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (returned & (buffer_write_pointer == BUFFER_POINTER_BITS'(slot))),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      stored_data <= return_data;
      stored_last <= read_last[READ_STAGES-1];
    end

    assign buffer_data[slot] = stored_data;
    assign buffer_last[slot] = stored_last;
  end

  // Unused pointer values read zero to keep the read mux defined.
  for (genvar slot = BUFFER_DEPTH; slot < BUFFER_SLOTS; slot++) begin : g_spare
    assign buffer_data[slot] = '0;
    assign buffer_last[slot] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      buffer_count <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
    end else begin
      buffer_count <= buffer_count + BUFFER_COUNT_BITS'(returned) - BUFFER_COUNT_BITS'(buffer_pop);
      if (returned) begin
        buffer_write_pointer <= next_pointer(buffer_write_pointer);
      end
      if (buffer_pop) begin
        buffer_read_pointer <= next_pointer(buffer_read_pointer);
      end
    end
  end

  // OUTPUT REGISTER
  // After an abort the beat on offer stays until it is taken, then a zero
  // beat with tlast closes the packet unless the taken beat had tlast.
  logic close_beat;
  logic out_load;
  logic out_clk;

  assign close_beat = (state == CLOSING) & out_free & !(out_valid & out_last);
  assign out_load = buffer_pop | close_beat;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  // The data select uses the state alone to keep brick_out_tready off the
  // 128 data inputs.
  always_ff @(posedge out_clk) begin
    if (state == CLOSING) begin
      brick_out_tdata <= '0;
    end else begin
      brick_out_tdata <= buffer_data[buffer_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & !out_taken);
      if (out_load) begin
        out_last <= (state == CLOSING) | buffer_last[buffer_read_pointer];
      end
    end
  end

  assign brick_out_tvalid = out_valid & !rst;
  assign brick_out_tlast = out_last;

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (command_load) begin
          state_next = WAIT_LOAD;
        end else if (command_unload) begin
          state_next = WAIT_UNLOAD;
        end
      end
      WAIT_LOAD: begin
        if (command_abort) begin
          state_next = IDLE;
        end else if (engine_empty) begin
          state_next = LOADING;
        end
      end
      WAIT_UNLOAD: begin
        if (command_abort) begin
          state_next = IDLE;
        end else if (engine_empty) begin
          state_next = UNLOADING;
        end
      end
      LOADING: begin
        if (command_abort) begin
          state_next = (seen & in_last) ? IDLE : DISCARDING;
        end else if (seen & in_last) begin
          state_next = IDLE;
        end else if (seen & (beat == LAST_BEAT)) begin
          state_next = DISCARDING;
        end
      end
      DISCARDING: begin
        if (command_abort | (seen & in_last)) begin
          state_next = IDLE;
        end
      end
      UNLOADING: begin
        if (out_taken & out_last) begin
          state_next = IDLE;
        end else if (command_abort) begin
          state_next = CLOSING;
        end
      end
      CLOSING: begin
        if (out_taken & out_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The ready for the next cycle counts a beat taken now before it is seen,
  // so a load never takes more than BRICK_BEATS beats.
  logic [10:0] next_index;
  logic        load_room;

  assign next_index = {1'b0, beat} + 11'(seen) + 11'(in_ready);
  assign load_room = (state == WAIT_LOAD) | (next_index <= 11'(LAST_BEAT));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      beat <= '0;
      in_ready <= 1'b0;
      busy_command <= 1'b0;
      framing <= 1'b0;
    end else begin
      state <= state_next;
      if ((state == WAIT_LOAD) | (state == WAIT_UNLOAD)) begin
        beat <= '0;
      end else if (write_beat | issue) begin
        beat <= beat + 1'b1;
      end
      in_ready <= !port_last & (((state_next == LOADING) & load_room) | (state_next == DISCARDING));
      busy_command <= start_command & (state != IDLE);
      framing <= write_beat & ((in_last & (beat != LAST_BEAT)) | (!in_last & (beat == LAST_BEAT)));
    end
  end

  // STATUS
  assign input_hold = ((state != IDLE) & (state != DISCARDING)) | (start_command & (state == IDLE));
  assign brick_idle = (state == IDLE);
  assign status_waiting = (state == WAIT_LOAD) | (state == WAIT_UNLOAD);
  assign status_load = (state == WAIT_LOAD) | (state == LOADING);
  assign status_unload = (state == WAIT_UNLOAD) | (state == UNLOADING) | (state == CLOSING);
  assign status_discard = (state == DISCARDING);

  // CHECKS
  // The checks start after the first reset, because the state before it is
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

  offered_beat_holds : assert property (@(posedge clk) disable iff (!checked | rst)
    brick_out_tvalid & !brick_out_tready |=> brick_out_tvalid & $stable(brick_out_tdata) & $stable(brick_out_tlast));
  buffer_never_overflows : assert property (@(posedge clk) disable iff (!checked | rst)
    (32'(buffer_count) + 32'(in_flight)) <= BUFFER_DEPTH);
  ready_only_when_taking : assert property (@(posedge clk) disable iff (!checked | rst)
    brick_in_tready |-> (state == LOADING) | (state == DISCARDING));
  valid_only_when_unloading : assert property (@(posedge clk) disable iff (!checked | rst)
    brick_out_tvalid |-> (state == UNLOADING) | (state == CLOSING));

endmodule
