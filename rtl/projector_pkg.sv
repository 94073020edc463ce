// Shared sizes, descriptor fields and register map of the projector engine.
package projector_pkg;

  // SIZES
  parameter int CONTEXTS = 2;        // ray contexts per lane
  parameter int CONTEXT_BITS = $clog2(CONTEXTS);
  parameter int LANE_QUEUE_DEPTH = 10; // descriptors waiting per lane
  parameter int SUM_FIFO_DEPTH = 8;
  parameter int SUM_FIFO_HEADROOM = 4; // free entries below which the engine stalls
  parameter int BRICK_BEATS = 512;
  parameter int BRICK_READ_LATENCY = 3; // brick_read to brick_read_data in a lane, in cycles

  // DESCRIPTOR FIELDS
  parameter int DESC_U0_LSB = 0;
  parameter int DESC_V0_LSB = 24;
  parameter int DESC_DU_LSB = 48;
  parameter int DESC_DV_LSB = 66;
  parameter int DESC_W0_LSB = 84;
  parameter int DESC_COUNT_LSB = 88;
  parameter int DESC_LANE_BIT = 93;
  parameter int DESC_MODE_BIT = 94;
  parameter int DESC_VALUE_LSB = 96;

  typedef struct packed {
    logic [31:0] value;   // segment value, or tag in bits 7:0
    logic        mode;    // 1 for backprojection
    logic [4:0]  count;
    logic [3:0]  w0;
    logic [17:0] dv;
    logic [17:0] du;
    logic [23:0] v0;
    logic [23:0] u0;
  } descriptor_t;

  // REGISTER MAP
  parameter logic [5:0] REG_ID = 6'h00;
  parameter logic [5:0] REG_CONTROL = 6'h04;
  parameter logic [5:0] REG_COMMAND = 6'h08;
  parameter logic [5:0] REG_STATUS = 6'h0C;
  parameter logic [5:0] REG_STEPS = 6'h10;
  parameter logic [5:0] REG_STALLS = 6'h14;
  parameter logic [5:0] REG_SEGMENTS = 6'h18;
  parameter logic [5:0] REG_ERRORS = 6'h1C;

  parameter logic [31:0] ID_VALUE = 32'h5052_0100;

  // COMMAND CODES
  parameter logic [31:0] COMMAND_LOAD = 32'd1;
  parameter logic [31:0] COMMAND_UNLOAD = 32'd2;
  parameter logic [31:0] COMMAND_ABORT = 32'd3;
  parameter logic [31:0] COMMAND_CLEAR_COUNTERS = 32'd4;

endpackage
