// Fabric side of the register block: the AHB-Lite slave with CTRL,
// WATERMARK and the STATUS error clears, the sending end of the register
// handshake and the receiving end of the counter and status snapshots. Reads are decoded in the address phase
// and returned from the read data flop, so there are no wait states except for
// an access that arrives while this side is still in reset.
module mdu_regs_fabric #(
  parameter int TABLE_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic             ahb_hready,
  input  logic [31:0]      ahb_hwdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  output logic             cfg_req,
  input  logic             cfg_ack,
  output logic [12:0]      cfg_data,

  input  logic             snap_req,
  output logic             snap_ack,
  input  logic [7:0][31:0] snap_counts,
  input  logic [4:0]       snap_status
);

  import mdu_pkg::*;

  localparam logic [31:0] CONFIG_WORD = {8'(VERSION), 8'(FWD_CREDITS), 8'(HOLD_ENTRIES), 8'(TABLE_DEPTH)};

  logic             bus_access;
  logic             phase_valid;
  logic             phase_write;
  logic [9:0]       phase_word;
  logic             next_valid;
  logic             next_write;
  logic [9:0]       read_word;
  logic             write_done;
  logic             write_ctrl;
  logic             write_watermark;
  logic             write_status;
  logic [2:0]       clear_pending;
  logic [3:0]       ctrl;
  logic [5:0]       watermark;
  logic [3:0]       ctrl_view;
  logic [5:0]       watermark_view;
  logic [31:0]      status_word;
  logic [31:0]      read_value;
  logic             pending;
  logic             cfg_send;
  logic             core_unloaded;
  logic             snap_take;
  logic             snap_valid;
  logic [4:0]       status;
  logic [7:0][31:0] counts;
  logic             snap_gclk;
  logic             unused_bits;

  assign ahb_hresp = 1'b0;
  assign unused_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:6]};

  // address phase
  // These flops have no reset, so an address phase that comes while the
  // synchronised reset is still low is captured. ahb_hready is the bus's own
  // ready, which is low during our wait state and keeps the phase held.
  assign bus_access = ahb_hsel & ahb_htrans[1];
  assign next_valid = ahb_hready ? bus_access : phase_valid;
  assign next_write = ahb_hready ? ahb_hwrite : phase_write;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid <= bus_access;
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr[11:2];
    end
  end

  // wait state only for an access held by reset
  always_ff @(posedge clk) begin
    ahb_hreadyout <= rst_n | !next_valid;
  end

  // write data phase
  assign write_done = phase_valid & phase_write & ahb_hreadyout & rst_n;
  assign write_ctrl = write_done & (phase_word == 10'd0);
  assign write_watermark = write_done & (phase_word == 10'd1);
  assign write_status = write_done & (phase_word == 10'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 4'hF;
      watermark <= 6'(TABLE_DEPTH);
    end else begin
      if (write_ctrl) begin
        ctrl <= ahb_hwdata[3:0];
      end
      if (write_watermark) begin
        watermark <= ahb_hwdata[5:0];
      end
    end
  end

  // read decode
  // A read right behind a write to the same register takes the write data,
  // which lands in the register at the same edge.
  assign read_word = ahb_hready ? ahb_haddr[11:2] : phase_word;
  assign ctrl_view = write_ctrl ? ahb_hwdata[3:0] : ctrl;
  assign watermark_view = write_watermark ? ahb_hwdata[5:0] : watermark;
  assign status_word = {26'd0, status[4], !core_rst_n, status[3:0]};

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      10'd0: read_value = {28'd0, ctrl_view};
      10'd1: read_value = {26'd0, watermark_view};
      10'd2: read_value = status_word;
      10'd3: read_value = CONFIG_WORD;
      10'd4: read_value = counts[0];
      10'd5: read_value = counts[1];
      10'd6: read_value = counts[2];
      10'd7: read_value = counts[3];
      10'd8: read_value = counts[4];
      10'd9: read_value = counts[5];
      10'd10: read_value = counts[6];
      10'd11: read_value = counts[7];
      default: read_value = 32'd0;
    endcase
    // The snapshot flops have no reset, so the counters read as zero until
    // the first snapshot after a fabric reset.
    if (read_word >= 10'd4 && !snap_valid) begin
      read_value = 32'd0;
    end
  end

  // Reset only clears the data, the held read reloads at the edge that ends
  // the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (next_valid && !next_write) begin
      ahb_hrdata <= read_value;
    end
  end

  // register handshake to the core
  // Everything is marked pending through either reset, so the core gets the
  // full set once both sides are running. A snapshot that shows the core
  // without its registers marks them pending as well, because a core reset
  // shorter than two fabric cycles can be missed by our synchroniser.
  assign cfg_send = pending & !cfg_req & !cfg_ack & rst_n & core_rst_n;
  assign core_unloaded = snap_take & !snap_status[4];

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      cfg_req <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (cfg_send) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req <= 1'b0;
      end
      pending <= write_ctrl | write_watermark | write_status | core_unloaded | (pending & !cfg_send);
    end
  end

  // Error clears written to STATUS
  // Clears written before the next handshake starts are merged into it. A
  // clear written while a handshake is under way waits for the next one.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      clear_pending <= 3'd0;
    end else begin
      clear_pending <= (cfg_send ? 3'd0 : clear_pending) | (write_status ? ahb_hwdata[2:0] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_send) begin
      cfg_data <= {clear_pending, watermark, ctrl};
    end
  end

  // snapshot handshake from the core
  assign snap_take = snap_req & !snap_ack & rst_n & core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req;
    end
  end

  // The loaded bit is cleared while the core is in reset, because the core
  // copy is gone. The rest of the snapshot stays readable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      status <= 5'd0;
    end else if (snap_take) begin
      snap_valid <= 1'b1;
      status <= snap_status;
    end else if (!core_rst_n) begin
      status[4] <= 1'b0;
    end
  end

  mdu_clock_gate u_snap_gate (
    .clk     (clk),
    .en      (snap_take),
    .test_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    counts <= snap_counts;
  end

endmodule
