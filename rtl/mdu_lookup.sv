// Lookup pipeline of one load port. A replay from the hold queue, or else a new vector that is
// inside the load window, inside the port's hold share and has no older store left in an
// overlapping store agen, enters the lookup register. The next cycle compares it with every
// table entry, and the cycle after that picks the youngest older hit and sends the load to
// memory, to the forward port or into the hold queue. Nothing in these three stages waits,
// since the share leaves every load of the port a hold entry and a place in its memory queue.
module mdu_lookup
  import mdu_pkg::*;
#(
  parameter int TABLE_DEPTH = 24
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reset_pin_n,
  input  logic                                  scan_en,

  input  logic                                  kernel_start,
  input  logic                                  bypass,
  input  logic [STORE_PORTS-1:0]                overlap,
  input  logic                                  cfg_forward,

  input  logic                                  vector_valid,
  input  logic [LINE_BITS-1:0]                  vector_line,
  input  logic [MASK_BITS-1:0]                  vector_mask,
  input  logic [SEQ_BITS-1:0]                   vector_seq,
  output logic                                  vector_ready,

  input  logic [STORE_PORTS-1:0]                store_valid,
  input  logic [STORE_PORTS-1:0][SEQ_BITS-1:0]  store_seq,
  input  logic [STORE_PORTS-1:0]                store_done,
  input  logic [STORE_PORTS-1:0]                store_held,
  input  logic [STORE_PORTS-1:0][SEQ_BITS-1:0]  store_oldest,

  input  logic                                  replay_valid,
  input  logic [SHARE_BITS-1:0]                 parked,
  input  logic [SHARE_BITS-1:0]                 queued,
  input  logic [LINE_BITS-1:0]                  replay_line,
  input  logic [MASK_BITS-1:0]                  replay_mask,
  input  logic [SEQ_BITS-1:0]                   replay_seq,

  output logic                                  lookup_valid,
  output logic [LINE_BITS-1:0]                  lookup_line,
  output logic [SEQ_BITS-1:0]                   lookup_seq,
  output logic [$clog2(MASK_BITS)-1:0]          lookup_first,
  output logic [$clog2(MASK_BITS)-1:0]          lookup_last,

  input  logic [TABLE_DEPTH-1:0]                hit,
  input  logic [TABLE_DEPTH-1:0]                covers,
  input  logic [TABLE_DEPTH-1:0]                below_tail,
  input  logic [TABLE_DEPTH-1:0]                entry_data,
  input  logic [TABLE_DEPTH-1:0]                entry_fill,
  input  logic [TABLE_DEPTH-1:0]                entry_free,
  input  logic [TABLE_DEPTH-1:0][SLOT_BITS-1:0] entry_slot,

  output logic                                  pick_valid,
  output logic [LINE_BITS-1:0]                  pick_line,
  output logic [MASK_BITS-1:0]                  pick_mask,
  output logic [SEQ_BITS-1:0]                   pick_seq,
  output logic [SLOT_BITS-1:0]                  pick_slot,

  output logic                                  memory_push,
  input  logic                                  memory_room,
  output logic [LINE_BITS-1:0]                  memory_line,
  output logic [MASK_BITS-1:0]                  memory_mask,
  output logic [SEQ_BITS-1:0]                   memory_seq,

  output logic                                  forward_push,
  input  logic                                  forward_room,

  output logic                                  park,
  output logic                                  park_woken,

  input  logic                                  memory_sent,
  input  logic [$clog2(LOAD_WINDOW)-1:0]        memory_sent_position,
  input  logic                                  forward_sent,
  input  logic [$clog2(LOAD_WINDOW)-1:0]        forward_sent_position,

  output logic                                  busy,
  output logic                                  event_bypass,
  output logic                                  event_memory,
  output logic                                  event_park
);

  localparam int LEVELS = $clog2(TABLE_DEPTH);
  localparam int WINDOW_BITS = $clog2(LOAD_WINDOW);
  localparam int ADVANCE_BITS = $clog2(LOAD_WINDOW + 1);

  logic [STORE_PORTS-1:0]           store_clear;
  logic [STORE_PORTS-1:0]           store_passed;
  logic [STORE_PORTS-1:0]           store_near;
  logic                             lookup_settled;
  logic [SEQ_BITS-1:0]              window_base;
  logic [LOAD_WINDOW-1:0]           window_sent;
  logic [SEQ_BITS-1:0]              window_offset;
  logic                             in_window;
  logic [SHARE_BITS:0]              share_used;
  logic                             in_share;
  logic                             admit;
  logic                             enter;
  logic [MASK_BITS-1:0]             enter_mask;
  logic [$clog2(MASK_BITS)-1:0]     enter_first;
  logic [$clog2(MASK_BITS)-1:0]     enter_last;
  logic                             enter_contiguous;
  logic [MASK_BITS-1:0]             lookup_mask;
  logic                             lookup_gclk;
  logic                             pick_gclk;
  logic [TABLE_DEPTH-1:0]           young_hit;
  logic [TABLE_DEPTH-1:0]           old_hit;
  logic [TABLE_DEPTH-1:0]           pick_ready;
  logic [LEVELS:0][TABLE_DEPTH-1:0] young_above;
  logic [LEVELS:0][TABLE_DEPTH-1:0] old_above;
  logic                             young_found;
  logic                             old_found;
  logic [TABLE_DEPTH-1:0]           chosen;
  logic                             found;
  logic                             ready;
  logic                             woken_now;
  logic                             hit_found;
  logic                             forwardable;
  logic [WINDOW_BITS-1:0]           memory_offset;
  logic [WINDOW_BITS-1:0]           forward_offset;
  logic [LOAD_WINDOW-1:0]           marks;
  logic                             run;
  logic [ADVANCE_BITS-1:0]          advance;

  // store ordering gate
  // A store agen that presents a sequence number at or above the load's has handed every older
  // vector to the table in an earlier cycle. The table shows a store to lookups from the second
  // cycle after the handover, which is when a load admitted now does its compare.
  for (genvar store = 0; store < STORE_PORTS; store++) begin : g_store
    logic [SEQ_BITS-1:0] lead;
    logic [SEQ_BITS-1:0] enter_lead;

    assign lead = store_seq[store] - vector_seq;
    assign store_clear[store] = !overlap[store] || store_done[store] || (store_valid[store] && !lead[SEQ_BITS-1]);

    assign enter_lead = store_seq[store] - (replay_valid ? replay_seq : vector_seq);
    assign store_passed[store] = !overlap[store] || store_done[store] || (store_valid[store] && !enter_lead[SEQ_BITS-1]);
  end

  // store reach gate
  // Sequence numbers compare modulo 2^16, so a load 2^15 or more past a store that has not
  // drained would take it as younger. The stream waits at that distance from the oldest
  // undrained vector of each overlapping store stream until it drains. A load never lags
  // that vector by more than a few numbers, and such a reach lies near 2^16.
  for (genvar store = 0; store < STORE_PORTS; store++) begin : g_reach
    logic [SEQ_BITS-1:0] reach;

    assign reach = vector_seq - store_oldest[store];
    assign store_near[store] = !overlap[store] || !store_held[store] || (reach[SEQ_BITS-1:SEQ_BITS-2] != 2'b10);
  end

  // hold share
  // A load holds a place in its port's share from admission until the forward port or the
  // memory port takes it. A replay only moves a load from the hold queue back into the
  // pipeline, so it needs no check. The count reads registered state alone, which keeps
  // mem_loadk_ready off this path, and a port that sends a vector a cycle still has only
  // three loads in the share when the next one asks.
  assign share_used = (SHARE_BITS + 1)'(lookup_valid) + (SHARE_BITS + 1)'(pick_valid)
                    + (SHARE_BITS + 1)'(parked) + (SHARE_BITS + 1)'(queued);
  assign in_share = share_used < (SHARE_BITS + 1)'(HOLD_PER_PORT);

  // admission, replays first
  assign window_offset = vector_seq - window_base;
  assign in_window = window_offset < SEQ_BITS'(LOAD_WINDOW);
  assign admit = !bypass && !replay_valid && vector_valid && (&store_clear) && (&store_near) && in_window && in_share;
  assign enter = replay_valid || admit;
  assign vector_ready = bypass ? memory_room : (!replay_valid && (&store_clear) && (&store_near) && in_window && in_share);

  // lookup register
  assign enter_mask = replay_valid ? replay_mask : vector_mask;

  mdu_byte_range u_range (
    .mask       (enter_mask),
    .first      (enter_first),
    .last       (enter_last),
    .contiguous (enter_contiguous)
  );

  mdu_clock_gate u_lookup_gate (
    .clk     (clk),
    .en      (enter),
    .test_en (scan_en),
    .gclk    (lookup_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= enter;
    end
  end

  always_ff @(posedge lookup_gclk) begin
    if (replay_valid) begin
      lookup_line <= replay_line;
      lookup_seq <= replay_seq;
    end else begin
      lookup_line <= vector_line;
      lookup_seq <= vector_seq;
    end
    lookup_mask <= enter_mask;
    lookup_first <= enter_first;
    lookup_last <= enter_last;
  end

  // compare results
  // The hits are split at the tail so that the pick needs no rotation: an entry below the
  // tail is always younger than one at or above it. We also fold in what changes at the
  // edge, so the pick stage needs no view of the entry state. An entry freed now is the
  // oldest in the table, so when it is the youngest hit no other hit is left and the load
  // goes to memory. Data arriving now counts as present.
  mdu_clock_gate u_pick_gate (
    .clk     (clk),
    .en      (lookup_valid),
    .test_en (scan_en),
    .gclk    (pick_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= lookup_valid;
    end
  end

  always_ff @(posedge pick_gclk) begin
    pick_line <= lookup_line;
    pick_mask <= lookup_mask;
    pick_seq <= lookup_seq;
    young_hit <= hit & below_tail & ~entry_free;
    old_hit <= hit & ~below_tail & ~entry_free;
    pick_ready <= covers & (entry_data | entry_fill);
  end

  // youngest hit
  // Each half takes a parallel prefix OR of the hits above every entry, and an old hit
  // counts only when no young one exists.
  assign young_above[0] = young_hit >> 1;
  assign old_above[0] = old_hit >> 1;

  for (genvar level = 0; level < LEVELS; level++) begin : g_above
    assign young_above[level+1] = young_above[level] | (young_above[level] >> (1 << level));
    assign old_above[level+1] = old_above[level] | (old_above[level] >> (1 << level));
  end

  assign young_found = |young_hit;
  assign old_found = |old_hit;
  assign chosen = (young_hit & ~young_above[LEVELS]) | (old_hit & ~old_above[LEVELS] & {TABLE_DEPTH{!young_found}});

  // picked entry
  // A data beat or a drain on the picked entry in this very cycle shows only in the entry
  // events, and it wakes the load.
  assign found = young_found || old_found;
  assign ready = |(chosen & pick_ready);
  assign woken_now = |(chosen & (entry_fill | entry_free));

  always_comb begin
    pick_slot = '0;
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      pick_slot = pick_slot | (entry_slot[index] & {SLOT_BITS{chosen[index]}});
    end
  end

  // dispatch
  // A load that could forward but finds the forward stage full or no credit parks already
  // woken and tries again.
  assign hit_found = pick_valid && found;
  assign forwardable = ready && cfg_forward;
  assign forward_push = hit_found && forwardable && forward_room;
  assign park = hit_found && !(forwardable && forward_room);
  assign park_woken = woken_now || forwardable;
  assign memory_push = bypass ? (vector_valid && memory_room) : (pick_valid && !hit_found);
  assign memory_line = bypass ? vector_line : pick_line;
  assign memory_mask = bypass ? vector_mask : pick_mask;
  assign memory_seq = bypass ? vector_seq : pick_seq;

  assign busy = lookup_valid || pick_valid;
  assign event_bypass = bypass && vector_valid && memory_room;
  assign event_memory = pick_valid && !hit_found;
  assign event_park = hit_found && !forwardable;

  // load window
  // A sent vector lies inside the window, so the low bits of its sequence number place it.
  assign memory_offset = memory_sent_position - window_base[WINDOW_BITS-1:0];
  assign forward_offset = forward_sent_position - window_base[WINDOW_BITS-1:0];

  always_comb begin
    marks = window_sent;
    if (memory_sent && !bypass) begin
      marks[memory_offset] = 1'b1;
    end
    if (forward_sent) begin
      marks[forward_offset] = 1'b1;
    end
  end

  always_comb begin
    run = 1'b1;
    advance = '0;
    for (int position = 0; position < LOAD_WINDOW; position++) begin
      run = run && marks[position];
      advance = advance + ADVANCE_BITS'(run);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_base <= '0;
      window_sent <= '0;
    end else if (kernel_start) begin
      window_base <= '0;
      window_sent <= '0;
    end else begin
      window_base <= window_base + SEQ_BITS'(advance);
      window_sent <= marks >> advance;
    end
  end

  // checks
  // Until the reset pin has reached the synchroniser, rst_n and every flop here can hold any
  // value, so we also wait for the pin itself. Synthesis drops the pin with the checks.
  always @(posedge clk) begin
    if (rst_n && reset_pin_n) begin
      assert (!enter || enter_contiguous);
      assert (share_used <= (SHARE_BITS + 1)'(HOLD_PER_PORT));
    end
  end

  // Every load in the lookup register, replays too, stays short of 2^15 past the oldest
  // undrained vector of each overlapping store stream.
  for (genvar store = 0; store < STORE_PORTS; store++) begin : g_reach_check
    logic [SEQ_BITS-1:0] lookup_reach;

    assign lookup_reach = lookup_seq - store_oldest[store];

    always @(posedge clk) begin
      if (rst_n && reset_pin_n) begin
        assert (!lookup_valid || !overlap[store] || !store_held[store] || lookup_reach[SEQ_BITS-1:SEQ_BITS-2] != 2'b10);
      end
    end
  end

  // store visibility
  // Every older store must have left its agen before the load entered the lookup register,
  // since the table needs two cycles from the handover to show a store.
  always_ff @(posedge clk) begin
    lookup_settled <= &store_passed;
  end

  always @(posedge clk) begin
    if (rst_n && reset_pin_n) begin
      assert (!lookup_valid || lookup_settled);
    end
  end

endmodule
