// Load request queue of one memory port: the port register and a three-entry skid buffer
// behind it. Room is taken from registered state only, and mem_load_ready reaches no further
// than the port register, the buffer pointers and the accept flag.
module mdu_load_queue
  import mdu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reset_pin_n,
  input  logic                           scan_en,

  input  logic                           push,
  input  logic [LINE_BITS-1:0]           push_line,
  input  logic [MASK_BITS-1:0]           push_mask,
  input  logic [SEQ_BITS-1:0]            push_seq,
  output logic                           room,
  output logic [SHARE_BITS-1:0]          queued,

  output logic                           mem_valid,
  input  logic                           mem_ready,
  output logic [LINE_BITS-1:0]           mem_line,
  output logic [MASK_BITS-1:0]           mem_mask,
  output logic [SEQ_BITS-1:0]            mem_seq,

  output logic                           sent,
  output logic [$clog2(LOAD_WINDOW)-1:0] sent_position,
  output logic                           empty
);

  localparam int SKID = 3;
  localparam int WIDTH = LINE_BITS + MASK_BITS + SEQ_BITS;

  logic [SKID-1:0][WIDTH-1:0] buffer;
  logic [1:0]                 read_pointer;
  logic [1:0]                 write_pointer;
  logic [1:0]                 stored;
  logic [WIDTH-1:0]           incoming;
  logic [WIDTH-1:0]           oldest;
  logic                       take;
  logic                       refill;
  logic                       direct;
  logic                       pop;
  logic                       keep;

  function automatic logic [1:0] step(input logic [1:0] pointer);
    if (pointer == 2'(SKID - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign incoming = {push_line, push_mask, push_seq};
  assign oldest = buffer[read_pointer];
  assign queued = SHARE_BITS'(mem_valid) + SHARE_BITS'(stored);
  assign room = (32'(mem_valid) + 32'(stored)) < (SKID + 1);

  // port handshake
  assign take = mem_valid && mem_ready;
  assign refill = !mem_valid || take;
  assign pop = refill && (stored != '0);
  assign direct = refill && (stored == '0) && push;
  assign keep = push && !direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (refill) begin
        mem_valid <= pop || push;
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      if (keep) begin
        write_pointer <= step(write_pointer);
      end
      stored <= stored + 2'(keep) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {mem_line, mem_mask, mem_seq} <= oldest;
    end else if (direct) begin
      {mem_line, mem_mask, mem_seq} <= incoming;
    end
  end

  // skid entries
  for (genvar entry = 0; entry < SKID; entry++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] stored_entry;

    mdu_clock_gate u_gate (
      .clk     (clk),
      .en      (push && (write_pointer == 2'(entry))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored_entry <= incoming;
    end

    assign buffer[entry] = stored_entry;
  end

  // accepted requests and their window position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= take;
    end
  end

  always_ff @(posedge clk) begin
    sent_position <= mem_seq[$clog2(LOAD_WINDOW)-1:0];
  end

  assign empty = !mem_valid && (stored == '0);

  always @(posedge clk) begin
    if (rst_n && reset_pin_n) begin
      assert (!push || room);
    end
  end

endmodule
