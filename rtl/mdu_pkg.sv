package mdu_pkg;

  // sizes
  localparam int LOAD_PORTS = 4;
  localparam int STORE_PORTS = 2;
  localparam int STREAMS = LOAD_PORTS + STORE_PORTS;
  localparam int DIMS = 4;
  localparam int LINE_BITS = 27;
  localparam int MASK_BITS = 32;
  localparam int SEQ_BITS = 16;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int HOLD_PER_PORT = 4;
  localparam int HOLD_ENTRIES = HOLD_PER_PORT * LOAD_PORTS;
  localparam int SHARE_BITS = $clog2(HOLD_PER_PORT + 1);
  localparam int FWD_CREDITS = 8;
  localparam int LOAD_WINDOW = 8;
  localparam int VERSION = 3;

  // one stream's descriptor, as kept for the running kernel
  typedef struct packed {
    logic [1:0] width;
    logic [1:0] dims;
    logic [DIMS-1:0][31:0] offset;
    logic [DIMS-1:0][31:0] size;
    logic [DIMS-1:0][31:0] stride;
  } stream_cfg_t;

endpackage
