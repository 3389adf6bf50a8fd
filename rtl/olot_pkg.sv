package olot_pkg;

  // staging and merge buffers
  localparam int SEG_FIFO_WORDS = 4;
  localparam int MERGE_WORDS = 8;

  // flows and segments
  localparam int FLOWS = 1024;
  localparam int SLICE_FLOWS = 256;
  localparam int SLICE_SEGMENTS = 256;
  localparam int SEGMENT_BYTES = 32;
  localparam int MAX_PACKET_BYTES = 2048;
  localparam int MAX_PACKET_SEGMENTS = 64;
  localparam int CARRIERS = 4;
  localparam int CLASSES = 8;
  localparam int CLASS_QUEUES = 32;

  // reset values of registers
  localparam int CREDIT_LIMIT_RESET = 256;
  localparam int TURN_BUDGET_RESET = 128;
  localparam int TURN_BUDGET_MIN = 64;
  localparam int CLASS_QUANTUM_RESET = 2048;
  localparam int SHAPER_BURST_RESET = 4096;
  localparam int FLOW_QUANTUM_RESET = 128;
  localparam int FLOW_LIMIT_RESET = 256;
  localparam int SHAPER_TICK_CYCLES = 64;

  // slot arbitration
  localparam int ENQUEUE_LEAD_MAX = 64;

  localparam logic [31:0] BLOCK_ID = 32'h4F4C_0001;

endpackage
