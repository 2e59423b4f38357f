// Memory port: four load request queues and the store drain port. A drain read leaves its
// data on the drain copy's outputs, which hold until the next read, so the read stage can
// wait there while the port register and one skid entry hold older drains. A drain read is
// issued only when the stage has somewhere to go, which keeps one drain a cycle with
// mem_store_ready high and needs no view of the ready pin.
module mdu_memport
  import mdu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           reset_pin_n,
  input  logic                                           scan_en,

  input  logic [LOAD_PORTS-1:0]                          load_push,
  input  logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           load_line,
  input  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           load_mask,
  input  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            load_seq,
  output logic [LOAD_PORTS-1:0]                          load_room,
  output logic [LOAD_PORTS-1:0][SHARE_BITS-1:0]          load_queued,

  output logic [LOAD_PORTS-1:0]                          mem_load_valid,
  input  logic [LOAD_PORTS-1:0]                          mem_load_ready,
  output logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           mem_load_line,
  output logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           mem_load_mask,
  output logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            mem_load_seq,
  output logic [LOAD_PORTS-1:0]                          load_sent,
  output logic [LOAD_PORTS-1:0][$clog2(LOAD_WINDOW)-1:0] load_sent_position,

  input  logic                                           drain_issue,
  input  logic [LINE_BITS-1:0]                           drain_line,
  input  logic [MASK_BITS-1:0]                           drain_mask,
  input  logic [SLOT_BITS-1:0]                           drain_slot,
  input  logic [MASK_BITS*8-1:0]                         drain_data,
  output logic                                           drain_room,

  output logic                                           mem_store_valid,
  input  logic                                           mem_store_ready,
  output logic [LINE_BITS-1:0]                           mem_store_line,
  output logic [MASK_BITS-1:0]                           mem_store_mask,
  output logic [MASK_BITS*8-1:0]                         mem_store_data,
  output logic                                           drain_done,
  output logic [SLOT_BITS-1:0]                           drain_done_slot,

  output logic                                           empty
);

  logic [LOAD_PORTS-1:0]  load_empty;
  logic                   read_valid;
  logic [LINE_BITS-1:0]   read_line;
  logic [MASK_BITS-1:0]   read_mask;
  logic [SLOT_BITS-1:0]   read_slot;
  logic                   read_gclk;
  logic                   skid_valid;
  logic [LINE_BITS-1:0]   skid_line;
  logic [MASK_BITS-1:0]   skid_mask;
  logic [MASK_BITS*8-1:0] skid_data;
  logic [SLOT_BITS-1:0]   skid_slot;
  logic                   skid_gclk;
  logic [SLOT_BITS-1:0]   store_slot;
  logic                   move;
  logic                   take;
  logic                   refill;

  // load queues
  for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_load
    mdu_load_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .reset_pin_n   (reset_pin_n),
      .scan_en       (scan_en),
      .push          (load_push[port]),
      .push_line     (load_line[port]),
      .push_mask     (load_mask[port]),
      .push_seq      (load_seq[port]),
      .room          (load_room[port]),
      .queued        (load_queued[port]),
      .mem_valid     (mem_load_valid[port]),
      .mem_ready     (mem_load_ready[port]),
      .mem_line      (mem_load_line[port]),
      .mem_mask      (mem_load_mask[port]),
      .mem_seq       (mem_load_seq[port]),
      .sent          (load_sent[port]),
      .sent_position (load_sent_position[port]),
      .empty         (load_empty[port])
    );
  end

  // drain read stage
  // The read stage moves on whenever the port register or the skid entry is free, and it is
  // refilled in the same cycle.
  assign move = read_valid && !(mem_store_valid && skid_valid);
  assign drain_room = !read_valid || move;

  mdu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (drain_issue),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (drain_room) begin
      read_valid <= drain_issue;
    end
  end

  always_ff @(posedge read_gclk) begin
    read_line <= drain_line;
    read_mask <= drain_mask;
    read_slot <= drain_slot;
  end

  // skid entry
  // It is loaded whenever the read stage moves behind a full port register. If the port
  // register empties in that cycle, the port register takes the drain instead and the skid
  // copy is left invalid.
  assign take = mem_store_valid && mem_store_ready;
  assign refill = !mem_store_valid || take;

  mdu_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (move && mem_store_valid && !skid_valid),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_line <= read_line;
    skid_mask <= read_mask;
    skid_data <= drain_data;
    skid_slot <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !take;
    end else begin
      skid_valid <= move && mem_store_valid && !take;
    end
  end

  // store port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_store_valid <= 1'b0;
    end else if (refill) begin
      mem_store_valid <= skid_valid || move;
    end
  end

  always_ff @(posedge clk) begin
    if (refill && skid_valid) begin
      mem_store_line <= skid_line;
      mem_store_mask <= skid_mask;
      mem_store_data <= skid_data;
      store_slot <= skid_slot;
    end else if (refill && move) begin
      mem_store_line <= read_line;
      mem_store_mask <= read_mask;
      mem_store_data <= drain_data;
      store_slot <= read_slot;
    end
  end

  // accepted drains free their entry one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= take;
    end
  end

  always_ff @(posedge clk) begin
    drain_done_slot <= store_slot;
  end

  assign empty = (&load_empty) && !read_valid && !skid_valid && !mem_store_valid;

endmodule
