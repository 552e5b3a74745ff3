// Badenite-PFC sizes and codes
package pfc_pkg;

  // sizing
  localparam int TRACKERS = 8;
  localparam int TRACKER_BITS = 5;
  localparam int PORTS = 8;
  localparam int FRAMES = 128;
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int BANKS = 8;
  localparam int WSEQ_BITS = 12;

  // request opcodes
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_RESERVED = 2'b10;
  localparam logic [1:0] OP_CONFIG = 2'b11;

  // config registers
  localparam logic [1:0] CFG_BASE = 2'd0;
  localparam logic [1:0] CFG_LIMIT = 2'd1;
  localparam logic [1:0] CFG_DEPTH = 2'd2;

  // T3 decisions
  localparam logic [1:0] DEC_HIT = 2'd0;
  localparam logic [1:0] DEC_DONE = 2'd1;
  localparam logic [1:0] DEC_WAIT = 2'd2;
  localparam logic [1:0] DEC_RETRY = 2'd3;

  // AXI
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [1:0] AXI_BURST_WRAP = 2'b10;

  // frame store
  localparam int BANK_WAIT_LIMIT = 4;

  // fill queues
  localparam int DQ_DEPTH = 4;
  localparam int WQ_DEPTH = 8;
  localparam int FD_DEPTH = 8;
  localparam int DQ_ENTRY_BITS = 53;
  localparam int WQ_ENTRY_BITS = 109;
  localparam int PQ_ENTRY_BITS = 46;
  localparam int FD_ENTRY_BITS = 146;

endpackage
