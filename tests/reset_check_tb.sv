`timescale 1ns/1ps
// Four-state check that no control output of the engine is unknown after each reset.
module reset_check_tb;

  localparam real CLK_PERIOD_NS = 0.833;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int RESET_CFG_CYCLES = 10;
  localparam int SETTLE_CYCLES = 20;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = !clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = !cfg_clk;

  // DUT
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ray_tready;
  logic [63:0]  sum_tdata;
  logic         sum_tvalid;
  logic         brick_in_tready;
  logic [127:0] brick_out_tdata;
  logic         brick_out_tvalid;
  logic         brick_out_tlast;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  projector dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .ray_tdata       ('0),
    .ray_tvalid      (1'b0),
    .ray_tready      (ray_tready),
    .sum_tdata       (sum_tdata),
    .sum_tvalid      (sum_tvalid),
    .sum_tready      (1'b1),
    .brick_in_tdata  ('0),
    .brick_in_tvalid (1'b0),
    .brick_in_tready (brick_in_tready),
    .brick_in_tlast  (1'b0),
    .brick_out_tdata (brick_out_tdata),
    .brick_out_tvalid(brick_out_tvalid),
    .brick_out_tready(1'b1),
    .brick_out_tlast (brick_out_tlast),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        ('0),
    .cfg_wdata       ('0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  logic [5:0] controls;
  assign controls = {ray_tready, sum_tvalid, brick_in_tready, brick_out_tvalid, brick_out_tlast, cfg_ack};

  function automatic string control_name(int bit_index);
    case (bit_index)
      5: return "ray_tready";
      4: return "sum_tvalid";
      3: return "brick_in_tready";
      2: return "brick_out_tvalid";
      1: return "brick_out_tlast";
      default: return "cfg_ack";
    endcase
  endfunction

  // CHECKER
  // Outputs are sampled on the falling clock edge, half a cycle after they change.
  bit checking = 1'b0;
  string phase = "";
  int unknown_count = 0;
  int checked_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          unknown_count++;
          if (unknown_count <= REPORT_LIMIT) begin
            $display("%t: %s is %b %s", $realtime, control_name(bit_index), controls[bit_index], phase);
          end
        end
      end
    end
  end

  // SEQUENCE
  task automatic settle_and_check(string name);
    phase = name;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    settle_and_check("after both resets");

    phase = "during rst_n alone";
    rst_n = 1'b0;
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    rst_n = 1'b1;
    settle_and_check("after rst_n alone");

    phase = "during cfg_rst_n alone";
    cfg_rst_n = 1'b0;
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    settle_and_check("after cfg_rst_n alone");

    $display("checked %0d clk cycles, %0d unknown control output samples", checked_cycles, unknown_count);
    if (unknown_count != 0) begin
      $display("RESET CHECK FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
