// Forward port. Each load port has one stage-4 register, which a load enters only while its
// stream holds a credit that no earlier forward has claimed, so a waiting load only waits for
// the round robin. The granted load reads the forward copy, and in the next cycle its bytes
// are masked into the fwd output register.
module mdu_forward
  import mdu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 reset_pin_n,
  input  logic                                 scan_en,

  input  logic [LOAD_PORTS-1:0]                offer,
  input  logic [LOAD_PORTS-1:0]                push,
  input  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]  push_seq,
  input  logic [LOAD_PORTS-1:0][MASK_BITS-1:0] push_mask,
  input  logic [LOAD_PORTS-1:0][SLOT_BITS-1:0] push_slot,
  output logic [LOAD_PORTS-1:0]                room,

  input  logic [LOAD_PORTS-1:0]                fwd_credit,
  output logic                                 credit_error,
  input  logic                                 credit_clear,

  output logic                                 read_enable,
  output logic [SLOT_BITS-1:0]                 read_slot,
  input  logic [MASK_BITS*8-1:0]               read_data,

  output logic                                 fwd_valid,
  output logic [1:0]                           fwd_stream,
  output logic [SEQ_BITS-1:0]                  fwd_seq,
  output logic [MASK_BITS-1:0]                 fwd_mask,
  output logic [MASK_BITS*8-1:0]               fwd_data,

  output logic                                 idle
);

  localparam int CREDIT_BITS = $clog2(FWD_CREDITS + 1);

  logic [LOAD_PORTS-1:0]                  request;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]    request_seq;
  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]   request_mask;
  logic [LOAD_PORTS-1:0][SLOT_BITS-1:0]   request_slot;
  logic [LOAD_PORTS-1:0]                  grant;
  logic [1:0]                             last;
  logic [1:0]                             winner;
  logic                                   found;
  logic                                   read_valid;
  logic [1:0]                             read_stream;
  logic [SEQ_BITS-1:0]                    read_seq;
  logic [MASK_BITS-1:0]                   read_mask;
  logic                                   read_gclk;
  logic                                   out_gclk;
  logic [MASK_BITS*8-1:0]                 lane_mask;
  logic [LOAD_PORTS-1:0]                  credit_pulse;
  logic [LOAD_PORTS-1:0][CREDIT_BITS-1:0] credit;
  logic [LOAD_PORTS-1:0]                  overflow;

  // credit pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= fwd_credit;
    end
  end

  // stage 4 registers
  for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_port
    logic                   gclk;
    logic [SEQ_BITS-1:0]    seq;
    logic [MASK_BITS-1:0]   mask;
    logic [SLOT_BITS-1:0]   slot;
    logic                   load;
    logic                   spent;
    logic                   shown;
    logic [CREDIT_BITS-1:0] in_flight;

    // The count drops as a vector moves into the port register. Loads in stage 4 and in the
    // read stage have claimed their credit before that, so room checks the count against them.
    assign spent = read_valid && (read_stream == 2'(port));
    assign shown = fwd_valid && (fwd_stream == 2'(port));
    assign in_flight = CREDIT_BITS'(request[port]) + CREDIT_BITS'(spent);
    assign load = !request[port] || grant[port];
    assign room[port] = load && (credit[port] > in_flight);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[port] <= 1'b0;
      end else if (load) begin
        request[port] <= push[port];
      end
    end

    mdu_clock_gate u_gate (
      .clk     (clk),
      .en      (offer[port] && load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      seq <= push_seq[port];
      mask <= push_mask[port];
      slot <= push_slot[port];
    end

    assign request_seq[port] = seq;
    assign request_mask[port] = mask;
    assign request_slot[port] = slot;

    // credit count
    // The vector now at the port was already taken off the count, and its own credit cannot
    // have come back yet, so a pulse with count plus shown at FWD_CREDITS is one too many.
    assign overflow[port] = credit_pulse[port] && ((credit[port] + CREDIT_BITS'(shown)) == CREDIT_BITS'(FWD_CREDITS));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[port] <= CREDIT_BITS'(FWD_CREDITS);
      end else begin
        credit[port] <= credit[port] - CREDIT_BITS'(spent) + CREDIT_BITS'(credit_pulse[port] && !overflow[port]);
      end
    end

    always @(posedge clk) begin
      if (rst_n && reset_pin_n) begin
        assert (credit[port] >= in_flight);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error <= 1'b0;
    end else if (|overflow) begin
      credit_error <= 1'b1;
    end else if (credit_clear) begin
      credit_error <= 1'b0;
    end
  end

  // round robin, starting after the last grant
  always_comb begin
    found = 1'b0;
    winner = last;
    for (int offset = 1; offset <= LOAD_PORTS; offset++) begin
      if (!found && request[2'(last + 2'(offset))]) begin
        found = 1'b1;
        winner = 2'(last + 2'(offset));
      end
    end
  end

  assign grant = found ? (LOAD_PORTS'(1) << winner) : '0;
  assign read_enable = found;
  assign read_slot = request_slot[winner];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else if (found) begin
      last <= winner;
    end
  end

  // Every cycle with a stage-4 request grants one, so a forward without contention shows on
  // fwd_valid in the sixth cycle, counting the one that loads its lookup register.
  always @(posedge clk) begin
    if (rst_n && reset_pin_n) begin
      assert (!(|request) || (|grant));
    end
  end

  // read stage
  mdu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (found),
    .test_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= found;
    end
  end

  always_ff @(posedge read_gclk) begin
    read_stream <= winner;
    read_seq <= request_seq[winner];
    read_mask <= request_mask[winner];
  end

  // lane select and port register
  for (genvar lane = 0; lane < MASK_BITS; lane++) begin : g_lane
    assign lane_mask[lane*8 +: 8] = {8{read_mask[lane]}};
  end

  mdu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= read_valid;
    end
  end

  always_ff @(posedge out_gclk) begin
    fwd_stream <= read_stream;
    fwd_seq <= read_seq;
    fwd_mask <= read_mask;
    fwd_data <= read_data & lane_mask;
  end

  assign idle = !(|request) && !read_valid && !fwd_valid;

endmodule
