// Store data buffer. Each store beat is written with its entry's byte mask into both copies
// of 64 slots, four macros a copy, each macro holding eight bytes of every slot. The forward
// copy serves the forward port, and the drain copy feeds the mem_store port.
module mdu_sdb
  import mdu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 reset_pin_n,
  input  logic                                 scan_en,
  input  logic                                 mbist_mode,

  input  logic                                 store_valid,
  input  logic                                 store_stream,
  input  logic [MASK_BITS*8-1:0]               store_data,
  output logic                                 store_ready,

  output logic                                 beat_valid,
  input  logic [SLOT_BITS-1:0]                 beat_slot,
  input  logic [MASK_BITS-1:0]                 beat_mask,
  input  logic                                 beat_stream,
  input  logic [5:0]                           unclaimed,
  output logic                                 store_error,
  input  logic                                 store_clear,

  input  logic [LOAD_PORTS-1:0]                forward_offer,
  input  logic [LOAD_PORTS-1:0]                forward_push,
  input  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]  forward_seq,
  input  logic [LOAD_PORTS-1:0][MASK_BITS-1:0] forward_mask,
  input  logic [LOAD_PORTS-1:0][SLOT_BITS-1:0] forward_slot,
  output logic [LOAD_PORTS-1:0]                forward_room,
  output logic                                 forward_idle,

  input  logic [LOAD_PORTS-1:0]                fwd_credit,
  output logic                                 credit_error,
  input  logic                                 credit_clear,
  output logic                                 fwd_valid,
  output logic [1:0]                           fwd_stream,
  output logic [SEQ_BITS-1:0]                  fwd_seq,
  output logic [MASK_BITS-1:0]                 fwd_mask,
  output logic [MASK_BITS*8-1:0]               fwd_data,

  input  logic                                 drain_issue,
  input  logic [SLOT_BITS-1:0]                 drain_slot,
  output logic [MASK_BITS*8-1:0]               drain_data,

  input  logic                                 bist_wr_en,
  input  logic [5:0]                           bist_wr_addr,
  input  logic [63:0]                          bist_wr_data,
  input  logic [63:0]                          bist_wr_mask,
  input  logic                                 bist_rd_en,
  input  logic [5:0]                           bist_rd_addr,
  output logic [7:0][63:0]                     bist_rd_data
);

  localparam int COLUMNS = 4;

  logic                     store_valid_q;
  logic                     store_stream_q;
  logic [MASK_BITS*8-1:0]   store_data_q;
  logic                     ready_q;
  logic                     data_gclk;
  logic [COLUMNS-1:0][63:0] write_mask;
  logic                     read_enable;
  logic [SLOT_BITS-1:0]     read_slot;
  logic [MASK_BITS*8-1:0]   read_data;

  // store port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      store_valid_q <= store_valid;
      ready_q <= store_ready;
    end
  end

  always_ff @(posedge clk) begin
    store_stream_q <= store_stream;
  end

  mdu_clock_gate u_data_gate (
    .clk     (clk),
    .en      (store_ready),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    store_data_q <= store_data;
  end

  assign beat_valid = store_valid_q && ready_q;

  // store_ready
  // A beat taken in this cycle reaches the table one cycle later, so ready stays high only
  // while an entry is left for the next beat after the one that may be in flight now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ready <= 1'b0;
    end else begin
      store_ready <= unclaimed > 6'(store_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_error <= 1'b0;
    end else if (beat_valid && (store_stream_q != beat_stream)) begin
      store_error <= 1'b1;
    end else if (store_clear) begin
      store_error <= 1'b0;
    end
  end

  // byte mask to bit mask
  for (genvar column = 0; column < COLUMNS; column++) begin : g_mask
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      assign write_mask[column][byte_index*8 +: 8] = {8{beat_mask[column*8 + byte_index]}};
    end
  end

  // forward copy
  for (genvar column = 0; column < COLUMNS; column++) begin : g_fwd
    mdu_sram u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .mbist_mode   (mbist_mode),
      .wr_en        (beat_valid),
      .wr_addr      (beat_slot),
      .wr_data      (store_data_q[column*64 +: 64]),
      .wr_mask      (write_mask[column]),
      .rd_en        (read_enable),
      .rd_addr      (read_slot),
      .rd_data      (read_data[column*64 +: 64]),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_wr_mask (bist_wr_mask),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr)
    );

    assign bist_rd_data[column] = read_data[column*64 +: 64];
  end

  // drain copy
  for (genvar column = 0; column < COLUMNS; column++) begin : g_drain
    mdu_sram u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .mbist_mode   (mbist_mode),
      .wr_en        (beat_valid),
      .wr_addr      (beat_slot),
      .wr_data      (store_data_q[column*64 +: 64]),
      .wr_mask      (write_mask[column]),
      .rd_en        (drain_issue),
      .rd_addr      (drain_slot),
      .rd_data      (drain_data[column*64 +: 64]),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_wr_mask (bist_wr_mask),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr)
    );

    assign bist_rd_data[COLUMNS + column] = drain_data[column*64 +: 64];
  end

  // forward port
  mdu_forward u_forward (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_pin_n  (reset_pin_n),
    .scan_en      (scan_en),
    .offer        (forward_offer),
    .push         (forward_push),
    .push_seq     (forward_seq),
    .push_mask    (forward_mask),
    .push_slot    (forward_slot),
    .room         (forward_room),
    .fwd_credit   (fwd_credit),
    .credit_error (credit_error),
    .credit_clear (credit_clear),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_data    (read_data),
    .fwd_valid    (fwd_valid),
    .fwd_stream   (fwd_stream),
    .fwd_seq      (fwd_seq),
    .fwd_mask     (fwd_mask),
    .fwd_data     (fwd_data),
    .idle         (forward_idle)
  );

endmodule
