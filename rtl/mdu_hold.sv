// Hold queue. Each load port owns four entries, and a parked load waits in one of them on the
// slot of the store it hit. Store data arriving for that slot, or that store's drain, wakes
// the entry, and a woken entry replays into its port's lookup register ahead of new loads.
module mdu_hold
  import mdu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 reset_pin_n,
  input  logic                                 scan_en,

  input  logic [LOAD_PORTS-1:0]                pick_valid,
  input  logic [LOAD_PORTS-1:0]                park,
  input  logic [LOAD_PORTS-1:0]                park_woken,
  input  logic [LOAD_PORTS-1:0][LINE_BITS-1:0] park_line,
  input  logic [LOAD_PORTS-1:0][MASK_BITS-1:0] park_mask,
  input  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]  park_seq,
  input  logic [LOAD_PORTS-1:0][SLOT_BITS-1:0] park_slot,

  input  logic                                 data_event,
  input  logic [SLOT_BITS-1:0]                 data_event_slot,
  input  logic                                 drain_event,
  input  logic [SLOT_BITS-1:0]                 drain_event_slot,

  output logic [LOAD_PORTS-1:0]                replay_valid,
  output logic [LOAD_PORTS-1:0][LINE_BITS-1:0] replay_line,
  output logic [LOAD_PORTS-1:0][MASK_BITS-1:0] replay_mask,
  output logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]  replay_seq,
  output logic [LOAD_PORTS-1:0][SHARE_BITS-1:0] parked,

  output logic                                 empty
);

  logic [HOLD_ENTRIES-1:0] entry_valid;

  for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_port
    logic [HOLD_PER_PORT-1:0]                valid;
    logic [HOLD_PER_PORT-1:0]                woken;
    logic [HOLD_PER_PORT-1:0][LINE_BITS-1:0] held_line;
    logic [HOLD_PER_PORT-1:0][MASK_BITS-1:0] held_mask;
    logic [HOLD_PER_PORT-1:0][SEQ_BITS-1:0]  held_seq;
    logic [HOLD_PER_PORT-1:0]                wake;
    logic [HOLD_PER_PORT-1:0]                free;
    logic [HOLD_PER_PORT-1:0]                allocate;
    logic [HOLD_PER_PORT-1:0]                ready;
    logic [HOLD_PER_PORT-1:0]                replay;
    logic [LINE_BITS-1:0]                    chosen_line;
    logic [MASK_BITS-1:0]                    chosen_mask;
    logic [SEQ_BITS-1:0]                     chosen_seq;

    // lowest free entry takes the next park
    assign free = ~valid;

    always_comb begin
      allocate = '0;
      for (int entry = HOLD_PER_PORT - 1; entry >= 0; entry--) begin
        if (free[entry]) begin
          allocate = HOLD_PER_PORT'(1) << entry;
        end
      end
    end

    // lowest woken entry replays
    assign ready = valid & woken;

    always_comb begin
      replay = '0;
      for (int entry = HOLD_PER_PORT - 1; entry >= 0; entry--) begin
        if (ready[entry]) begin
          replay = HOLD_PER_PORT'(1) << entry;
        end
      end
    end

    for (genvar entry = 0; entry < HOLD_PER_PORT; entry++) begin : g_entry
      logic                 gclk;
      logic [LINE_BITS-1:0] line;
      logic [MASK_BITS-1:0] mask;
      logic [SEQ_BITS-1:0]  seq;
      logic [SLOT_BITS-1:0] slot;

      assign wake[entry] = (data_event && (slot == data_event_slot)) || (drain_event && (slot == drain_event_slot));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[entry] <= 1'b0;
          woken[entry] <= 1'b0;
        end else if (park[port] && allocate[entry]) begin
          valid[entry] <= 1'b1;
          woken[entry] <= park_woken[port];
        end else if (replay[entry]) begin
          valid[entry] <= 1'b0;
          woken[entry] <= 1'b0;
        end else if (valid[entry] && wake[entry]) begin
          woken[entry] <= 1'b1;
        end
      end

      // payload, clocked whenever this entry could take a park
      mdu_clock_gate u_gate (
        .clk     (clk),
        .en      (pick_valid[port] && allocate[entry]),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        line <= park_line[port];
        mask <= park_mask[port];
        seq <= park_seq[port];
        slot <= park_slot[port];
      end

      assign held_line[entry] = line;
      assign held_mask[entry] = mask;
      assign held_seq[entry] = seq;
    end

    // replay to the lookup register
    always_comb begin
      chosen_line = '0;
      chosen_mask = '0;
      chosen_seq = '0;
      for (int entry = 0; entry < HOLD_PER_PORT; entry++) begin
        chosen_line = chosen_line | (held_line[entry] & {LINE_BITS{replay[entry]}});
        chosen_mask = chosen_mask | (held_mask[entry] & {MASK_BITS{replay[entry]}});
        chosen_seq = chosen_seq | (held_seq[entry] & {SEQ_BITS{replay[entry]}});
      end
    end

    assign replay_line[port] = chosen_line;
    assign replay_mask[port] = chosen_mask;
    assign replay_seq[port] = chosen_seq;

    assign replay_valid[port] = |ready;

    always_comb begin
      parked[port] = '0;
      for (int entry = 0; entry < HOLD_PER_PORT; entry++) begin
        parked[port] = parked[port] + SHARE_BITS'(valid[entry]);
      end
    end
    assign entry_valid[port*HOLD_PER_PORT +: HOLD_PER_PORT] = valid;

    // The lookup port admits a new load only while fewer than HOLD_PER_PORT of its loads are in
    // its pipeline, parked or queued for memory, so a park always finds room.
    always @(posedge clk) begin
      if (rst_n && reset_pin_n) begin
        assert (!park[port] || (|free));
      end
    end
  end

  assign empty = !(|entry_valid);

endmodule
