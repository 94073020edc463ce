// Register port: four-phase handshake on cfg_clk and the register file on clk.
module cfg_port
  import projector_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]  cfg_addr,  // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // ENGINE STATUS
  input  logic        input_empty,
  input  logic [1:0]  lane_idle,
  input  logic        sum_empty,
  input  logic        brick_idle,
  input  logic        status_load,
  input  logic        status_unload,
  input  logic        status_discard,
  input  logic        status_waiting,
  input  logic        mode,

  // EVENTS
  input  logic [1:0]  step_issued,
  input  logic [1:0]  segment_done,
  input  logic        stall,
  input  logic        busy_command,
  input  logic        framing,
  input  logic        saturated,
  output logic        saturated_clear,

  // CONTROL
  output logic        halt,
  output logic        command_load,
  output logic        command_unload,
  output logic        command_abort
);

  // CFG_CLK SIDE
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        request_sample;
  logic        armed;
  logic        reset_last;
  logic        transfer_request;
  logic        acknowledge_sync;
  logic        take;
  logic        replay;
  logic        complete;
  logic        outstanding;
  logic [3:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        hold_clk;
  logic        rdata_clk;
  logic [31:0] read_data;
  logic        port_ack;
  logic [31:0] port_rdata;

  always_ff @(posedge cfg_clk) begin
    request_sample <= cfg_req;
  end

  // A request is taken one cycle after the reset ends at the earliest. An
  // acknowledge of a request that the master dropped during the reset can
  // still be crossing then, and the extra cycle keeps it from answering the
  // new request.
  assign take = (port_state == PORT_IDLE) & request_sample & armed & !acknowledge_sync & !cfg_rst & !reset_last;

  // A request held across a reset without being seen low was taken before
  // it, so it is answered from the read data register and not run again.
  // The decision reads cfg_req at this edge, so that a request dropped at
  // this edge is not answered.
  assign replay = (port_state == PORT_IDLE) & cfg_req & !armed & !acknowledge_sync & !cfg_rst & !reset_last;
  assign complete = (port_state == PORT_REQUEST) & acknowledge_sync & !cfg_rst;

  // An access passed to the compute side stays passed across the reset
  // while the master holds its request, so that it is performed once even
  // where the compute side is in reset and has not captured it. A request
  // seen low during the reset drops it, as at power-up, where cfg_req is low.
  assign outstanding = (port_state == PORT_REQUEST) & cfg_req;

  // armed has no reset because cfg_req seen low during the reset must count.
  // It reads cfg_req at this edge, as replay does.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_req) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    reset_last <= cfg_rst;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      if (!outstanding) begin
        port_state <= PORT_IDLE;
        transfer_request <= 1'b0;
      end
      port_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            port_state <= PORT_REQUEST;
            transfer_request <= 1'b1;
          end else if (replay) begin
            port_state <= PORT_DONE;
            port_ack <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (complete) begin
            port_state <= PORT_DONE;
            transfer_request <= 1'b0;
            port_ack <= 1'b1;
          end
        end
        PORT_DONE: begin
          if (!request_sample) begin
            port_ack <= 1'b0;
          end
          if (!request_sample & !acknowledge_sync) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
          transfer_request <= 1'b0;
          port_ack <= 1'b0;
        end
      endcase
    end
  end

  clock_gate u_hold_gate (
    .clk        (cfg_clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= cfg_addr[5:2];
    hold_write <= cfg_write;
    hold_wdata <= cfg_wdata;
  end

  clock_gate u_rdata_gate (
    .clk        (cfg_clk),
    .enable     (complete | replay | cfg_rst),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst) begin
      port_rdata <= '0;
    end else begin
      port_rdata <= read_data;
    end
  end

  // Both outputs are registers, also masked by the synchronized reset so
  // that they are low from its first cycle.
  assign cfg_ack = port_ack & !cfg_rst;
  assign cfg_rdata = cfg_rst ? '0 : port_rdata;

  // CROSSING
  logic request_sync;
  logic acknowledge;

  sync_2ff u_request_sync (
    .clk(clk),
    .d  (transfer_request),
    .q  (request_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk(cfg_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // CLK SIDE
  // The hold registers are still while transfer_request is high, so the
  // copies are loaded once and the access runs from them a cycle later.
  logic        capture;
  logic        access;
  logic [3:0]  copy_address;
  logic        copy_write;
  logic [31:0] copy_wdata;
  logic        copy_clk;

  assign capture = request_sync & !acknowledge & !access;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= capture;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_address <= hold_address;
    copy_write <= hold_write;
    copy_wdata <= hold_wdata;
  end

  // REGISTER WRITES
  logic write_access;
  logic write_control;
  logic write_command;
  logic write_errors;
  logic clear_counters;
  logic bad_command;

  assign write_access = access & copy_write;
  assign write_control = write_access & (copy_address == REG_CONTROL[5:2]);
  assign write_command = write_access & (copy_address == REG_COMMAND[5:2]);
  assign write_errors = write_access & (copy_address == REG_ERRORS[5:2]);
  assign clear_counters = write_command & (copy_wdata == COMMAND_CLEAR_COUNTERS);
  assign bad_command = write_command & ((copy_wdata == '0) | (copy_wdata > COMMAND_CLEAR_COUNTERS));

  logic [2:0] errors;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set = {framing, bad_command, busy_command};
  assign error_clear = write_errors ? copy_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      halt <= 1'b0;
      command_load <= 1'b0;
      command_unload <= 1'b0;
      command_abort <= 1'b0;
      errors <= 3'b000;
    end else begin
      if (write_control) begin
        halt <= copy_wdata[0];
      end
      command_load <= write_command & (copy_wdata == COMMAND_LOAD);
      command_unload <= write_command & (copy_wdata == COMMAND_UNLOAD);
      command_abort <= write_command & (copy_wdata == COMMAND_ABORT);
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // SATURATED
  // ERRORS bit 3 is the OR of the bank pipes' clamp flags, which a write
  // of 1 clears.
  assign saturated_clear = write_errors & copy_wdata[3];

  // COUNTERS
  // Events are registered once before counting to keep the stall net and
  // the lane outputs off the counter adders.
  logic [1:0]  step_event;
  logic [1:0]  segment_event;
  logic        stall_event;
  logic [31:0] steps;
  logic [31:0] stalls;
  logic [31:0] segments;
  logic        steps_clk;
  logic        stalls_clk;
  logic        segments_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_event <= 2'b00;
      segment_event <= 2'b00;
      stall_event <= 1'b0;
    end else begin
      step_event <= step_issued;
      segment_event <= segment_done;
      stall_event <= stall;
    end
  end

  clock_gate u_steps_gate (
    .clk        (clk),
    .enable     (rst | clear_counters | (|step_event)),
    .test_enable(scan_en),
    .gated_clk  (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (rst | clear_counters) begin
      steps <= '0;
    end else begin
      steps <= steps + 32'(step_event[0]) + 32'(step_event[1]);
    end
  end

  clock_gate u_stalls_gate (
    .clk        (clk),
    .enable     (rst | clear_counters | stall_event),
    .test_enable(scan_en),
    .gated_clk  (stalls_clk)
  );

  always_ff @(posedge stalls_clk) begin
    if (rst | clear_counters) begin
      stalls <= '0;
    end else begin
      stalls <= stalls + 1'b1;
    end
  end

  clock_gate u_segments_gate (
    .clk        (clk),
    .enable     (rst | clear_counters | (|segment_event)),
    .test_enable(scan_en),
    .gated_clk  (segments_clk)
  );

  always_ff @(posedge segments_clk) begin
    if (rst | clear_counters) begin
      segments <= '0;
    end else begin
      segments <= segments + 32'(segment_event[0]) + 32'(segment_event[1]);
    end
  end

  // READ DATA
  // The read data register has no reset, so an acknowledge that crosses
  // while rst is asserted still carries the value that was read.
  logic        engine_idle;
  logic [31:0] read_value;
  logic        read_clk;

  assign engine_idle = input_empty & (&lane_idle) & sum_empty & brick_idle;

  always_comb begin
    case (copy_address)
      REG_ID[5:2]:       read_value = ID_VALUE | 32'(CONTEXTS);
      REG_CONTROL[5:2]:  read_value = {31'b0, halt};
      REG_STATUS[5:2]:   read_value = {26'b0, mode, status_waiting, status_discard, status_unload, status_load, engine_idle};
      REG_STEPS[5:2]:    read_value = steps;
      REG_STALLS[5:2]:   read_value = stalls;
      REG_SEGMENTS[5:2]: read_value = segments;
      REG_ERRORS[5:2]:   read_value = {28'b0, saturated, errors};
      default:           read_value = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // CHECKS
  // The checks start after the first reset, because the state before it is
  // arbitrary.
  logic checked;
  logic cfg_checked;

  initial begin
    checked = 1'b0;
    cfg_checked = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_checked <= 1'b1;
    end
  end

  request_falls_on_acknowledge : assert property (@(posedge cfg_clk) disable iff (!cfg_checked)
    $fell(transfer_request) |-> $past(acknowledge_sync & !cfg_rst | cfg_rst & !cfg_req));
  acknowledge_answers_request : assert property (@(posedge cfg_clk) disable iff (!cfg_checked | cfg_rst)
    $rose(cfg_ack) |-> $past(cfg_req));
  one_command_at_a_time : assert property (@(posedge clk) disable iff (!checked | rst)
    $onehot0({command_load, command_unload, command_abort}));
  errors_read_takes_saturated : assert property (@(posedge clk) disable iff (!checked)
    $past(access & (copy_address == REG_ERRORS[5:2])) |-> read_data[3] == $past(saturated));
  clear_in_access_cycle : assert property (@(posedge clk) disable iff (!checked | rst)
    saturated_clear == (access & copy_write & (copy_address == REG_ERRORS[5:2]) & copy_wdata[3]));

endmodule
