`timescale 1ns/1ps
// Scan shift through every chain of the stitched netlist.
module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  // CLOCKS
  // Both clocks run at the shift period, so every chain is clocked whatever its domain.
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2) shift_clk = !shift_clk;

  // DUT
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ray_tready;
  logic [63:0]  sum_tdata;
  logic         sum_tvalid;
  logic         brick_in_tready;
  logic [127:0] brick_out_tdata;
  logic         brick_out_tvalid;
  logic         brick_out_tlast;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  projector dut (
    .clk             (shift_clk),
    .rst_n           (1'b1),
    .cfg_clk         (shift_clk),
    .cfg_rst_n       (1'b1),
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
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN TABLE
  // One line a chain: index, number of flops, and 1 where the chain inverts from scan_in to scan_out.
  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  listed [CHAINS];
  int  longest = 0;

  task automatic read_table();
    string path;
    int file;
    int chain;
    int flops;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", path, chain, flops, inverted);
      end
      length[chain] = flops;
      invert[chain] = inverted[0];
      listed[chain] = 1'b1;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $fatal(1, "chain %0d is missing from %s", index, path);
      end
    end
  endtask

  // PATTERN
  // A 16-bit LFSR sequence for each chain, so that a chain longer or shorter by any count fails.
  bit pattern [CHAINS][$];

  task automatic make_patterns(int cycles);
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ 16'(chain * 16'h1F3D);
      if (state == '0) begin
        state = 16'h0001;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(state[0]);
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // SHIFT
  int errors = 0;
  int compared = 0;

  initial begin
    int cycles;
    int edges;
    logic expected;

    $timeformat(-9, 1, " ns", 0);
    read_table();
    cycles = longest + EXTRA_CYCLES;
    make_patterns(cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge shift_clk);
      @(negedge shift_clk);
      edges = cycle + 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern[chain][edges - length[chain]] ^ invert[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("%t: scan_out[%0d] is %b after %0d shifts, %b expected", $realtime, chain,
                       scan_out[chain], edges, expected);
            end
          end
        end
      end
    end

    $display("shifted %0d cycles, %0d bits compared, %0d wrong", cycles, compared, errors);
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("scan chains do not shift as stitched");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
