// Stream memory-disambiguation unit
module mdu
  import mdu_pkg::*;
#(
  parameter int TABLE_DEPTH = 24
) (
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         store_valid,
  output logic         store_ready,
  input  logic         store_stream,
  input  logic [255:0] store_data,
  output logic [1:0]   store_single,

  output logic         fwd_valid,
  output logic [1:0]   fwd_stream,
  output logic [15:0]  fwd_seq,
  output logic [31:0]  fwd_mask,
  output logic [255:0] fwd_data,
  input  logic [3:0]   fwd_credit,

  output logic         mem_load0_valid,
  input  logic         mem_load0_ready,
  output logic [26:0]  mem_load0_line,
  output logic [31:0]  mem_load0_mask,
  output logic [15:0]  mem_load0_seq,

  output logic         mem_load1_valid,
  input  logic         mem_load1_ready,
  output logic [26:0]  mem_load1_line,
  output logic [31:0]  mem_load1_mask,
  output logic [15:0]  mem_load1_seq,

  output logic         mem_load2_valid,
  input  logic         mem_load2_ready,
  output logic [26:0]  mem_load2_line,
  output logic [31:0]  mem_load2_mask,
  output logic [15:0]  mem_load2_seq,

  output logic         mem_load3_valid,
  input  logic         mem_load3_ready,
  output logic [26:0]  mem_load3_line,
  output logic [31:0]  mem_load3_mask,
  output logic [15:0]  mem_load3_seq,

  output logic         mem_store_valid,
  input  logic         mem_store_ready,
  output logic [26:0]  mem_store_line,
  output logic [31:0]  mem_store_mask,
  output logic [255:0] mem_store_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic [511:0] fill_in_data,
  input  logic [31:0]  fill_in_ctrl,
  output logic [511:0] fill_out_data,
  output logic [31:0]  fill_out_ctrl,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [7:0]   mbist_fail
);

  // resets
  logic  core_reset_n;
  logic  fabric_reset_n;
  logic  core_reset_fabric_n;
  logic  fabric_reset_core_n;

  // registers
  logic       cfg_enable;
  logic       cfg_forward;
  logic       cfg_bypass;
  logic [5:0] cfg_watermark;
  logic       cfg_loaded;
  logic       mbist_mode_q;
  logic       intake_enable;

  // kernel
  stream_cfg_t [STREAMS-1:0]                     cfg;
  logic [STREAMS-1:0]                     cfg_valid;
  logic                                   kernel_start;
  logic                                   kernel_active;
  logic                                   range_go;
  logic [STREAMS-1:0]                     active;
  logic [LOAD_PORTS-1:0][STORE_PORTS-1:0] overlap;
  logic [LOAD_PORTS-1:0]                  bypass;
  logic [STREAMS-1:0]                     single;
  logic [STREAMS-1:0]                     stream_done;
  logic                                   core_empty;
  logic                                   desc_error;
  logic [2:0]                             error_clear;
  logic                                   ev_desc_error;
  logic                                   ev_kernel;

  // address generators
  logic [LOAD_PORTS-1:0]                 load_vector_valid;
  logic [LOAD_PORTS-1:0][LINE_BITS-1:0]  load_vector_line;
  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]  load_vector_mask;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]   load_vector_seq;
  logic [LOAD_PORTS-1:0]                 load_vector_ready;
  logic [LOAD_PORTS-1:0]                 load_done;
  logic [STORE_PORTS-1:0]                store_vector_valid;
  logic [STORE_PORTS-1:0][LINE_BITS-1:0] store_vector_line;
  logic [STORE_PORTS-1:0][MASK_BITS-1:0] store_vector_mask;
  logic [STORE_PORTS-1:0][SEQ_BITS-1:0]  store_vector_seq;
  logic [STORE_PORTS-1:0]                store_vector_ready;
  logic [STORE_PORTS-1:0]                store_done;

  // table, hold queue and store buffer
  logic                                           beat_valid;
  logic [SLOT_BITS-1:0]                           beat_slot;
  logic [MASK_BITS-1:0]                           beat_mask;
  logic                                           beat_stream;
  logic [5:0]                                     unclaimed;
  logic                                           store_error;
  logic                                           drain_room;
  logic                                           drain_issue;
  logic [SLOT_BITS-1:0]                           drain_slot;
  logic [LINE_BITS-1:0]                           drain_line;
  logic [MASK_BITS-1:0]                           drain_mask;
  logic [255:0]                                   drain_data;
  logic                                           drain_done;
  logic [SLOT_BITS-1:0]                           drain_done_slot;
  logic [LOAD_PORTS-1:0]                          replay_valid;
  logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           replay_line;
  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           replay_mask;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            replay_seq;
  logic [LOAD_PORTS-1:0]                          pick_valid;
  logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           pick_line;
  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           pick_mask;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            pick_seq;
  logic [LOAD_PORTS-1:0][SLOT_BITS-1:0]           pick_slot;
  logic [LOAD_PORTS-1:0]                          park;
  logic [LOAD_PORTS-1:0]                          park_woken;
  logic [LOAD_PORTS-1:0]                          memory_room;
  logic [LOAD_PORTS-1:0][SHARE_BITS-1:0]          memory_queued;
  logic [LOAD_PORTS-1:0][SHARE_BITS-1:0]          hold_parked;
  logic [LOAD_PORTS-1:0]                          memory_push;
  logic [LOAD_PORTS-1:0][LINE_BITS-1:0]           memory_line;
  logic [LOAD_PORTS-1:0][MASK_BITS-1:0]           memory_mask;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]            memory_seq;
  logic [LOAD_PORTS-1:0]                          memory_sent;
  logic [LOAD_PORTS-1:0][$clog2(LOAD_WINDOW)-1:0] memory_sent_position;
  logic [LOAD_PORTS-1:0]                          forward_room;
  logic [LOAD_PORTS-1:0]                          forward_push;
  logic                                           forward_idle;
  logic                                           credit_error;
  logic                                           table_empty;
  logic                                           hold_empty;
  logic                                           memport_empty;

  // memory ports
  logic [LOAD_PORTS-1:0]                mem_load_valid;
  logic [LOAD_PORTS-1:0]                mem_load_ready;
  logic [LOAD_PORTS-1:0][LINE_BITS-1:0] mem_load_line;
  logic [LOAD_PORTS-1:0][MASK_BITS-1:0] mem_load_mask;
  logic [LOAD_PORTS-1:0][SEQ_BITS-1:0]  mem_load_seq;

  // events
  logic                  event_insert;
  logic [LOAD_PORTS-1:0] event_bypass;
  logic [LOAD_PORTS-1:0] event_memory;
  logic [LOAD_PORTS-1:0] event_park;
  logic                  insert_seen;
  logic [LOAD_PORTS-1:0] bypass_seen;
  logic [LOAD_PORTS-1:0] memory_seen;
  logic [LOAD_PORTS-1:0] park_seen;

  // MBIST
  logic             bist_wr_en;
  logic [5:0]       bist_wr_addr;
  logic [63:0]      bist_wr_data;
  logic [63:0]      bist_wr_mask;
  logic             bist_rd_en;
  logic [5:0]       bist_rd_addr;
  logic [7:0][63:0] bist_rd_data;

  logic  unused_scan_in;
  logic  unused_cfg_count;

  function automatic logic [2:0] count_ones(input logic [LOAD_PORTS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int index = 0; index < LOAD_PORTS; index++) begin
      total = total + 3'(bits[index]);
    end
    return total;
  endfunction

  // reset synchronisers
  mdu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  mdu_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  mdu_reset_sync u_core_reset_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_fabric_n)
  );

  mdu_reset_sync u_fabric_reset_core (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_core_n)
  );

  // test access
  // The chains are stitched after placement, so scan_in has no load here.
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  always_ff @(posedge core_clk) begin
    mbist_mode_q <= mbist_mode;
  end

  assign intake_enable = cfg_enable && cfg_loaded && !mbist_mode_q;

  // registers
  mdu_regs #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_regs (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_reset_n),
    .core_rst_n_fabric (core_reset_fabric_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .fabric_rst_n_core (fabric_reset_core_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .cfg_enable        (cfg_enable),
    .cfg_forward       (cfg_forward),
    .cfg_bypass        (cfg_bypass),
    .cfg_count         (unused_cfg_count),
    .cfg_watermark     (cfg_watermark),
    .cfg_loaded        (cfg_loaded),
    .desc_error        (desc_error),
    .store_error       (store_error),
    .credit_error      (credit_error),
    .error_clear       (error_clear),
    .kernel_active     (kernel_active),
    .ev_desc_error     (ev_desc_error),
    .ev_kernel         (ev_kernel),
    .ev_load_bypass    (count_ones(bypass_seen)),
    .ev_load_memory    (count_ones(memory_seen)),
    .ev_load_forward   (fwd_valid),
    .ev_load_park      (count_ones(park_seen)),
    .ev_store_insert   (insert_seen),
    .ev_store_drain    (drain_done)
  );

  // event registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      insert_seen <= 1'b0;
      bypass_seen <= '0;
      memory_seen <= '0;
      park_seen <= '0;
    end else begin
      insert_seen <= event_insert;
      bypass_seen <= event_bypass;
      memory_seen <= event_memory;
      park_seen <= event_park;
    end
  end

  // descriptors and kernel control
  mdu_desc u_desc (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .intake_enable (intake_enable),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .kernel_start  (kernel_start),
    .range_go      (range_go),
    .stream_done   (stream_done),
    .core_empty    (core_empty),
    .kernel_active (kernel_active),
    .ev_desc_error (ev_desc_error),
    .ev_kernel     (ev_kernel),
    .error_clear   (error_clear[0]),
    .desc_error    (desc_error)
  );

  mdu_range u_range (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .kernel_start  (kernel_start),
    .bypass_enable (cfg_bypass),
    .range_go      (range_go),
    .active        (active),
    .overlap       (overlap),
    .bypass        (bypass),
    .single        (single),
    .store_single  (store_single)
  );

  // address generators
  mdu_agen u_load_agen0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg[0]),
    .single    (single[0]),
    .start     (range_go && active[0]),
    .vec_valid (load_vector_valid[0]),
    .vec_line  (load_vector_line[0]),
    .vec_mask  (load_vector_mask[0]),
    .vec_seq   (load_vector_seq[0]),
    .vec_ready (load_vector_ready[0]),
    .done      (load_done[0])
  );

  mdu_agen u_load_agen1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg[1]),
    .single    (single[1]),
    .start     (range_go && active[1]),
    .vec_valid (load_vector_valid[1]),
    .vec_line  (load_vector_line[1]),
    .vec_mask  (load_vector_mask[1]),
    .vec_seq   (load_vector_seq[1]),
    .vec_ready (load_vector_ready[1]),
    .done      (load_done[1])
  );

  mdu_agen u_load_agen2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg[2]),
    .single    (single[2]),
    .start     (range_go && active[2]),
    .vec_valid (load_vector_valid[2]),
    .vec_line  (load_vector_line[2]),
    .vec_mask  (load_vector_mask[2]),
    .vec_seq   (load_vector_seq[2]),
    .vec_ready (load_vector_ready[2]),
    .done      (load_done[2])
  );

  mdu_agen u_load_agen3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg[3]),
    .single    (single[3]),
    .start     (range_go && active[3]),
    .vec_valid (load_vector_valid[3]),
    .vec_line  (load_vector_line[3]),
    .vec_mask  (load_vector_mask[3]),
    .vec_seq   (load_vector_seq[3]),
    .vec_ready (load_vector_ready[3]),
    .done      (load_done[3])
  );

  mdu_agen u_store_agen0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg[4]),
    .single    (single[4]),
    .start     (range_go && active[4]),
    .vec_valid (store_vector_valid[0]),
    .vec_line  (store_vector_line[0]),
    .vec_mask  (store_vector_mask[0]),
    .vec_seq   (store_vector_seq[0]),
    .vec_ready (store_vector_ready[0]),
    .done      (store_done[0])
  );

  mdu_agen u_store_agen1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .cfg       (cfg[5]),
    .single    (single[5]),
    .start     (range_go && active[5]),
    .vec_valid (store_vector_valid[1]),
    .vec_line  (store_vector_line[1]),
    .vec_mask  (store_vector_mask[1]),
    .vec_seq   (store_vector_seq[1]),
    .vec_ready (store_vector_ready[1]),
    .done      (store_done[1])
  );

  assign stream_done = {store_done, load_done};

  // disambiguation table
  mdu_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .reset_pin_n          (core_rst_n),
    .scan_en              (scan_en),
    .kernel_start         (kernel_start),
    .overlap              (overlap),
    .bypass               (bypass),
    .cfg_forward          (cfg_forward),
    .cfg_watermark        (cfg_watermark),
    .load_vector_valid    (load_vector_valid),
    .load_vector_line     (load_vector_line),
    .load_vector_mask     (load_vector_mask),
    .load_vector_seq      (load_vector_seq),
    .load_vector_ready    (load_vector_ready),
    .store_vector_valid   (store_vector_valid),
    .store_vector_line    (store_vector_line),
    .store_vector_mask    (store_vector_mask),
    .store_vector_seq     (store_vector_seq),
    .store_done           (store_done),
    .store_vector_ready   (store_vector_ready),
    .beat_valid           (beat_valid),
    .beat_slot            (beat_slot),
    .beat_mask            (beat_mask),
    .beat_stream          (beat_stream),
    .unclaimed            (unclaimed),
    .drain_room           (drain_room),
    .drain_issue          (drain_issue),
    .drain_slot           (drain_slot),
    .drain_line           (drain_line),
    .drain_mask           (drain_mask),
    .drain_done           (drain_done),
    .replay_valid         (replay_valid),
    .replay_line          (replay_line),
    .replay_mask          (replay_mask),
    .replay_seq           (replay_seq),
    .replay_parked        (hold_parked),
    .pick_valid           (pick_valid),
    .pick_line            (pick_line),
    .pick_mask            (pick_mask),
    .pick_seq             (pick_seq),
    .pick_slot            (pick_slot),
    .park                 (park),
    .park_woken           (park_woken),
    .memory_room          (memory_room),
    .memory_queued        (memory_queued),
    .memory_push          (memory_push),
    .memory_line          (memory_line),
    .memory_mask          (memory_mask),
    .memory_seq           (memory_seq),
    .memory_sent          (memory_sent),
    .memory_sent_position (memory_sent_position),
    .forward_room         (forward_room),
    .forward_push         (forward_push),
    .fwd_valid            (fwd_valid),
    .fwd_stream           (fwd_stream),
    .fwd_position         (fwd_seq[$clog2(LOAD_WINDOW)-1:0]),
    .empty                (table_empty),
    .event_insert         (event_insert),
    .event_bypass         (event_bypass),
    .event_memory         (event_memory),
    .event_park           (event_park)
  );

  // hold queue
  mdu_hold u_hold (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .reset_pin_n      (core_rst_n),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .park             (park),
    .park_woken       (park_woken),
    .park_line        (pick_line),
    .park_mask        (pick_mask),
    .park_seq         (pick_seq),
    .park_slot        (pick_slot),
    .data_event       (beat_valid),
    .data_event_slot  (beat_slot),
    .drain_event      (drain_done),
    .drain_event_slot (drain_done_slot),
    .replay_valid     (replay_valid),
    .replay_line      (replay_line),
    .replay_mask      (replay_mask),
    .replay_seq       (replay_seq),
    .parked           (hold_parked),
    .empty            (hold_empty)
  );

  // store data buffer and forward port
  mdu_sdb u_sdb (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .reset_pin_n   (core_rst_n),
    .scan_en       (scan_en),
    .mbist_mode    (mbist_mode_q),
    .store_valid   (store_valid),
    .store_stream  (store_stream),
    .store_data    (store_data),
    .store_ready   (store_ready),
    .beat_valid    (beat_valid),
    .beat_slot     (beat_slot),
    .beat_mask     (beat_mask),
    .beat_stream   (beat_stream),
    .unclaimed     (unclaimed),
    .store_error   (store_error),
    .store_clear   (error_clear[1]),
    .forward_offer (pick_valid),
    .forward_push  (forward_push),
    .forward_seq   (pick_seq),
    .forward_mask  (pick_mask),
    .forward_slot  (pick_slot),
    .forward_room  (forward_room),
    .forward_idle  (forward_idle),
    .fwd_credit    (fwd_credit),
    .credit_error  (credit_error),
    .credit_clear  (error_clear[2]),
    .fwd_valid     (fwd_valid),
    .fwd_stream    (fwd_stream),
    .fwd_seq       (fwd_seq),
    .fwd_mask      (fwd_mask),
    .fwd_data      (fwd_data),
    .drain_issue   (drain_issue),
    .drain_slot    (drain_slot),
    .drain_data    (drain_data),
    .bist_wr_en    (bist_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_wr_mask  (bist_wr_mask),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .bist_rd_data  (bist_rd_data)
  );

  // memory ports
  assign mem_load_ready = {mem_load3_ready, mem_load2_ready, mem_load1_ready, mem_load0_ready};

  mdu_memport u_memport (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .reset_pin_n        (core_rst_n),
    .scan_en            (scan_en),
    .load_push          (memory_push),
    .load_line          (memory_line),
    .load_mask          (memory_mask),
    .load_seq           (memory_seq),
    .load_room          (memory_room),
    .load_queued        (memory_queued),
    .mem_load_valid     (mem_load_valid),
    .mem_load_ready     (mem_load_ready),
    .mem_load_line      (mem_load_line),
    .mem_load_mask      (mem_load_mask),
    .mem_load_seq       (mem_load_seq),
    .load_sent          (memory_sent),
    .load_sent_position (memory_sent_position),
    .drain_issue        (drain_issue),
    .drain_line         (drain_line),
    .drain_mask         (drain_mask),
    .drain_slot         (drain_slot),
    .drain_data         (drain_data),
    .drain_room         (drain_room),
    .mem_store_valid    (mem_store_valid),
    .mem_store_ready    (mem_store_ready),
    .mem_store_line     (mem_store_line),
    .mem_store_mask     (mem_store_mask),
    .mem_store_data     (mem_store_data),
    .drain_done         (drain_done),
    .drain_done_slot    (drain_done_slot),
    .empty              (memport_empty)
  );

  assign mem_load0_valid = mem_load_valid[0];
  assign mem_load0_line = mem_load_line[0];
  assign mem_load0_mask = mem_load_mask[0];
  assign mem_load0_seq = mem_load_seq[0];
  assign mem_load1_valid = mem_load_valid[1];
  assign mem_load1_line = mem_load_line[1];
  assign mem_load1_mask = mem_load_mask[1];
  assign mem_load1_seq = mem_load_seq[1];
  assign mem_load2_valid = mem_load_valid[2];
  assign mem_load2_line = mem_load_line[2];
  assign mem_load2_mask = mem_load_mask[2];
  assign mem_load2_seq = mem_load_seq[2];
  assign mem_load3_valid = mem_load_valid[3];
  assign mem_load3_line = mem_load_line[3];
  assign mem_load3_mask = mem_load_mask[3];
  assign mem_load3_seq = mem_load_seq[3];

  assign core_empty = table_empty && hold_empty && forward_idle && memport_empty;

  // memory BIST
  mdu_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .mbist_mode   (mbist_mode_q),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_rd_data (bist_rd_data)
  );

  // L2 fill bus stage
  mdu_fill u_fill (
    .clk           (core_clk),
    .fill_in_data  (fill_in_data),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl)
  );

endmodule
