// This unit takes in the descriptors and runs the kernel controller. Each beat is
// registered at the pin, checked and written straight into the stream configuration
// registers, which sit behind clock gates because they only change between kernels. A
// malformed descriptor is consumed to its last beat and then dropped. A kernel runs from the
// last beat of its start descriptor until the range check has fired and everything is idle.
module mdu_desc
  import mdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic desc_valid,
  input  logic [127:0] desc_data,
  output logic desc_ready,
  input  logic intake_enable,
  output stream_cfg_t [STREAMS-1:0] cfg,
  output logic [STREAMS-1:0] cfg_valid,
  output logic kernel_start,
  input  logic range_go,
  input  logic [STREAMS-1:0] stream_done,
  input  logic core_empty,
  output logic kernel_active,
  output logic ev_desc_error,
  output logic ev_kernel,
  input  logic error_clear,
  output logic desc_error
);

  // pin registers
  logic ready_q;
  logic valid_q;
  logic offered_q;
  logic [127:0] beat_q;
  logic beat_gclk;

  mdu_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    beat_q <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q <= desc_valid;
      offered_q <= ready_q;
    end
  end

  logic beat;
  assign beat = valid_q & offered_q;

  // header fields
  logic is_header;
  logic header_store;
  logic [1:0] header_stream;
  logic [1:0] header_width;
  logic [1:0] header_dims;
  logic header_start;
  logic [STREAMS-1:0] header_select;
  logic header_bad;

  assign is_header = beat_q[127];
  assign header_store = beat_q[0];
  assign header_stream = beat_q[2:1];
  assign header_width = beat_q[4:3];
  assign header_dims = beat_q[6:5];
  assign header_start = beat_q[7];

  always_comb begin
    header_select = '0;
    if (!header_store) begin
      header_select[{1'b0, header_stream}] = 1'b1;
    end else if (!header_stream[1]) begin
      header_select[LOAD_PORTS + int'(header_stream[0])] = 1'b1;
    end
  end

  assign header_bad = (|beat_q[126:8]) | (header_store & header_stream[1]) | (|(header_select & cfg_valid));

  // parser state
  logic open_q;
  logic bad_q;
  logic start_q;
  logic [STREAMS-1:0] select_q;
  logic [1:0] width_q;
  logic [1:0] dim_q;
  logic [1:0] dims_q;

  // dimension beat checks
  logic [2:0] align_mask;
  logic dim_bad;
  logic last_dim;

  assign align_mask = {width_q == 2'd3, width_q >= 2'd2, width_q != 2'd0};
  assign dim_bad = (|beat_q[126:96]) | (|((beat_q[2:0] | beat_q[66:64]) & align_mask));
  assign last_dim = dim_q == dims_q;

  // beat outcome
  logic take_header;
  logic take_dim;
  logic finish;
  logic keep;
  logic error_now;
  logic start_now;

  assign take_header = beat & is_header;
  assign take_dim = beat & !is_header & open_q;
  assign finish = take_dim & last_dim;
  assign keep = finish & !bad_q & !dim_bad;
  assign start_now = finish & start_q;
  assign error_now = (beat & !is_header & !open_q) | (take_header & open_q) | (finish & (bad_q | dim_bad));

  logic open_next;
  logic start_next;
  logic [1:0] dim_next;
  logic [1:0] dims_next;

  always_comb begin
    open_next = open_q;
    start_next = start_q;
    dim_next = dim_q;
    dims_next = dims_q;
    if (take_header) begin
      open_next = 1'b1;
      start_next = header_start;
      dim_next = 2'd0;
      dims_next = header_dims;
    end else if (finish) begin
      open_next = 1'b0;
    end else if (take_dim) begin
      dim_next = dim_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      bad_q <= 1'b0;
      start_q <= 1'b0;
      select_q <= '0;
      width_q <= 2'd0;
      dim_q <= 2'd0;
      dims_q <= 2'd0;
    end else begin
      open_q <= open_next;
      start_q <= start_next;
      dim_q <= dim_next;
      dims_q <= dims_next;
      if (take_header) begin
        bad_q <= header_bad;
        select_q <= header_select;
        width_q <= header_width;
      end else if (take_dim) begin
        bad_q <= bad_q | dim_bad;
      end
    end
  end

  // kernel control
  logic idle_now;
  logic idle_q;
  logic go_seen_q;
  logic kernel_done;
  logic active_next;
  logic may_end_kernel;

  assign idle_now = (&stream_done) & core_empty;
  assign kernel_done = kernel_active & go_seen_q & idle_q & idle_now;
  assign active_next = start_now | (kernel_active & !kernel_done);

  // The beat in flight at the pin is only seen a cycle later, so we drop ready whenever it
  // could be the last beat of a start descriptor. A slow source then sees one idle cycle.
  assign may_end_kernel = open_next & (dim_next == dims_next) & start_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      kernel_active <= 1'b0;
      kernel_start <= 1'b0;
      go_seen_q <= 1'b0;
      idle_q <= 1'b0;
      cfg_valid <= '0;
      ev_desc_error <= 1'b0;
      ev_kernel <= 1'b0;
      desc_error <= 1'b0;
    end else begin
      ready_q <= intake_enable & !active_next & !(ready_q & may_end_kernel);
      kernel_active <= active_next;
      kernel_start <= start_now;
      idle_q <= idle_now;
      if (kernel_done) begin
        go_seen_q <= 1'b0;
      end else if (range_go) begin
        go_seen_q <= 1'b1;
      end
      if (kernel_done) begin
        cfg_valid <= '0;
      end else if (keep) begin
        cfg_valid <= cfg_valid | select_q;
      end
      ev_desc_error <= error_now;
      ev_kernel <= kernel_done;
      desc_error <= (desc_error & !error_clear) | error_now;
    end
  end

  assign desc_ready = ready_q;

  // The check waits for the first reset, because the flops start in any state. The flag
  // has no other load, so synthesis drops it along with the assertion.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end else if (reset_seen_q) begin
      assert (!(beat && kernel_active));
    end
  end

  // stream configuration registers
  logic [STREAMS*DIMS-1:0][31:0] offset_regs;
  logic [STREAMS*DIMS-1:0][31:0] size_regs;
  logic [STREAMS*DIMS-1:0][31:0] stride_regs;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic header_gclk;
    logic [1:0] width_reg;
    logic [1:0] dims_reg;

    mdu_clock_gate u_header_gate (
      .clk     (clk),
      .en      (take_header & !header_bad & header_select[s]),
      .test_en (scan_en),
      .gclk    (header_gclk)
    );

    always_ff @(posedge header_gclk) begin
      width_reg <= header_width;
      dims_reg <= header_dims;
    end

    assign cfg[s].width = width_reg;
    assign cfg[s].dims = dims_reg;
    assign cfg[s].offset = offset_regs[s*DIMS +: DIMS];
    assign cfg[s].size = size_regs[s*DIMS +: DIMS];
    assign cfg[s].stride = stride_regs[s*DIMS +: DIMS];
  end

  // One flat loop over stream and dimension, because Icarus cannot index an outer
  // array with the genvar of a nested loop. The fields are held inverted, because the
  // kit's flops only have an inverted output and 2,304 inverters would follow otherwise.
  for (genvar r = 0; r < STREAMS * DIMS; r++) begin : g_dim
    logic dim_gclk;
    logic [31:0] offset_inverted;
    logic [31:0] size_inverted;
    logic [31:0] stride_inverted;

    mdu_clock_gate u_dim_gate (
      .clk     (clk),
      .en      (take_dim & !bad_q & select_q[r / DIMS] & (dim_q == 2'(r % DIMS))),
      .test_en (scan_en),
      .gclk    (dim_gclk)
    );

    always_ff @(posedge dim_gclk) begin
      offset_inverted <= ~beat_q[31:0];
      size_inverted <= ~beat_q[63:32];
      stride_inverted <= ~beat_q[95:64];
    end

    assign offset_regs[r] = ~offset_inverted;
    assign size_regs[r] = ~size_inverted;
    assign stride_regs[r] = ~stride_inverted;
  end

endmodule
