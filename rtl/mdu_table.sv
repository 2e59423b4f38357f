// Disambiguation table. The entries form a circular FIFO in table order: a store vector taken
// from an agen is written at the tail one cycle later, store data beats fill entries in order
// from the data pointer, the drain pointer reads entries that hold data, and the head entry is
// freed only when mem_store has accepted it. Four lookup pipelines compare their loads with
// every entry at once.
module mdu_table
  import mdu_pkg::*;
#(
  parameter int TABLE_DEPTH = 24
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           reset_pin_n,
  input  logic                                           scan_en,

  input  logic                                           kernel_start,
  input  logic [LOAD_PORTS-1:0][STORE_PORTS-1:0]         overlap,
  input  logic [LOAD_PORTS-1:0]                          bypass,
  input  logic                                           cfg_forward,
  input  logic [5:0]                                     cfg_watermark,

  input  logic [LOAD_PORTS-1:0]                          load_vector_valid,
  input  logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           load_vector_line,
  input  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           load_vector_mask,
  input  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            load_vector_seq,
  output logic [LOAD_PORTS-1:0]                          load_vector_ready,

  input  logic [STORE_PORTS-1:0]                         store_vector_valid,
  input  logic [STORE_PORTS-1:0][LINE_BITS-1:0]          store_vector_line,
  input  logic [STORE_PORTS-1:0][MASK_BITS-1:0]          store_vector_mask,
  input  logic [STORE_PORTS-1:0][SEQ_BITS-1:0]           store_vector_seq,
  input  logic [STORE_PORTS-1:0]                         store_done,
  output logic [STORE_PORTS-1:0]                         store_vector_ready,

  input  logic                                           beat_valid,
  output logic [SLOT_BITS-1:0]                           beat_slot,
  output logic [MASK_BITS-1:0]                           beat_mask,
  output logic                                           beat_stream,
  output logic [5:0]                                     unclaimed,

  input  logic                                           drain_room,
  output logic                                           drain_issue,
  output logic [SLOT_BITS-1:0]                           drain_slot,
  output logic [LINE_BITS-1:0]                           drain_line,
  output logic [MASK_BITS-1:0]                           drain_mask,
  input  logic                                           drain_done,

  input  logic [LOAD_PORTS-1:0]                          replay_valid,
  input  logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           replay_line,
  input  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           replay_mask,
  input  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            replay_seq,
  input  logic [LOAD_PORTS-1:0][SHARE_BITS-1:0]          replay_parked,

  output logic [LOAD_PORTS-1:0]                          pick_valid,
  output logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           pick_line,
  output logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           pick_mask,
  output logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            pick_seq,
  output logic [LOAD_PORTS-1:0][SLOT_BITS-1:0]           pick_slot,
  output logic [LOAD_PORTS-1:0]                          park,
  output logic [LOAD_PORTS-1:0]                          park_woken,

  input  logic [LOAD_PORTS-1:0]                          memory_room,
  input  logic [LOAD_PORTS-1:0][SHARE_BITS-1:0]          memory_queued,
  output logic [LOAD_PORTS-1:0]                          memory_push,
  output logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           memory_line,
  output logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           memory_mask,
  output logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            memory_seq,
  input  logic [LOAD_PORTS-1:0]                          memory_sent,
  input  logic [LOAD_PORTS-1:0][$clog2(LOAD_WINDOW)-1:0] memory_sent_position,

  input  logic [LOAD_PORTS-1:0]                          forward_room,
  output logic [LOAD_PORTS-1:0]                          forward_push,
  input  logic                                           fwd_valid,
  input  logic [1:0]                                     fwd_stream,
  input  logic [$clog2(LOAD_WINDOW)-1:0]                 fwd_position,

  output logic                                           empty,
  output logic                                           event_insert,
  output logic [LOAD_PORTS-1:0]                          event_bypass,
  output logic [LOAD_PORTS-1:0]                          event_memory,
  output logic [LOAD_PORTS-1:0]                          event_park
);

  localparam int INDEX_BITS = $clog2(TABLE_DEPTH);
  localparam int BYTE_BITS = $clog2(MASK_BITS);
  localparam int COUNT_BITS = $clog2(TABLE_DEPTH + 1);

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] data_pointer;
  logic [INDEX_BITS-1:0] drain_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] waiting;
  logic [COUNT_BITS-1:0] waiting_next;
  logic [SLOT_BITS-1:0]  next_slot;
  logic [INDEX_BITS-1:0] target;
  logic                  target_gclk;
  logic [SLOT_BITS-1:0]  target_slot;
  logic [BYTE_BITS-1:0]  target_first;
  logic [BYTE_BITS-1:0]  target_last;
  logic                  target_stream;

  logic [SEQ_BITS-1:0]    store_order;
  logic                   zero_first;
  logic [STORE_PORTS-1:0] take;
  logic                   room;
  logic                   accept;
  logic [MASK_BITS-1:0]   accept_mask;
  logic [BYTE_BITS-1:0]   accept_first;
  logic [BYTE_BITS-1:0]   accept_last;
  logic                   accept_contiguous;
  logic                   accept_gclk;
  logic                   insert;
  logic [LINE_BITS-1:0]   insert_line;
  logic [BYTE_BITS-1:0]   insert_first;
  logic [BYTE_BITS-1:0]   insert_last;
  logic [SEQ_BITS-1:0]    insert_seq;
  logic                   insert_stream;

  logic [TABLE_DEPTH-1:0]                 entry_valid;
  logic [TABLE_DEPTH-1:0]                 entry_data;
  logic [TABLE_DEPTH-1:0]                 entry_stream;
  logic [TABLE_DEPTH-1:0]                 entry_fill;
  logic [TABLE_DEPTH-1:0]                 entry_free;
  logic [TABLE_DEPTH-1:0]                 below_tail;
  logic [TABLE_DEPTH-1:0][LINE_BITS-1:0]  entry_line;
  logic [TABLE_DEPTH-1:0][BYTE_BITS-1:0]  entry_first;
  logic [TABLE_DEPTH-1:0][BYTE_BITS-1:0]  entry_last;
  logic [TABLE_DEPTH-1:0][SLOT_BITS-1:0]  entry_slot;
  logic [TABLE_DEPTH-1:0][LOAD_PORTS-1:0] entry_hit;
  logic [TABLE_DEPTH-1:0][LOAD_PORTS-1:0] entry_covers;
  logic [LOAD_PORTS-1:0][TABLE_DEPTH-1:0] port_hit;
  logic [LOAD_PORTS-1:0][TABLE_DEPTH-1:0] port_covers;

  logic [LOAD_PORTS-1:0]                lookup_valid;
  logic [LOAD_PORTS-1:0][LINE_BITS-1:0] lookup_line;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]  lookup_seq;
  logic [LOAD_PORTS-1:0][BYTE_BITS-1:0] lookup_first;
  logic [LOAD_PORTS-1:0][BYTE_BITS-1:0] lookup_last;
  logic [LOAD_PORTS-1:0]                lookup_busy;

  logic                                 head_stream;
  logic [STORE_PORTS-1:0]               store_held;
  logic [STORE_PORTS-1:0][SEQ_BITS-1:0] store_oldest;

  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(TABLE_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  function automatic logic [MASK_BITS-1:0] range_mask(input logic [BYTE_BITS-1:0] first, input logic [BYTE_BITS-1:0] last);
    logic [MASK_BITS-1:0] mask;
    for (int position = 0; position < MASK_BITS; position++) begin
      mask[position] = (BYTE_BITS'(position) >= first) && (BYTE_BITS'(position) <= last);
    end
    return mask;
  endfunction

  // take in table order
  // Store stream 0 goes first at equal sequence numbers. A store agen that is neither done
  // nor presenting a vector holds back the other one, because its next vector may come first.
  assign store_order = store_vector_seq[1] - store_vector_seq[0];
  assign zero_first = !store_order[SEQ_BITS-1];
  assign take[0] = store_vector_valid[0] && (store_done[1] || (store_vector_valid[1] && zero_first));
  assign take[1] = store_vector_valid[1] && (store_done[0] || (store_vector_valid[0] && !zero_first));
  assign room = 7'(count) < 7'(cfg_watermark);
  assign accept = (|take) && room;
  assign store_vector_ready = take & {STORE_PORTS{room}};

  // Entries keep the first and last byte instead of the mask. Packed vectors hold consecutive
  // elements of one line and single vectors one aligned element, so every mask is one run.
  assign accept_mask = take[1] ? store_vector_mask[1] : store_vector_mask[0];

  mdu_byte_range u_range (
    .mask       (accept_mask),
    .first      (accept_first),
    .last       (accept_last),
    .contiguous (accept_contiguous)
  );

  // insert register
  // The taken vector is written into its entry one cycle later, so the order decision and
  // the write broadcast to every entry fall in separate cycles. Lookups see a store from the
  // second cycle after its agen handed it over. A load that waits on that store is admitted
  // in the next cycle at the earliest and compares one cycle later, so it still sees it.
  mdu_clock_gate u_accept_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (accept_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert <= 1'b0;
    end else begin
      insert <= accept;
    end
  end

  always_ff @(posedge accept_gclk) begin
    insert_line <= take[1] ? store_vector_line[1] : store_vector_line[0];
    insert_seq <= take[1] ? store_vector_seq[1] : store_vector_seq[0];
    insert_first <= accept_first;
    insert_last <= accept_last;
    insert_stream <= take[1];
  end

  always @(posedge clk) begin
    if (rst_n && reset_pin_n) begin
      assert (!accept || accept_contiguous);
    end
  end

  // pointers and counts
  // The count takes a vector as soon as it is accepted, so room covers the one in the insert
  // register. The tail, the slot and the data bookkeeping move only when the entry is written.
  assign waiting_next = waiting + COUNT_BITS'(insert) - COUNT_BITS'(beat_valid);
  assign unclaimed = 6'(waiting_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      data_pointer <= '0;
      drain_pointer <= '0;
      count <= '0;
      waiting <= '0;
      next_slot <= '0;
    end else begin
      if (insert) begin
        tail <= step(tail);
        next_slot <= next_slot + 1'b1;
      end
      if (beat_valid) begin
        data_pointer <= step(data_pointer);
      end
      if (drain_issue) begin
        drain_pointer <= step(drain_pointer);
      end
      if (drain_done) begin
        head <= step(head);
      end
      count <= count + COUNT_BITS'(accept) - COUNT_BITS'(drain_done);
      waiting <= waiting_next;
    end
  end

  // entries
  for (genvar index = 0; index < TABLE_DEPTH; index++) begin : g_entry
    logic  insert_here;
    logic  data_here;
    logic  free_here;

    assign insert_here = insert && (tail == INDEX_BITS'(index));
    assign data_here = beat_valid && (data_pointer == INDEX_BITS'(index));
    assign free_here = drain_done && (head == INDEX_BITS'(index));
    assign entry_fill[index] = data_here;
    assign entry_free[index] = free_here;

    // the last index is never below the tail
    if (index == TABLE_DEPTH - 1) begin : g_last
      assign below_tail[index] = 1'b0;
    end else begin : g_below
      assign below_tail[index] = INDEX_BITS'(index) < tail;
    end

    mdu_table_entry u_entry (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .insert        (insert_here),
      .insert_line   (insert_line),
      .insert_first  (insert_first),
      .insert_last   (insert_last),
      .insert_seq    (insert_seq),
      .insert_stream (insert_stream),
      .insert_slot   (next_slot),
      .data_set      (data_here),
      .free          (free_here),
      .valid         (entry_valid[index]),
      .data          (entry_data[index]),
      .line          (entry_line[index]),
      .first         (entry_first[index]),
      .last          (entry_last[index]),
      .stream        (entry_stream[index]),
      .slot          (entry_slot[index]),
      .lookup_valid  (lookup_valid),
      .lookup_line   (lookup_line),
      .lookup_first  (lookup_first),
      .lookup_last   (lookup_last),
      .lookup_seq    (lookup_seq),
      .overlap       (overlap),
      .hit           (entry_hit[index]),
      .covers        (entry_covers[index])
    );

    for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_port
      assign port_hit[port][index] = entry_hit[index][port];
      assign port_covers[port][index] = entry_covers[index][port];
    end
  end

  // oldest undrained vector of each store stream
  // A stream's vectors count from 0 in a kernel and drain in order, and a kernel starts with
  // the table empty, so the count of drained vectors is the sequence number of the oldest one.
  assign head_stream = entry_stream[head];

  for (genvar store = 0; store < STORE_PORTS; store++) begin : g_oldest
    assign store_held[store] = |(entry_valid & (store == 0 ? ~entry_stream : entry_stream));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_oldest[store] <= '0;
      end else if (kernel_start) begin
        store_oldest[store] <= '0;
      end else if (drain_done && (head_stream == 1'(store))) begin
        store_oldest[store] <= store_oldest[store] + 1'b1;
      end
    end
  end

  // store data target
  // We keep a copy of the entry at the data pointer, so the macro write address and mask
  // come from flops and not from a read across the whole table. The copy follows the
  // pointer and also takes an insert into the entry it points to.
  assign target = beat_valid ? step(data_pointer) : data_pointer;

  mdu_clock_gate u_target_gate (
    .clk     (clk),
    .en      (beat_valid || insert),
    .test_en (scan_en),
    .gclk    (target_gclk)
  );

  always_ff @(posedge target_gclk) begin
    if (insert && (tail == target)) begin
      target_slot <= next_slot;
      target_first <= insert_first;
      target_last <= insert_last;
      target_stream <= insert_stream;
    end else begin
      target_slot <= entry_slot[target];
      target_first <= entry_first[target];
      target_last <= entry_last[target];
      target_stream <= entry_stream[target];
    end
  end

  assign beat_slot = target_slot;
  assign beat_mask = range_mask(target_first, target_last);
  assign beat_stream = target_stream;

  // drain read
  assign drain_issue = drain_room && entry_valid[drain_pointer] && entry_data[drain_pointer];
  assign drain_slot = entry_slot[drain_pointer];
  assign drain_line = entry_line[drain_pointer];
  assign drain_mask = range_mask(entry_first[drain_pointer], entry_last[drain_pointer]);

  // lookup ports
  for (genvar port = 0; port < LOAD_PORTS; port++) begin : g_lookup
    mdu_lookup #(
      .TABLE_DEPTH (TABLE_DEPTH)
    ) u_lookup (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .reset_pin_n           (reset_pin_n),
      .scan_en               (scan_en),
      .kernel_start          (kernel_start),
      .bypass                (bypass[port]),
      .overlap               (overlap[port]),
      .cfg_forward           (cfg_forward),
      .vector_valid          (load_vector_valid[port]),
      .vector_line           (load_vector_line[port]),
      .vector_mask           (load_vector_mask[port]),
      .vector_seq            (load_vector_seq[port]),
      .vector_ready          (load_vector_ready[port]),
      .store_valid           (store_vector_valid),
      .store_seq             (store_vector_seq),
      .store_done            (store_done),
      .store_held            (store_held),
      .store_oldest          (store_oldest),
      .replay_valid          (replay_valid[port]),
      .replay_line           (replay_line[port]),
      .replay_mask           (replay_mask[port]),
      .replay_seq            (replay_seq[port]),
      .parked                (replay_parked[port]),
      .queued                (memory_queued[port]),
      .lookup_valid          (lookup_valid[port]),
      .lookup_line           (lookup_line[port]),
      .lookup_seq            (lookup_seq[port]),
      .lookup_first          (lookup_first[port]),
      .lookup_last           (lookup_last[port]),
      .hit                   (port_hit[port]),
      .covers                (port_covers[port]),
      .below_tail            (below_tail),
      .entry_data            (entry_data),
      .entry_fill            (entry_fill),
      .entry_free            (entry_free),
      .entry_slot            (entry_slot),
      .pick_valid            (pick_valid[port]),
      .pick_line             (pick_line[port]),
      .pick_mask             (pick_mask[port]),
      .pick_seq              (pick_seq[port]),
      .pick_slot             (pick_slot[port]),
      .memory_push           (memory_push[port]),
      .memory_room           (memory_room[port]),
      .memory_line           (memory_line[port]),
      .memory_mask           (memory_mask[port]),
      .memory_seq            (memory_seq[port]),
      .forward_push          (forward_push[port]),
      .forward_room          (forward_room[port]),
      .park                  (park[port]),
      .park_woken            (park_woken[port]),
      .memory_sent           (memory_sent[port]),
      .memory_sent_position  (memory_sent_position[port]),
      .forward_sent          (fwd_valid && (fwd_stream == 2'(port))),
      .forward_sent_position (fwd_position),
      .busy                  (lookup_busy[port]),
      .event_bypass          (event_bypass[port]),
      .event_memory          (event_memory[port]),
      .event_park            (event_park[port])
    );
  end

  assign empty = (count == '0) && !(|lookup_busy);
  assign event_insert = insert;

endmodule
