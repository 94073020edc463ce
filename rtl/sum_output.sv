// Sum FIFO taking both lanes in one cycle, with a registered stream output.
module sum_output
  import projector_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // LANES
  input  logic [1:0]       lane_sum_valid,
  input  logic [1:0][63:0] lane_sum,
  output logic             sum_ready,

  // SEGMENT SUMS
  output logic [63:0]      sum_tdata,
  output logic             sum_tvalid,
  input  logic             sum_tready,

  // STATUS
  output logic             sum_empty
);

  localparam int DEPTH = SUM_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic [COUNT_BITS-1:0]   write_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [63:0]             entry [DEPTH];
  logic                    pop;
  logic                    out_valid;
  logic                    out_free;

  // WRITE SIDE
  // Lane 0 takes the write pointer, lane 1 the entry after it when both
  // lanes complete in the same cycle.
  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign second_pointer = lane_sum_valid[0] ? next_pointer(write_pointer) : write_pointer;
  assign write_count = COUNT_BITS'(lane_sum_valid[0]) + COUNT_BITS'(lane_sum_valid[1]);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        first_write;
    logic        second_write;
    logic        entry_clk;
    logic [63:0] stored;

    assign first_write = lane_sum_valid[0] & (write_pointer == POINTER_BITS'(slot));
    assign second_write = lane_sum_valid[1] & (second_pointer == POINTER_BITS'(slot));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (first_write | second_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= first_write ? lane_sum[0] : lane_sum[1];
    end

    assign entry[slot] = stored;
  end

  // OCCUPANCY
  // sum_ready is registered from the count after this cycle's writes. A
  // cycle with sum_ready high starts with at least four free entries and
  // can take two sums, and the first stall cycle still takes the two sums
  // that the lanes registered before the stall. Four entries of headroom
  // cover both.
  assign out_free = !out_valid | sum_tready;
  assign pop = out_free & (count != '0);
  assign count_next = count + write_count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      sum_ready <= 1'b1;
    end else begin
      count <= count_next;
      if (lane_sum_valid[1]) begin
        write_pointer <= next_pointer(second_pointer);
      end else if (lane_sum_valid[0]) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      sum_ready <= (COUNT_BITS'(DEPTH) - count_next) >= COUNT_BITS'(SUM_FIFO_HEADROOM);
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    sum_tdata <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop | (out_valid & !sum_tready);
    end
  end

  assign sum_tvalid = out_valid & !rst;
  assign sum_empty = (count == '0) & !out_valid;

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

  never_overflows : assert property (@(posedge clk) disable iff (!checked | rst)
    ({1'b0, count} + {1'b0, write_count}) <= (COUNT_BITS + 1)'(DEPTH));
  offered_sum_holds : assert property (@(posedge clk) disable iff (!checked | rst)
    sum_tvalid & !sum_tready |=> sum_tvalid & $stable(sum_tdata));

endmodule
