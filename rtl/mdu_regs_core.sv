// Core side of the register block: the core copy of CTRL and WATERMARK, the
// error clears, the event counters, and the sending end of the snapshot
// handshake. Register values arrive on a four-phase handshake whose data the fabric side holds
// steady, and counters and status leave as snapshots the same way.
module mdu_regs_core #(
  parameter int TABLE_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fabric_rst_n,
  input  logic             scan_en,

  input  logic             cfg_req,
  output logic             cfg_ack,
  input  logic [12:0]      cfg_data,

  output logic             snap_req,
  input  logic             snap_ack,
  output logic [7:0][31:0] snap_counts,
  output logic [4:0]       snap_status,

  output logic             cfg_enable,
  output logic             cfg_forward,
  output logic             cfg_bypass,
  output logic             cfg_count,
  output logic [5:0]       cfg_watermark,
  output logic             cfg_loaded,

  input  logic             desc_error,
  input  logic             store_error,
  input  logic             credit_error,
  output logic [2:0]       error_clear,
  input  logic             kernel_active,

  input  logic             ev_desc_error,
  input  logic             ev_kernel,
  input  logic [2:0]       ev_load_bypass,
  input  logic [2:0]       ev_load_memory,
  input  logic             ev_load_forward,
  input  logic [2:0]       ev_load_park,
  input  logic             ev_store_insert,
  input  logic             ev_store_drain
);

  localparam logic [5:0] DEPTH = 6'(TABLE_DEPTH);

  logic             cfg_take;
  logic [5:0]       watermark_raw;
  logic [5:0]       watermark_clamped;
  logic [7:0][2:0]  events;
  logic [7:0][31:0] counts;
  logic             snap_load;
  logic             snap_gclk;

  // register values from the fabric side
  assign cfg_take = cfg_req & !cfg_ack & rst_n & fabric_rst_n;
  assign watermark_raw = cfg_data[9:4];

  always_comb begin
    if (watermark_raw == 6'd0) begin
      watermark_clamped = 6'd1;
    end else if (watermark_raw > DEPTH) begin
      watermark_clamped = DEPTH;
    end else begin
      watermark_clamped = watermark_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_forward <= 1'b1;
      cfg_bypass <= 1'b1;
      cfg_count <= 1'b1;
      cfg_watermark <= DEPTH;
      cfg_loaded <= 1'b0;
    end else if (cfg_take) begin
      cfg_enable <= cfg_data[0];
      cfg_forward <= cfg_data[1];
      cfg_bypass <= cfg_data[2];
      cfg_count <= cfg_data[3];
      cfg_watermark <= watermark_clamped;
      cfg_loaded <= 1'b1;
    end
  end

  // Error bits to clear, one cycle after the handshake data is taken. An
  // error event in the cycle that the clear is applied sets its bit again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_clear <= 3'd0;
    end else begin
      error_clear <= cfg_take ? cfg_data[12:10] : 3'd0;
    end
  end

  // event inputs, in counter order
  always_ff @(posedge clk) begin
    events[0] <= {2'd0, ev_desc_error};
    events[1] <= {2'd0, ev_kernel};
    events[2] <= ev_load_bypass;
    events[3] <= ev_load_memory;
    events[4] <= {2'd0, ev_load_forward};
    events[5] <= ev_load_park;
    events[6] <= {2'd0, ev_store_insert};
    events[7] <= {2'd0, ev_store_drain};
  end

  // event counters
  for (genvar i = 0; i < 8; i++) begin : g_counter
    mdu_event_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .count_en  (cfg_count),
      .increment (events[i]),
      .value     (counts[i])
    );
  end

  // snapshot handshake
  // A new snapshot is taken only once the previous handshake is back to idle,
  // so the data stays steady while the fabric side may sample it.
  assign snap_load = !snap_req & !snap_ack & rst_n & fabric_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_load) begin
      snap_req <= 1'b1;
    end else if (snap_ack) begin
      snap_req <= 1'b0;
    end
  end

  mdu_clock_gate u_snap_gate (
    .clk     (clk),
    .en      (snap_load),
    .test_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    snap_counts <= counts;
    snap_status <= {cfg_loaded, kernel_active, credit_error, store_error, desc_error};
  end

endmodule
