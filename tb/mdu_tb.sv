// Self-checking top-level testbench of mdu
`timescale 1ns/1ps

module mdu_tb;

  import mdu_pkg::*;
  import mdu_ref_pkg::*;

  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.713;

  // Data to the port register 1, wake-up 1, replay into the lookup register 1,
  // lookup register to fwd_valid at most 7.
  localparam int FORWARD_BOUND = 10;

  localparam int RUN_LIMIT = 60000;
  localparam int SEQ_HALF = 1 << (SEQ_BITS - 1);
  localparam int STALL_LIMIT = 3000;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_WATERMARK = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_DESC_ERRORS = 12'h010;
  localparam logic [11:0] REG_KERNELS = 12'h014;
  localparam logic [11:0] REG_LOAD_BYPASS = 12'h018;
  localparam logic [11:0] REG_LOAD_MEMORY = 12'h01C;
  localparam logic [11:0] REG_LOAD_FORWARD = 12'h020;
  localparam logic [11:0] REG_LOAD_PARK = 12'h024;
  localparam logic [11:0] REG_STORE_INSERT = 12'h028;
  localparam logic [11:0] REG_STORE_DRAIN = 12'h02C;

  typedef enum int {VALUE_HASH, VALUE_PREFIX, VALUE_COPY, VALUE_INVERSE} value_mode_t;

  // Clocks

  logic core_clk;
  logic fabric_clk;
  real core_period;

  initial begin
    string text;
    core_period = 1.25;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports as the bench sees them

  logic core_rst_n;
  logic fabric_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic mbist_mode;
  logic mbist_start;
  logic mbist_done;
  logic [7:0] mbist_fail;

  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;

  logic store_valid;
  logic store_ready;
  logic store_stream;
  logic [255:0] store_data;
  logic [1:0] store_single;

  logic fwd_valid;
  logic [1:0] fwd_stream;
  logic [15:0] fwd_seq;
  logic [31:0] fwd_mask;
  logic [255:0] fwd_data;
  logic [3:0] fwd_credit;

  logic mem_load0_valid;
  logic mem_load1_valid;
  logic mem_load2_valid;
  logic mem_load3_valid;
  logic mem_load0_ready;
  logic mem_load1_ready;
  logic mem_load2_ready;
  logic mem_load3_ready;
  logic [26:0] mem_load0_line;
  logic [26:0] mem_load1_line;
  logic [26:0] mem_load2_line;
  logic [26:0] mem_load3_line;
  logic [31:0] mem_load0_mask;
  logic [31:0] mem_load1_mask;
  logic [31:0] mem_load2_mask;
  logic [31:0] mem_load3_mask;
  logic [15:0] mem_load0_seq;
  logic [15:0] mem_load1_seq;
  logic [15:0] mem_load2_seq;
  logic [15:0] mem_load3_seq;

  logic mem_store_valid;
  logic mem_store_ready;
  logic [26:0] mem_store_line;
  logic [31:0] mem_store_mask;
  logic [255:0] mem_store_data;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [511:0] fill_in_data;
  logic [31:0] fill_in_ctrl;
  logic [511:0] fill_out_data;
  logic [31:0] fill_out_ctrl;

  // Design under test
  logic pin_core_rst_n;
  logic pin_fabric_rst_n;
  logic pin_test_mode;
  logic pin_scan_en;
  logic [15:0] pin_scan_in;
  wire [15:0] pin_scan_out;
  logic pin_mbist_mode;
  logic pin_mbist_start;
  wire pin_mbist_done;
  wire [7:0] pin_mbist_fail;
  logic pin_desc_valid;
  wire pin_desc_ready;
  logic [127:0] pin_desc_data;
  logic pin_store_valid;
  wire pin_store_ready;
  logic pin_store_stream;
  logic [255:0] pin_store_data;
  wire [1:0] pin_store_single;
  wire pin_fwd_valid;
  wire [1:0] pin_fwd_stream;
  wire [15:0] pin_fwd_seq;
  wire [31:0] pin_fwd_mask;
  wire [255:0] pin_fwd_data;
  logic [3:0] pin_fwd_credit;
  wire pin_mem_load0_valid;
  wire pin_mem_load1_valid;
  wire pin_mem_load2_valid;
  wire pin_mem_load3_valid;
  logic pin_mem_load0_ready;
  logic pin_mem_load1_ready;
  logic pin_mem_load2_ready;
  logic pin_mem_load3_ready;
  wire [26:0] pin_mem_load0_line;
  wire [26:0] pin_mem_load1_line;
  wire [26:0] pin_mem_load2_line;
  wire [26:0] pin_mem_load3_line;
  wire [31:0] pin_mem_load0_mask;
  wire [31:0] pin_mem_load1_mask;
  wire [31:0] pin_mem_load2_mask;
  wire [31:0] pin_mem_load3_mask;
  wire [15:0] pin_mem_load0_seq;
  wire [15:0] pin_mem_load1_seq;
  wire [15:0] pin_mem_load2_seq;
  wire [15:0] pin_mem_load3_seq;
  wire pin_mem_store_valid;
  logic pin_mem_store_ready;
  wire [26:0] pin_mem_store_line;
  wire [31:0] pin_mem_store_mask;
  wire [255:0] pin_mem_store_data;
  logic pin_ahb_hsel;
  logic [11:0] pin_ahb_haddr;
  logic [1:0] pin_ahb_htrans;
  logic pin_ahb_hwrite;
  logic [2:0] pin_ahb_hsize;
  logic pin_ahb_hready;
  logic [31:0] pin_ahb_hwdata;
  wire pin_ahb_hreadyout;
  wire pin_ahb_hresp;
  wire [31:0] pin_ahb_hrdata;
  logic [511:0] pin_fill_in_data;
  logic [31:0] pin_fill_in_ctrl;
  wire [511:0] pin_fill_out_data;
  wire [31:0] pin_fill_out_ctrl;

  mdu dut (
    .core_clk(core_clk),
    .core_rst_n(pin_core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(pin_fabric_rst_n),
    .test_mode(pin_test_mode),
    .scan_en(pin_scan_en),
    .scan_in(pin_scan_in),
    .scan_out(pin_scan_out),
    .mbist_mode(pin_mbist_mode),
    .mbist_start(pin_mbist_start),
    .mbist_done(pin_mbist_done),
    .mbist_fail(pin_mbist_fail),
    .desc_valid(pin_desc_valid),
    .desc_ready(pin_desc_ready),
    .desc_data(pin_desc_data),
    .store_valid(pin_store_valid),
    .store_ready(pin_store_ready),
    .store_stream(pin_store_stream),
    .store_data(pin_store_data),
    .store_single(pin_store_single),
    .fwd_valid(pin_fwd_valid),
    .fwd_stream(pin_fwd_stream),
    .fwd_seq(pin_fwd_seq),
    .fwd_mask(pin_fwd_mask),
    .fwd_data(pin_fwd_data),
    .fwd_credit(pin_fwd_credit),
    .mem_load0_valid(pin_mem_load0_valid),
    .mem_load0_ready(pin_mem_load0_ready),
    .mem_load0_line(pin_mem_load0_line),
    .mem_load0_mask(pin_mem_load0_mask),
    .mem_load0_seq(pin_mem_load0_seq),
    .mem_load1_valid(pin_mem_load1_valid),
    .mem_load1_ready(pin_mem_load1_ready),
    .mem_load1_line(pin_mem_load1_line),
    .mem_load1_mask(pin_mem_load1_mask),
    .mem_load1_seq(pin_mem_load1_seq),
    .mem_load2_valid(pin_mem_load2_valid),
    .mem_load2_ready(pin_mem_load2_ready),
    .mem_load2_line(pin_mem_load2_line),
    .mem_load2_mask(pin_mem_load2_mask),
    .mem_load2_seq(pin_mem_load2_seq),
    .mem_load3_valid(pin_mem_load3_valid),
    .mem_load3_ready(pin_mem_load3_ready),
    .mem_load3_line(pin_mem_load3_line),
    .mem_load3_mask(pin_mem_load3_mask),
    .mem_load3_seq(pin_mem_load3_seq),
    .mem_store_valid(pin_mem_store_valid),
    .mem_store_ready(pin_mem_store_ready),
    .mem_store_line(pin_mem_store_line),
    .mem_store_mask(pin_mem_store_mask),
    .mem_store_data(pin_mem_store_data),
    .ahb_hsel(pin_ahb_hsel),
    .ahb_haddr(pin_ahb_haddr),
    .ahb_htrans(pin_ahb_htrans),
    .ahb_hwrite(pin_ahb_hwrite),
    .ahb_hsize(pin_ahb_hsize),
    .ahb_hready(pin_ahb_hready),
    .ahb_hwdata(pin_ahb_hwdata),
    .ahb_hreadyout(pin_ahb_hreadyout),
    .ahb_hresp(pin_ahb_hresp),
    .ahb_hrdata(pin_ahb_hrdata),
    .fill_in_data(pin_fill_in_data),
    .fill_in_ctrl(pin_fill_in_ctrl),
    .fill_out_data(pin_fill_out_data),
    .fill_out_ctrl(pin_fill_out_ctrl)
  );

  // data phase owner on the AHB-Lite bus
  typedef enum int {OWNER_NONE, OWNER_DUT, OWNER_OTHER} owner_t;
  owner_t data_owner;

  // memory port's own ready, and the consumer's window on each load port
  logic [3:0] memory_ready;
  int consumer_limit [LOAD_PORTS];

  // other slave and write data phase
  int other_wait_plan;
  int pin_other_wait_plan;
  int other_waits;
  bit ahb_write_phase;

  // Pin exchange

  // We drive every input and sample every output at the falling edge of its clock, and the
  // rest of the bench works on these copies at the rising edge. The design's gated clocks
  // rise a delta after the clock pin, so an input changed at the rising edge would reach
  // some flops of that edge and not others.
  function automatic void exchange_core_pins();
    scan_out = pin_scan_out;
    mbist_done = pin_mbist_done;
    mbist_fail = pin_mbist_fail;
    desc_ready = pin_desc_ready;
    store_ready = pin_store_ready;
    store_single = pin_store_single;
    fwd_valid = pin_fwd_valid;
    fwd_stream = pin_fwd_stream;
    fwd_seq = pin_fwd_seq;
    fwd_mask = pin_fwd_mask;
    fwd_data = pin_fwd_data;
    mem_load0_valid = pin_mem_load0_valid;
    mem_load1_valid = pin_mem_load1_valid;
    mem_load2_valid = pin_mem_load2_valid;
    mem_load3_valid = pin_mem_load3_valid;
    mem_load0_line = pin_mem_load0_line;
    mem_load1_line = pin_mem_load1_line;
    mem_load2_line = pin_mem_load2_line;
    mem_load3_line = pin_mem_load3_line;
    mem_load0_mask = pin_mem_load0_mask;
    mem_load1_mask = pin_mem_load1_mask;
    mem_load2_mask = pin_mem_load2_mask;
    mem_load3_mask = pin_mem_load3_mask;
    mem_load0_seq = pin_mem_load0_seq;
    mem_load1_seq = pin_mem_load1_seq;
    mem_load2_seq = pin_mem_load2_seq;
    mem_load3_seq = pin_mem_load3_seq;
    mem_store_valid = pin_mem_store_valid;
    mem_store_line = pin_mem_store_line;
    mem_store_mask = pin_mem_store_mask;
    mem_store_data = pin_mem_store_data;
    fill_out_data = pin_fill_out_data;
    fill_out_ctrl = pin_fill_out_ctrl;

    pin_core_rst_n = core_rst_n;
    pin_test_mode = test_mode;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    pin_mbist_mode = mbist_mode;
    pin_mbist_start = mbist_start;
    pin_desc_valid = desc_valid;
    pin_desc_data = desc_data;
    pin_store_valid = store_valid;
    pin_store_stream = store_stream;
    pin_store_data = store_data;
    pin_fwd_credit = fwd_credit;
    mem_load0_ready = memory_ready[0] && !(mem_load0_valid && consumer_refuses(0, mem_load0_seq));
    mem_load1_ready = memory_ready[1] && !(mem_load1_valid && consumer_refuses(1, mem_load1_seq));
    mem_load2_ready = memory_ready[2] && !(mem_load2_valid && consumer_refuses(2, mem_load2_seq));
    mem_load3_ready = memory_ready[3] && !(mem_load3_valid && consumer_refuses(3, mem_load3_seq));
    pin_mem_load0_ready = mem_load0_ready;
    pin_mem_load1_ready = mem_load1_ready;
    pin_mem_load2_ready = mem_load2_ready;
    pin_mem_load3_ready = mem_load3_ready;
    pin_mem_store_ready = mem_store_ready;
    pin_fill_in_data = fill_in_data;
    pin_fill_in_ctrl = fill_in_ctrl;
  endfunction

  function automatic void exchange_fabric_pins();
    ahb_hreadyout = pin_ahb_hreadyout;
    ahb_hresp = pin_ahb_hresp;
    ahb_hrdata = pin_ahb_hrdata;
    ahb_hready = data_owner == OWNER_DUT ? ahb_hreadyout : data_owner == OWNER_OTHER ? other_waits == 0 : 1'b1;

    // noise on idle bus lines
    pin_fabric_rst_n = fabric_rst_n;
    pin_ahb_htrans = ahb_htrans;
    pin_ahb_hsel = ahb_htrans[1] ? ahb_hsel : 1'($urandom);
    pin_ahb_haddr = ahb_htrans[1] ? ahb_haddr : 12'($urandom);
    pin_ahb_hwrite = ahb_htrans[1] ? ahb_hwrite : 1'($urandom);
    pin_ahb_hsize = ahb_htrans[1] ? ahb_hsize : 3'($urandom);
    pin_ahb_hready = ahb_hready;
    pin_ahb_hwdata = ahb_write_phase ? ahb_hwdata : $urandom;
    pin_other_wait_plan = other_wait_plan;
  endfunction

  always @(negedge core_clk)
    exchange_core_pins();

  always @(negedge fabric_clk)
    exchange_fabric_pins();

  // port groups
  wire [3:0] load_valid = {mem_load3_valid, mem_load2_valid, mem_load1_valid, mem_load0_valid};
  wire [3:0] load_ready = {mem_load3_ready, mem_load2_ready, mem_load1_ready, mem_load0_ready};
  logic [26:0] load_line [LOAD_PORTS];
  logic [31:0] load_mask [LOAD_PORTS];
  logic [15:0] load_seq [LOAD_PORTS];

  always_comb begin
    load_line[0] = mem_load0_line;
    load_line[1] = mem_load1_line;
    load_line[2] = mem_load2_line;
    load_line[3] = mem_load3_line;
    load_mask[0] = mem_load0_mask;
    load_mask[1] = mem_load1_mask;
    load_mask[2] = mem_load2_mask;
    load_mask[3] = mem_load3_mask;
    load_seq[0] = mem_load0_seq;
    load_seq[1] = mem_load1_seq;
    load_seq[2] = mem_load2_seq;
    load_seq[3] = mem_load3_seq;
  end

  // Run state

  class load_track;
    stream_ref stream;
    int count;
    bit bypass;
    bit sent [];
    bit have [];
    bit forwarded [];
    data_t data [];
    longint deadline [];
    logic [63:0] element_value [];
    int oldest_unsent;
    int next_deliver;
    int delivered_elements;
    int hold_seq;
    longint last_send;

    function new(stream_ref source, bit bypass_value);
      stream = source;
      count = source.vectors();
      bypass = bypass_value;
      sent = new[count];
      have = new[count];
      forwarded = new[count];
      data = new[count];
      deadline = new[count];
      element_value = new[source.elements];
      foreach (sent[v]) begin
        sent[v] = 0;
        have[v] = 0;
        forwarded[v] = 0;
        deadline[v] = -1;
      end
      oldest_unsent = 0;
      next_deliver = 0;
      delivered_elements = 0;
      hold_seq = -1;
      last_send = 0;
    endfunction
  endclass

  class kernel_run;
    kernel_ref kernel;
    int id;
    value_mode_t value_mode;
    bit latency_check;
    bit started;
    bit unit_done;
    load_track loads [LOAD_PORTS];

    bit packing_known;
    stream_ref fabric_streams [STORE_PORTS];
    int fabric_stream [$];
    int fabric_vector [$];
    int next_beat;
    int hold_beat;
    longint hold_until;
    int wrong_stream_beat;
    longint beat_cycle [];
    int allowed_beats;
    longint allowed_cycle [];
    int drained;
    int drain_limit;
    longint start_cycle;
    longint done_cycle;

    function new(kernel_ref source, int number, value_mode_t mode);
      kernel = source;
      id = number;
      value_mode = mode;
      latency_check = 0;
      started = 0;
      unit_done = 0;
      for (int k = 0; k < LOAD_PORTS; k++) begin
        loads[k] = null;
        if (source.has(k))
          loads[k] = new(source.streams[k], source.bypass[k]);
      end
      packing_known = 0;
      next_beat = 0;
      hold_beat = -1;
      hold_until = 0;
      wrong_stream_beat = -1;
      beat_cycle = new[source.store_vectors()];
      allowed_beats = 0;
      allowed_cycle = new[source.store_vectors()];
      drained = 0;
      drain_limit = -1;
      start_cycle = 0;
      done_cycle = 0;
    endfunction

    function bit all_delivered();
      for (int k = 0; k < LOAD_PORTS; k++)
        if (loads[k] != null)
          if (loads[k].next_deliver < loads[k].count)
            return 0;
      return 1;
    endfunction
  endclass

  class memory_return;
    kernel_run run;
    int seq;
    data_t data;
    longint due;
  endclass

  memory_image memory;
  kernel_run current_run;
  kernel_run active_runs [$];
  memory_return returns [LOAD_PORTS][$];
  longint credit_due [LOAD_PORTS][$];
  int credits [LOAD_PORTS];
  int consumer_held [LOAD_PORTS];
  int next_run_id;

  // descriptor queue of the streaming engine
  logic [127:0] desc_beats [$];
  kernel_run desc_run [$];
  bit desc_first [$];
  bit desc_starts [$];

  // environment settings
  int load_ready_pct [LOAD_PORTS];
  int store_ready_pct;
  bit store_port_hold;
  int store_gap_pct;
  int store_latency;
  int desc_gap_pct;
  int deliver_stall_pct;
  int credit_delay_max;
  int memory_latency_min;
  int memory_latency_max;
  bit fill_random;

  // register values the core should hold
  bit ctrl_forward;
  bit ctrl_bypass;
  bit ctrl_count;

  // expected counters since the last core reset
  longint total_kernels;
  longint total_desc_errors;
  longint total_bypass;
  longint total_memory;
  longint total_forward;
  longint total_insert;
  longint total_drain;
  status_ref status_model;

  longint cycle;
  longint run_limit;
  longint last_progress;
  int core_reset_cycles;
  int fabric_reset_cycles;
  int ahb_waits;
  bit core_armed;
  bit fabric_armed;
  int table_depth;
  logic [31:0] config_value;
  string test_name;

  // port activity, for the figures
  longint count_load_accept;
  longint count_forward;
  longint count_beats;
  longint count_drains;
  longint count_table_sent [LOAD_PORTS];
  longint count_fill_toggles;
  longint count_fill_cycles;
  bit measure_fill;

  // Helpers

  bit failed;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s (core cycle %0d, %s)", message, cycle, test_name);
    failed = 1;
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic data_t random_data();
    data_t value;
    for (int w = 0; w < 8; w++)
      value[w*32 +: 32] = $urandom;
    return value;
  endfunction

  // noise on idle payloads
  function automatic void scramble_descriptor();
    desc_data <= {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void scramble_store();
    store_data <= random_data();
    store_stream <= 1'($urandom);
  endfunction

  function automatic logic [63:0] element_hash(int run_id, int stream, int element);
    logic [63:0] value;
    value = {32'(run_id * 2654435761 + stream * 40503), 32'(element)} * 64'h9E3779B97F4A7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58476D1CE4E5B9;
    return value ^ (value >> 32);
  endfunction

  function automatic stream_ref stream_1d(bit store, int number, int width_log2, logic [31:0] offset,
                                          logic [31:0] size, logic [31:0] stride);
    stream_ref stream;
    stream = new(store, number, width_log2, 1);
    stream.set_dimension(0, offset, size, stride);
    return stream;
  endfunction

  function automatic stream_ref stream_2d(bit store, int number, int width_log2, logic [31:0] offset, int size0,
                                          int stride0, int size1, int stride1);
    stream_ref stream;
    stream = new(store, number, width_log2, 2);
    stream.set_dimension(0, offset, 32'(size0), 32'(stride0));
    stream.set_dimension(1, 32'd0, 32'(size1), 32'(stride1));
    return stream;
  endfunction

  function automatic stream_ref stream_3d(bit store, int number, int width_log2, logic [31:0] offset, int size0,
                                          int stride0, int size1, int stride1, int size2, int stride2);
    stream_ref stream;
    stream = new(store, number, width_log2, 3);
    stream.set_dimension(0, offset, 32'(size0), 32'(stride0));
    stream.set_dimension(1, 32'd0, 32'(size1), 32'(stride1));
    stream.set_dimension(2, 32'd0, 32'(size2), 32'(stride2));
    return stream;
  endfunction

  function automatic stream_ref copy_stream(stream_ref source, bit single);
    stream_ref copy;
    copy = new(source.store, source.number, source.width_log2, source.dims);
    for (int d = 0; d < DIMS; d++)
      copy.set_dimension(d, source.offset[d], source.size[d], source.stride[d]);
    copy.compute_extent();
    copy.single = single;
    copy.generate_vectors();
    return copy;
  endfunction

  function automatic kernel_ref new_kernel();
    kernel_ref kernel;
    kernel = new();
    kernel.forward_enable = ctrl_forward;
    kernel.bypass_enable = ctrl_bypass;
    return kernel;
  endfunction

  function automatic void push_beat(logic [127:0] beat, kernel_run run, bit first, bit starts);
    desc_beats.push_back(beat);
    desc_run.push_back(run);
    desc_first.push_back(first);
    desc_starts.push_back(starts);
  endfunction

  function automatic void push_descriptor(stream_ref stream, bit start, kernel_run run, bit first);
    push_beat(header_beat(stream.store, stream.number, stream.width_log2, stream.dims, start), run, first, 0);
    for (int d = 0; d < stream.dims; d++)
      push_beat(dimension_beat(stream.offset[d], stream.size[d], stream.stride[d]), run, 0,
                start && d == stream.dims - 1);
  endfunction

  // Descriptors go out in a shuffled order, with start on the last one.
  function automatic kernel_run issue(kernel_ref kernel, value_mode_t mode = VALUE_HASH, bit shuffle = 0,
                                      bit stores_first = 0);
    kernel_run run;
    int order [$];
    int s;
    kernel.finalize();
    run = new(kernel, next_run_id, mode);
    next_run_id++;
    for (int i = 0; i < STREAMS; i++) begin
      s = stores_first ? (i + STORE_BASE) % STREAMS : i;
      if (kernel.has(s))
        order.push_back(s);
    end
    if (shuffle)
      order.shuffle();
    if (order.size() == 0)
      $fatal(1, "issue: kernel without streams");
    for (int i = 0; i < order.size(); i++)
      push_descriptor(kernel.streams[order[i]], i == order.size() - 1, run, i == 0);
    return run;
  endfunction

  // Core-side checks and models

  // The ports carry the vector index modulo 2^16. A correct unit only shows vectors within the
  // window of the stream's oldest unsent one, so we take the index nearest to that vector.
  function automatic int vector_index(kernel_run run, int k, logic [SEQ_BITS-1:0] seq);
    int base;
    logic signed [SEQ_BITS-1:0] offset;
    if (run == null)
      return int'(seq);
    if (run.loads[k] == null)
      return int'(seq);
    base = run.loads[k].oldest_unsent;
    offset = seq - SEQ_BITS'(base);
    return base + int'(offset);
  endfunction

  function automatic bit consumer_refuses(int k, logic [SEQ_BITS-1:0] seq);
    return vector_index(current_run, k, seq) >= consumer_limit[k];
  endfunction

  function automatic void note_send(kernel_run run, int k, int seq, bit forwarded);
    load_track track;
    track = run.loads[k];
    if (track.sent[seq])
      fail($sformatf("load %0d vector %0d sent twice", k, seq));
    if (track.bypass) begin
      if (forwarded)
        fail($sformatf("bypassing load %0d vector %0d was forwarded", k, seq));
      if (seq != track.oldest_unsent)
        fail($sformatf("bypassing load %0d sent vector %0d out of order, expected %0d", k, seq, track.oldest_unsent));
    end else if (seq - track.oldest_unsent >= LOAD_WINDOW) begin
      fail($sformatf("load %0d vector %0d sent outside the window, oldest unsent %0d", k, seq, track.oldest_unsent));
    end
    track.sent[seq] = 1;
    track.forwarded[seq] = forwarded;
    track.last_send = cycle;
    consumer_held[k]++;
    if (consumer_held[k] > LOAD_WINDOW + FWD_CREDITS)
      fail($sformatf("consumer of load %0d holds %0d vectors, more than its %0d buffers", k, consumer_held[k],
                     LOAD_WINDOW + FWD_CREDITS));
    if (track.bypass)
      track.oldest_unsent++;
    else
      count_table_sent[k]++;
    last_progress = cycle;
  endfunction

  // masked bytes of a line, highest first, with -- for a gap in the mask
  function automatic string masked_text(data_t data, mask_t mask);
    string text;
    text = "";
    for (int b = 31; b >= 0; b--)
      if (mask[b])
        text = {text, $sformatf("%h", data[b*8 +: 8])};
      else if (mask & ((32'd1 << b) - 32'd1) && text != "")
        text = {text, "--"};
    return text;
  endfunction

  function automatic void check_load_data(kernel_run run, int k, int seq, data_t data, string path);
    data_t expected;
    bit missing;
    mask_t mask;
    expected = run.kernel.expected(k, seq, memory, missing);
    mask = run.kernel.streams[k].vector_mask[seq];
    if (missing)
      fail($sformatf("load %0d vector %0d returned %s on %s before an older store's data arrived", k, seq,
                     masked_text(data, mask), path));
    for (int b = 0; b < 32; b++)
      if (mask[b] && data[b*8 +: 8] !== expected[b*8 +: 8])
        fail($sformatf("load %0d vector %0d byte %0d on %s: got %h, expected %h", k, seq, b, path,
                       data[b*8 +: 8], expected[b*8 +: 8]));
  endfunction

  function automatic void receive(kernel_run run, int k, int seq, data_t data, bit forwarded);
    load_track track;
    track = run.loads[k];
    if (track.have[seq])
      fail($sformatf("load %0d vector %0d received twice", k, seq));
    if (forwarded)
      check_load_data(run, k, seq, data, "fwd");
    track.have[seq] = 1;
    track.data[seq] = data;
  endfunction

  function automatic bit check_vector(kernel_run run, int k, int seq, logic [26:0] line, logic [31:0] mask,
                                      bit line_visible, string path);
    if (run == null) begin
      fail($sformatf("%s vector of load %0d outside a kernel", path, k));
      return 0;
    end
    if (run.loads[k] == null) begin
      fail($sformatf("%s vector of load %0d, a stream the kernel does not have", path, k));
      return 0;
    end
    if (seq < 0 || seq >= run.loads[k].count) begin
      fail($sformatf("%s vector %0d of load %0d outside its %0d vectors", path, seq, k, run.loads[k].count));
      return 0;
    end
    if (line_visible && line !== run.kernel.streams[k].vector_line[seq])
      fail($sformatf("%s load %0d vector %0d line %h, expected %h", path, k, seq, line,
                     run.kernel.streams[k].vector_line[seq]));
    if (mask !== run.kernel.streams[k].vector_mask[seq])
      fail($sformatf("%s load %0d vector %0d mask %h, expected %h", path, k, seq, mask,
                     run.kernel.streams[k].vector_mask[seq]));
    return 1;
  endfunction

  int accepted_k [$];
  int accepted_seq [$];

  function automatic void take_loads();
    memory_return entry;
    longint due;
    int seq;
    accepted_k.delete();
    accepted_seq.delete();
    for (int k = 0; k < LOAD_PORTS; k++) begin
      if (load_valid[k] !== 1'b1)
        continue;
      seq = vector_index(current_run, k, load_seq[k]);

      // The consumer may refuse a vector outside the window, so one that is only presented
      // is checked as well.
      if (current_run != null)
        if (current_run.loads[k] != null)
          if (!current_run.loads[k].bypass && seq - current_run.loads[k].oldest_unsent >= LOAD_WINDOW)
            fail($sformatf("mem_load%0d presents vector %0d outside the window, oldest unsent %0d", k, seq,
                           current_run.loads[k].oldest_unsent));
      if (!load_ready[k])
        continue;
      if (!check_vector(current_run, k, seq, load_line[k], load_mask[k], 1, "mem_load"))
        return;
      note_send(current_run, k, seq, 0);
      entry = new();
      entry.run = current_run;
      entry.seq = seq;
      entry.data = memory.read(load_line[k]);
      check_load_data(current_run, k, seq, entry.data, "memory");
      due = cycle + longint'(random_range(memory_latency_min, memory_latency_max));
      if (returns[k].size() > 0)
        if (returns[k][returns[k].size() - 1].due > due)
          due = returns[k][returns[k].size() - 1].due;
      entry.due = due;
      returns[k].push_back(entry);
      accepted_k.push_back(k);
      accepted_seq.push_back(seq);
      count_load_accept++;
      if (ctrl_count) begin
        if (current_run.loads[k].bypass)
          total_bypass++;
        else
          total_memory++;
      end
    end
  endfunction

  function automatic void take_forward();
    int k;
    int seq;
    if (!fwd_valid)
      return;
    k = int'(fwd_stream);
    seq = vector_index(current_run, k, fwd_seq);
    if (credits[k] == 0)
      fail($sformatf("forward of load %0d vector %0d without a credit", k, seq));
    credits[k]--;
    if (!check_vector(current_run, k, seq, '0, fwd_mask, 0, "fwd"))
      return;
    if (!(current_run.kernel.may_overlap[k][0] || current_run.kernel.may_overlap[k][1]))
      fail($sformatf("forward of load %0d, which may overlap no store", k));
    if (!current_run.kernel.forward_enable)
      fail("forward while CTRL.forward is clear");
    for (int b = 0; b < 32; b++)
      if (!fwd_mask[b] && fwd_data[b*8 +: 8] !== 8'h00)
        fail($sformatf("fwd load %0d vector %0d byte %0d outside the mask is %h", k, seq, b, fwd_data[b*8 +: 8]));
    note_send(current_run, k, seq, 1);
    if (current_run.loads[k].deadline[seq] >= 0 && cycle > current_run.loads[k].deadline[seq])
      fail($sformatf("load %0d vector %0d forwarded %0d cycles after its store's data", k, seq,
                     cycle - current_run.loads[k].deadline[seq] + FORWARD_BOUND));
    current_run.loads[k].deadline[seq] = -1;
    receive(current_run, k, seq, fwd_data, 1);
    count_forward++;
    if (ctrl_count)
      total_forward++;
  endfunction

  function automatic void take_drain();
    kernel_run run;
    int t;
    data_t value;
    int k;
    int seq;
    if (!(mem_store_valid && mem_store_ready))
      return;
    run = current_run;
    if (run == null) begin
      fail("store drained outside a kernel");
      return;
    end
    if (run.drained >= run.kernel.store_vectors()) begin
      fail("more store vectors drained than the kernel has");
      return;
    end
    t = run.drained;
    if (mem_store_line !== run.kernel.table_line(t) || mem_store_mask !== run.kernel.table_mask(t))
      fail($sformatf("drain %0d line %h mask %h, expected line %h mask %h", t, mem_store_line, mem_store_mask,
                     run.kernel.table_line(t), run.kernel.table_mask(t)));
    if (!run.kernel.store_present[t])
      fail($sformatf("store %0d drained before its data beat", t));
    value = run.kernel.store_data[t];
    for (int b = 0; b < 32; b++)
      if (mem_store_mask[b] && mem_store_data[b*8 +: 8] !== value[b*8 +: 8])
        fail($sformatf("drain %0d byte %0d is %h, expected %h", t, b, mem_store_data[b*8 +: 8], value[b*8 +: 8]));

    // a load that must follow this store may not share its cycle
    for (int i = 0; i < accepted_k.size(); i++) begin
      k = accepted_k[i];
      seq = accepted_seq[i];
      if (run.kernel.streams[k].vector_line[seq] == mem_store_line &&
          (run.kernel.streams[k].vector_mask[seq] & mem_store_mask) != 0 &&
          run.kernel.store_older(t, seq))
        fail($sformatf("load %0d vector %0d accepted in the cycle of the older store %0d", k, seq, t));
    end

    run.kernel.note_drain(mem_store_line, memory.read(mem_store_line));
    memory.write(mem_store_line, mem_store_data, mem_store_mask);
    run.drained++;
    count_drains++;
    last_progress = cycle;
    if (ctrl_count)
      total_drain++;
  endfunction

  function automatic void take_memory_returns();
    memory_return entry;
    for (int k = 0; k < LOAD_PORTS; k++) begin
      if (returns[k].size() == 0)
        continue;
      if (returns[k][0].due > cycle)
        continue;
      entry = returns[k].pop_front();
      receive(entry.run, k, entry.seq, entry.data, 0);
    end
  endfunction

  function automatic void deliver_one(kernel_run run, int k);
    load_track track;
    int seq;
    logic [31:0] address;
    logic [63:0] value;
    track = run.loads[k];
    seq = track.next_deliver;
    if (run.value_mode != VALUE_HASH)
      for (int e = track.stream.vector_first[seq]; e <= track.stream.vector_last[seq]; e++) begin
        address = track.stream.element_address[e];
        value = '0;
        for (int b = 0; b < track.stream.width; b++)
          value[b*8 +: 8] = track.data[seq][(int'(address[4:0]) + b) * 8 +: 8];
        track.element_value[e] = value;
      end
    track.delivered_elements = track.stream.vector_last[seq] + 1;
    consumer_held[k]--;
    if (track.forwarded[seq])
      credit_due[k].push_back(cycle + longint'(random_range(0, credit_delay_max)));
    track.next_deliver++;
    last_progress = cycle;
  endfunction

  function automatic void consumer_deliver();
    kernel_run run;
    for (int k = 0; k < LOAD_PORTS; k++) begin
      run = null;
      foreach (active_runs[i])
        if (run == null && active_runs[i].loads[k] != null)
          if (active_runs[i].loads[k].next_deliver < active_runs[i].loads[k].count)
            run = active_runs[i];
      if (run == null)
        continue;
      if (chance(deliver_stall_pct))
        continue;
      if (run.loads[k].hold_seq >= 0 && run.loads[k].next_deliver >= run.loads[k].hold_seq)
        continue;
      if (run.loads[k].have[run.loads[k].next_deliver])
        deliver_one(run, k);
    end
  endfunction

  // The consumer buffers LOAD_WINDOW + FWD_CREDITS vectors a stream. It takes a memory vector
  // only below LOAD_WINDOW above its own oldest vector that the fabric has not taken, and
  // nothing of a kernel while an older one still has vectors to take.
  function automatic void update_consumer_window();
    kernel_run oldest;
    for (int k = 0; k < LOAD_PORTS; k++) begin
      consumer_limit[k] = 32'h7FFF_FFFF;
      if (current_run == null)
        continue;
      if (current_run.loads[k] == null)
        continue;
      oldest = null;
      foreach (active_runs[i])
        if (oldest == null && active_runs[i].loads[k] != null)
          if (active_runs[i].loads[k].next_deliver < active_runs[i].loads[k].count)
            oldest = active_runs[i];
      if (oldest == current_run)
        consumer_limit[k] = current_run.loads[k].next_deliver + LOAD_WINDOW;
      else if (oldest != null)
        consumer_limit[k] = 0;
    end
  endfunction

  function automatic void drive_credits();
    logic [3:0] pulses;
    pulses = '0;
    for (int k = 0; k < LOAD_PORTS; k++)
      if (credit_due[k].size() > 0)
        if (credit_due[k][0] <= cycle) begin
          void'(credit_due[k].pop_front());
          pulses[k] = 1'b1;
          if (credits[k] < FWD_CREDITS)
            credits[k]++;
        end
    fwd_credit <= pulses;
  endfunction

  // Store beats
  function automatic logic [63:0] store_value(kernel_run run, int s, int e);
    logic [63:0] sum;
    logic [63:0] value;
    logic [31:0] address;
    data_t line;
    case (run.value_mode)
      VALUE_PREFIX: begin
        sum = 64'(run.loads[0].element_value[e][31:0] + run.loads[1].element_value[e][31:0]);
        return sum;
      end
      VALUE_COPY:
        return run.loads[0].element_value[e];

      // every byte differs from memory, so a stale read fails on its first byte
      VALUE_INVERSE: begin
        address = run.fabric_streams[s].element_address[e];
        line = memory.read(address[31:5]);
        value = '0;
        for (int b = 0; b < run.fabric_streams[s].width; b++)
          value[b*8 +: 8] = ~line[(int'(address[4:0]) + b) * 8 +: 8];
        return value;
      end
      default:
        return element_hash(run.id, s, e);
    endcase
  endfunction

  function automatic void learn_packing(kernel_run run);
    int next [STORE_PORTS];
    int pick;
    for (int s = 0; s < STORE_PORTS; s++)
      if (run.kernel.has(STORE_BASE + s) && store_single[s] !== 1'(run.kernel.single[s]))
        fail($sformatf("store_single[%0d] is %b, expected %b", s, store_single[s], run.kernel.single[s]));
    for (int s = 0; s < STORE_PORTS; s++) begin
      next[s] = 0;
      run.fabric_streams[s] = run.kernel.has(STORE_BASE + s) ?
                              copy_stream(run.kernel.streams[STORE_BASE + s], store_single[s]) : null;
    end
    forever begin
      pick = -1;
      for (int s = 0; s < STORE_PORTS; s++)
        if (run.fabric_streams[s] != null)
          if (next[s] < run.fabric_streams[s].vectors())
            if (pick < 0 || next[s] < next[pick])
              pick = s;
      if (pick < 0)
        break;
      run.fabric_stream.push_back(pick);
      run.fabric_vector.push_back(next[pick]);
      next[pick]++;
    end
    if (run.fabric_stream.size() != run.kernel.store_vectors())
      fail($sformatf("packing from store_single gives %0d store beats, expected %0d", run.fabric_stream.size(),
                     run.kernel.store_vectors()));
    run.packing_known = 1;
  endfunction

  function automatic bit beat_allowed(kernel_run run, int t);
    stream_ref stream;
    int last;
    int need;
    stream = run.fabric_streams[run.fabric_stream[t]];
    last = stream.vector_last[run.fabric_vector[t]];
    for (int k = 0; k < LOAD_PORTS; k++) begin
      if (run.loads[k] == null)
        continue;
      need = last + 1 < run.loads[k].stream.elements ? last + 1 : run.loads[k].stream.elements;
      if (run.loads[k].delivered_elements < need)
        return 0;
    end
    return 1;
  endfunction

  function automatic data_t beat_data(kernel_run run, int t);
    stream_ref stream;
    int s;
    int v;
    logic [31:0] address;
    logic [63:0] value;
    data_t data;
    s = run.fabric_stream[t];
    v = run.fabric_vector[t];
    stream = run.fabric_streams[s];
    data = random_data();
    for (int e = stream.vector_first[v]; e <= stream.vector_last[v]; e++) begin
      address = stream.element_address[e];
      value = store_value(run, s, e);
      for (int b = 0; b < stream.width; b++)
        data[(int'(address[4:0]) + b) * 8 +: 8] = value[b*8 +: 8];
    end
    return data;
  endfunction

  int beat_index;

  function automatic void take_store_beat();
    kernel_run run;
    int t;
    run = current_run;
    if (!(store_valid && store_ready))
      return;
    t = beat_index;
    run.kernel.store_data[t] = store_data;
    run.kernel.store_present[t] = 1;
    run.beat_cycle[t] = cycle;
    run.next_beat = t + 1;
    count_beats++;
    last_progress = cycle;
    store_valid <= 1'b0;
    scramble_store();
    beat_index = -1;

    // loads now waiting only for this data get a deadline
    if (run.latency_check && run.kernel.forward_enable)
      for (int k = 0; k < LOAD_PORTS; k++) begin
        load_track track;
        int oldest;
        track = run.loads[k];
        if (track == null)
          continue;
        if (track.bypass || track.oldest_unsent >= track.count)
          continue;
        oldest = track.oldest_unsent;
        if (credits[k] > 0 && run.kernel.forward_source(k, oldest) == t)
          track.deadline[oldest] = cycle + FORWARD_BOUND;
      end
  endfunction

  function automatic void fabric_drive();
    kernel_run run;
    int t;
    run = current_run;
    if (run == null)
      return;
    if (run.kernel.store_vectors() == 0)
      return;
    if (!run.packing_known) begin
      if (beat_index < 0 && store_ready === 1'b1)
        learn_packing(run);
      else
        return;
    end

    // the fabric's own latency counts from the cycle a beat is first allowed
    while (run.allowed_beats < run.kernel.store_vectors() && beat_allowed(run, run.allowed_beats)) begin
      run.allowed_cycle[run.allowed_beats] = cycle;
      run.allowed_beats++;
    end

    if (beat_index >= 0)
      return;
    t = run.next_beat;
    if (t >= run.kernel.store_vectors() || t == run.hold_beat || cycle < run.hold_until || chance(store_gap_pct))
      return;
    if (t >= run.allowed_beats || cycle < run.allowed_cycle[t] + store_latency)
      return;
    store_valid <= 1'b1;
    store_stream <= (t == run.wrong_stream_beat) ? ~1'(run.fabric_stream[t]) : 1'(run.fabric_stream[t]);
    store_data <= beat_data(run, t);
    beat_index = t;
  endfunction

  // Descriptor intake
  bit desc_pending;
  longint desc_hold_until;
  longint desc_taken_cycle;

  function automatic void take_descriptor();
    kernel_run run;
    if (!(desc_valid && desc_ready))
      return;
    run = desc_run[0];
    if (desc_first[0] && current_run != null)
      if (!current_run.unit_done)
        fail($sformatf("first beat of kernel %0d taken before kernel %0d finished", run.id, current_run.id));
    if (desc_starts[0]) begin
      run.started = 1;
      run.start_cycle = cycle;
      current_run = run;
      active_runs.push_back(run);
    end
    void'(desc_beats.pop_front());
    void'(desc_run.pop_front());
    void'(desc_first.pop_front());
    void'(desc_starts.pop_front());
    desc_valid <= 1'b0;
    scramble_descriptor();
    desc_pending = 0;
    desc_taken_cycle = cycle;
    last_progress = cycle;
  endfunction

  function automatic void descriptor_drive();
    if (desc_pending || desc_beats.size() == 0 || cycle < desc_hold_until || chance(desc_gap_pct))
      return;
    desc_valid <= 1'b1;
    desc_data <= desc_beats[0];
    desc_pending = 1;
  endfunction

  // Bookkeeping at the end of the cycle
  function automatic void end_of_cycle();
    kernel_run run;
    load_track track;
    bit done;
    run = current_run;
    done = 0;
    if (run != null)
      done = !run.unit_done;
    if (done) begin
      done = run.drained == run.kernel.store_vectors();
      for (int k = 0; k < LOAD_PORTS; k++) begin
        track = run.loads[k];
        if (track == null)
          continue;
        while (track.oldest_unsent < track.count) begin
          if (!track.sent[track.oldest_unsent])
            break;
          track.oldest_unsent++;
        end
        if (track.oldest_unsent < track.count)
          done = 0;
        for (int v = track.oldest_unsent; v < track.count && v < track.oldest_unsent + LOAD_WINDOW; v++)
          if (!track.sent[v] && track.deadline[v] >= 0 && cycle > track.deadline[v])
            fail($sformatf("load %0d vector %0d not forwarded within %0d cycles of its store's data", k, v,
                           FORWARD_BOUND));
      end
      if (done) begin
        run.unit_done = 1;
        run.done_cycle = cycle;
        if (ctrl_count) begin
          total_kernels++;
          total_insert += run.kernel.store_vectors();
        end
      end
    end
    while (active_runs.size() > 0) begin
      if (!(active_runs[0].unit_done && active_runs[0].all_delivered()))
        break;
      void'(active_runs.pop_front());
    end
  endfunction

  function automatic void drive_readies();
    logic [3:0] ready;
    bit hold;
    for (int k = 0; k < LOAD_PORTS; k++)
      ready[k] = chance(load_ready_pct[k]);
    memory_ready <= ready;
    hold = store_port_hold;
    if (current_run != null)
      if (current_run.drain_limit >= 0 && current_run.drained >= current_run.drain_limit)
        hold = 1;
    mem_store_ready <= !hold && chance(store_ready_pct);
  endfunction

  function automatic void count_desc_errors(int count);
    total_desc_errors += count;
    if (count > 0)
      status_model.error_event(STATUS_DESC_ERROR);
  endfunction

  function automatic void reset_core_models();
    current_run = null;
    active_runs.delete();
    for (int k = 0; k < LOAD_PORTS; k++) begin
      returns[k].delete();
      credit_due[k].delete();
      credits[k] = FWD_CREDITS;
      consumer_held[k] = 0;
    end
    desc_beats.delete();
    desc_run.delete();
    desc_first.delete();
    desc_starts.delete();
    desc_pending = 0;
    beat_index = -1;
    total_kernels = 0;
    total_desc_errors = 0;
    total_bypass = 0;
    total_memory = 0;
    total_forward = 0;
    total_insert = 0;
    total_drain = 0;
    status_model.core_reset();
  endfunction

  // Fill bus
  logic [543:0] fill_history [2];
  int fill_valid_cycles;

  function automatic void fill_step();
    logic [543:0] next;
    logic [543:0] previous;
    previous = {fill_in_ctrl, fill_in_data};
    if (fill_valid_cycles >= 2 && {fill_out_ctrl, fill_out_data} !== fill_history[1])
      fail("fill_out is not fill_in of one cycle before");
    next = previous;
    if (fill_random) begin
      for (int w = 0; w < 17; w++)
        next[w*32 +: 32] = $urandom;
    end else begin
      int flip;
      flip = random_range(0, 543);
      next[flip] = ~next[flip];
    end
    if (measure_fill) begin
      count_fill_toggles += $countones(next ^ previous);
      count_fill_cycles++;
    end
    fill_history[1] = fill_history[0];
    fill_history[0] = next;
    fill_in_data <= next[511:0];
    fill_in_ctrl <= next[543:512];
    if (fill_valid_cycles < 2)
      fill_valid_cycles++;
  endfunction

  // quiet outputs while the core is in reset
  function automatic void check_core_quiet();
    if (desc_ready !== 1'b0 || store_ready !== 1'b0 || fwd_valid !== 1'b0 || load_valid !== 4'b0000 ||
        mem_store_valid !== 1'b0 || mbist_done !== 1'b0)
      fail($sformatf("core outputs active in reset: desc_ready %b store_ready %b fwd_valid %b load %b store %b done %b",
                     desc_ready, store_ready, fwd_valid, load_valid, mem_store_valid, mbist_done));
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    fill_step();
    if (!desc_valid)
      scramble_descriptor();
    if (!store_valid)
      scramble_store();
    if (cycle > run_limit)
      fail("watchdog: run too long");
    if (!pin_core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles == 1)
        reset_core_models();
      if (core_reset_cycles >= 4) begin
        core_armed = 1;
        check_core_quiet();
      end
      for (int k = 0; k < LOAD_PORTS; k++)
        credits[k] = FWD_CREDITS;
      desc_valid <= 1'b0;
      store_valid <= 1'b0;
      scramble_descriptor();
      scramble_store();
      fwd_credit <= '0;
      drive_readies();
      last_progress = cycle;
    end else begin
      core_reset_cycles = 0;
      if (core_armed) begin
        take_descriptor();
        take_store_beat();
        take_forward();
        take_loads();
        take_drain();
        take_memory_returns();
        consumer_deliver();
        end_of_cycle();
        fabric_drive();
        drive_credits();
        descriptor_drive();
        if (current_run != null)
          if (current_run.packing_known && !current_run.unit_done)
            for (int s = 0; s < STORE_PORTS; s++)
            if (current_run.kernel.has(STORE_BASE + s) && store_single[s] !== 1'(current_run.kernel.single[s]))
              fail($sformatf("store_single[%0d] changed within a kernel", s));
        if (active_runs.size() > 0 && cycle - last_progress > STALL_LIMIT)
          fail("watchdog: no progress at the ports");
      end
      drive_readies();
    end
    update_consumer_window();
  end

  // AHB-Lite master and another slave on the same bus

  always @(posedge fabric_clk) begin
    if (pin_ahb_hready) begin
      data_owner <= !pin_ahb_htrans[1] ? OWNER_NONE : pin_ahb_hsel ? OWNER_DUT : OWNER_OTHER;
      other_waits <= pin_ahb_htrans[1] && !pin_ahb_hsel ? pin_other_wait_plan : 0;
    end else if (other_waits > 0) begin
      other_waits <= other_waits - 1;
    end
    if (!pin_fabric_rst_n) begin
      fabric_reset_cycles++;
      if (fabric_reset_cycles >= 4)
        fabric_armed = 1;
      if (fabric_reset_cycles >= 4 && data_owner != OWNER_DUT && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout low in fabric reset cycle %0d without an access", fabric_reset_cycles));
    end else begin
      fabric_reset_cycles = 0;
    end
    if (fabric_armed && ahb_hresp !== 1'b0)
      fail("ahb_hresp is not OKAY");
  end

  // address phase to another slave
  task automatic ahb_other_address();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h100;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'($urandom);
    other_wait_plan = 0;
  endtask

  // Call right after a fabric_clk edge, so that the address phase is in this cycle.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, input int max_waits = 0, input logic [2:0] size = 3'b010);
    int waits;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge fabric_clk);
    while (!ahb_hready)
      @(posedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    ahb_write_phase = write;
    waits = 0;
    @(posedge fabric_clk);
    while (ahb_hready !== 1'b1) begin
      waits++;
      if (waits > max_waits)
        fail($sformatf("AHB %s of %h took wait states", write ? "write" : "read", address));
      @(posedge fabric_clk);
    end
    ahb_waits = waits;
    ahb_write_phase = 0;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB %s of %h answered ERROR", write ? "write" : "read", address));
    rdata = ahb_hrdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    @(posedge fabric_clk);
    ahb_transfer(1, address, value, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge fabric_clk);
    ahb_transfer(0, address, '0, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // A mismatch is read once more later, to tell a lost write from a late one.
  task automatic reg_expect_written(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic [31:0] later;
    reg_read(address, value);
    if (value !== expected) begin
      fabric_cycles(40);
      reg_read(address, later);
      fail($sformatf("%s reads %h right after the write and %h 40 cycles later, expected %h", name, value, later,
                     expected));
    end
  endtask

  // Pipelined master. Each address phase overlaps the data phase before it. An op with
  // idle_cycles starts as IDLE during the other slave's wait states and turns NONSEQ
  // later, which AHB-Lite allows.
  typedef struct {
    bit to_dut;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int waits;
    bit check;
    logic [31:0] expected;
    int idle_cycles;
  } ahb_op_t;

  logic [31:0] pipeline_reads [$];

  task automatic ahb_pipeline(input ahb_op_t ops [$], input int max_dut_waits = 0);
    ahb_op_t current;
    bit data_phase;
    int waits;
    int idle;
    int i;
    data_phase = 0;
    i = 0;
    @(posedge fabric_clk);
    while (i <= ops.size()) begin
      idle = 0;
      if (i < ops.size()) begin
        idle = ops[i].idle_cycles;
        ahb_hsel = ops[i].to_dut;
        ahb_haddr = ops[i].to_dut ? ops[i].address : 12'($urandom);
        ahb_htrans = idle > 0 ? 2'b00 : 2'b10;
        ahb_hwrite = ops[i].write;
        ahb_hsize = 3'($urandom);
        other_wait_plan = ops[i].to_dut ? 0 : ops[i].waits;
      end else begin
        ahb_htrans = 2'b00;
      end
      ahb_write_phase = data_phase && current.write;
      ahb_hwdata = data_phase && current.write ? current.data : $urandom;
      waits = 0;
      @(posedge fabric_clk);
      while (ahb_hready !== 1'b1) begin
        waits++;
        if (idle > 0) begin
          idle--;
          if (idle == 0)
            ahb_htrans = 2'b10;
        end
        if (data_phase && current.to_dut && waits > max_dut_waits)
          fail($sformatf("AHB %s of %h took wait states in a pipelined sequence", current.write ? "write" : "read",
                         current.address));
        if (waits > 8 && !(data_phase && current.to_dut))
          fail("other slave model held the bus");
        @(posedge fabric_clk);
      end
      if (data_phase && current.to_dut) begin
        if (ahb_hresp !== 1'b0)
          fail($sformatf("AHB access to %h answered ERROR", current.address));
        if (!current.write && current.check && ahb_hrdata !== current.expected)
          fail($sformatf("pipelined read of %h returned %h, expected %h", current.address, ahb_hrdata,
                         current.expected));
        if (!current.write)
          pipeline_reads.push_back(ahb_hrdata);
      end
      data_phase = 0;

      // resend an address phase left IDLE
      if (i < ops.size() && ahb_htrans == 2'b00) begin
        ops[i].idle_cycles = 0;
        continue;
      end
      data_phase = i < ops.size();
      if (data_phase)
        current = ops[i];
      i++;
    end
    ahb_write_phase = 0;
    other_wait_plan = 0;
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // write latency bound in fabric cycles
  localparam int WRITE_BOUND = 32;

  task automatic set_ctrl(input bit enable, input bit forward, input bit bypass, input bit count);
    reg_write(REG_CTRL, {28'd0, count, bypass, forward, enable});
    fabric_cycles(WRITE_BOUND);
    ctrl_forward = forward;
    ctrl_bypass = bypass;
    ctrl_count = count;
  endtask

  task automatic set_watermark(input int value);
    reg_write(REG_WATERMARK, 32'(value));
    fabric_cycles(WRITE_BOUND);
  endtask

  // Test sequencing

  task automatic wait_quiet(input int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      busy = desc_beats.size() > 0 || active_runs.size() > 0;
      for (int k = 0; k < LOAD_PORTS; k++)
        if (credit_due[k].size() > 0)
          busy = 1;
      if (!busy)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail("watchdog: kernels did not complete");
    end
    waited = 0;
    while (desc_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400)
        fail("desc_ready did not return after the kernel");
    end
  endtask

  task automatic run_kernel(input kernel_ref kernel, input value_mode_t mode = VALUE_HASH);
    kernel_run run;
    run = issue(kernel, mode);
    wait_quiet();
  endtask

  task automatic check_counters(input string phase);
    logic [31:0] status;
    fabric_cycles(40);
    reg_expect(REG_KERNELS, 32'(total_kernels), {phase, ": KERNELS"});
    reg_expect(REG_DESC_ERRORS, 32'(total_desc_errors), {phase, ": DESC_ERRORS"});
    reg_expect(REG_LOAD_BYPASS, 32'(total_bypass), {phase, ": LOAD_BYPASS"});
    reg_expect(REG_LOAD_MEMORY, 32'(total_memory), {phase, ": LOAD_MEMORY"});
    reg_expect(REG_LOAD_FORWARD, 32'(total_forward), {phase, ": LOAD_FORWARD"});
    reg_expect(REG_STORE_INSERT, 32'(total_insert), {phase, ": STORE_INSERT"});
    reg_expect(REG_STORE_DRAIN, 32'(total_drain), {phase, ": STORE_DRAIN"});
    reg_read(REG_STATUS, status);
    if (status !== status_model.read(0, 0, 1))
      fail($sformatf("%s: STATUS reads %h, expected %h", phase, status, status_model.read(0, 0, 1)));
  endtask

  task automatic read_park(output logic [31:0] value);
    fabric_cycles(40);
    reg_read(REG_LOAD_PARK, value);
  endtask

  task automatic set_environment(input int load_ready, input int store_ready, input int gaps, input int stalls,
                                 input int credit_delay);
    for (int k = 0; k < LOAD_PORTS; k++)
      load_ready_pct[k] = load_ready;
    store_ready_pct = store_ready;
    store_gap_pct = gaps;
    desc_gap_pct = gaps;
    deliver_stall_pct = stalls;
    credit_delay_max = credit_delay;
  endtask

  task automatic check_config();
    logic [31:0] value;
    reg_read(REG_CONFIG, value);
    config_value = value;
    table_depth = int'(value[7:0]);
    if (table_depth < 24 || table_depth > 48 || value[15:8] !== 8'd16 || value[23:16] !== 8'd8 ||
        value[31:24] !== 8'(CONFIG_VERSION))
      fail($sformatf("CONFIG reads %h", value));

    // the consumer model is sized from the package
    if (LOAD_WINDOW != 8 || FWD_CREDITS != 8)
      fail($sformatf("mdu_pkg gives a window of %0d and %0d credits, the interface specification 8 and 8",
                     LOAD_WINDOW, FWD_CREDITS));
  endtask

  // Kernels

  // Load streams whose byte extents end right below a store stream's first byte or begin right
  // above its last byte. They share no byte with the store, so they must bypass and keep the
  // store packed, and the range check must not take the byte after an extent as part of it.
  // Store 0 packs natively and is met by two loads that do not agree with it. Store 1 runs
  // backwards, so its own first element holds its highest byte.
  task automatic extent_neighbours();
    localparam logic [31:0] BASE = 32'h00C0_0000;
    localparam int ELEMENTS = 40;
    localparam int LOAD_ELEMENTS = 20;
    kernel_ref kernel;
    kernel_run run;
    stream_ref store;
    logic [31:0] base;
    logic [31:0] first;
    logic [31:0] after;
    int width;
    int other;

    set_environment(90, 90, 5, 5, 2);
    for (int r = 0; r < 4; r++) begin
      base = BASE + 32'(r) * 32'h1000;

      // store 0 forwards, one or two dimensions
      width = r;
      first = base + 32'h200;
      kernel = new_kernel();
      if (r % 2 == 0) begin
        store = stream_1d(1, 0, width, first, ELEMENTS, 32'(1 << width));
        after = first + 32'(ELEMENTS << width);
      end else begin
        store = stream_2d(1, 0, width, first, 8, 1 << width, 5, 32'h40);
        after = first + 32'h100 + 32'(8 << width);
      end
      kernel.add(store);
      other = (r + 1) % 4;
      kernel.add(stream_1d(0, 0, other, after, LOAD_ELEMENTS, 32'(2 << other)));
      other = (r + 2) % 4;
      kernel.add(stream_1d(0, 1, other, first - 32'((3 * (LOAD_ELEMENTS - 1) + 1) << other), LOAD_ELEMENTS,
                           32'(3 << other)));
      other = (r + 3) % 4;
      kernel.add(stream_1d(0, 2, other, after, LOAD_ELEMENTS, 32'(1 << other)));
      kernel.add(stream_1d(0, 3, width, first - 32'(LOAD_ELEMENTS << width), LOAD_ELEMENTS, 32'(1 << width)));
      run = issue(kernel);
      wait_quiet();
      check_neighbours(run, "store 0");
      if (run.kernel.element_mode || run.kernel.single[0])
        fail($sformatf("extent neighbours, width %0d: store 0 runs one element a beat in the model", width));
      check_counters($sformatf("extent neighbours, width %0d, store 0", width));

      // store 1 backwards, loads no wider than it, two of them backwards too
      width = 3 - r;
      first = base + 32'hA00;
      after = first + 32'(1 << width);
      kernel = new_kernel();
      store = stream_1d(1, 1, width, first, ELEMENTS, -32'(1 << width));
      kernel.add(store);
      kernel.add(stream_1d(0, 0, width, after, LOAD_ELEMENTS, 32'(1 << width)));
      other = width > 0 ? width - 1 : 0;
      kernel.add(stream_1d(0, 1, other, after + 32'((LOAD_ELEMENTS - 1) << other), LOAD_ELEMENTS,
                           -32'(1 << other)));
      kernel.add(stream_1d(0, 2, width, first - 32'((ELEMENTS - 1) << width) - 32'((2 * LOAD_ELEMENTS - 1) << width),
                           LOAD_ELEMENTS, 32'(2 << width)));
      kernel.add(stream_1d(0, 3, 0, first - 32'((ELEMENTS - 1) << width) - 32'd1, LOAD_ELEMENTS, -32'd1));
      run = issue(kernel);
      wait_quiet();
      check_neighbours(run, "store 1");
      check_counters($sformatf("extent neighbours, width %0d, store 1", width));
    end
  endtask

  // every load stream must meet the kernel's one store stream at a byte boundary
  function automatic void check_neighbours(kernel_run run, string phase);
    stream_ref store;
    stream_ref load;
    store = null;
    for (int s = 0; s < STORE_PORTS; s++)
      if (run.kernel.has(STORE_BASE + s))
        store = run.kernel.streams[STORE_BASE + s];
    if (store == null || store.covers_all)
      $fatal(1, "extent neighbours, %s: no bounded store stream", phase);
    for (int k = 0; k < LOAD_PORTS; k++) begin
      load = run.kernel.streams[k];
      if (load.covers_all || (load.lowest != store.highest + 1 && load.highest + 1 != store.lowest))
        $fatal(1, "extent neighbours, %s: load %0d spans %h to %h, store %h to %h", phase, k, load.lowest,
               load.highest, store.lowest, store.highest);
      if (!run.kernel.bypass[k])
        fail($sformatf("extent neighbours, %s: load %0d does not bypass in the model", phase, k));
    end
  endfunction

  // four bypassing load streams of full lines, and a store stream elsewhere
  task automatic test_disjoint();
    kernel_ref kernel;
    kernel_run run;
    localparam int VECTORS = 768;
    longint window_start;
    longint window_end;
    longint first_count;
    longint last_count;
    real gbps;
    logic [31:0] park;

    set_environment(100, 100, 0, 0, 0);
    kernel = new_kernel();
    for (int k = 0; k < LOAD_PORTS; k++)
      kernel.add(stream_1d(0, k, 3, 32'h0010_0000 + 32'(k) * 32'h0001_0000, 32'(VECTORS * 4), 32'd8));
    kernel.add(stream_1d(1, 0, 3, 32'h0080_0000, 32'(VECTORS), 32'd8));
    run = issue(kernel);

    // steady window from a quarter to three quarters of the load vectors
    wait (count_load_accept >= VECTORS);
    @(posedge core_clk);
    window_start = cycle;
    first_count = count_load_accept;
    wait (count_load_accept >= 3 * VECTORS);
    @(posedge core_clk);
    window_end = cycle;
    last_count = count_load_accept;
    wait_quiet();
    for (int k = 0; k < LOAD_PORTS; k++)
      if (!run.kernel.bypass[k])
        fail($sformatf("disjoint load %0d does not bypass", k));
    gbps = real'(last_count - first_count) * 32.0 / (real'(window_end - window_start) * core_period);
    $display("FIGURE disjoint_load_gbps %0.2f", gbps);
    check_counters("disjoint");
    read_park(park);
    if (park != 0)
      fail($sformatf("LOAD_PARK is %0d with disjoint streams", park));

    // the same loads through the table
    set_ctrl(1, 1, 0, 1);
    set_environment(70, 80, 10, 10, 3);
    kernel = new_kernel();
    for (int k = 0; k < LOAD_PORTS; k++)
      kernel.add(stream_1d(0, k, 2, 32'h0020_0000 + 32'(k) * 32'h0001_0000, 32'd96, 32'd4));
    kernel.add(stream_1d(1, 1, 2, 32'h0090_0000, 32'd64, 32'd4));
    run_kernel(kernel);
    set_ctrl(1, 1, 1, 1);
    check_counters("disjoint through the table");

    extent_neighbours();
  endtask

  // Power virus. One store stream inserts a full line a cycle. Load 0 reads the line that the
  // store of distance vectors back wrote and forwards every vector from it, and loads 1 to 3
  // read the lines of younger stores, so they go to memory without a hit. All five streams
  // pack alike, four 8-byte elements a vector.
  task automatic test_power_virus();
    localparam int VECTORS = 4000;
    localparam logic [31:0] BASE = 32'h0040_0000;
    kernel_ref kernel;
    kernel_run run;
    int latency;
    int distance;
    longint window_start;
    longint cycles;
    longint start_sent [LOAD_PORTS];
    longint start_forwards;
    longint start_drains;
    longint lookups;
    int occupancy;
    int first_occupancy;
    int occupancy_sum;
    int samples;
    logic [31:0] park_before;
    logic [31:0] park;
    logic [31:0] status;
    real rate [LOAD_PORTS];
    real occupancy_mean;
    real inserts;

    // A store gets its data latency cycles after the fabric has taken the loads of its
    // vector, and drains a few cycles later. The load of distance vectors on must look it up
    // in between, which distances latency + 6 to latency + 8 do at every table depth, so we
    // take the middle one.
    latency = 4;
    distance = latency + 7;

    set_watermark(table_depth);
    set_environment(100, 100, 0, 0, 0);
    memory_latency_min = 1;
    memory_latency_max = 1;
    store_latency = latency;
    fill_random = 1;
    read_park(park_before);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 3, BASE, 32'(4 * VECTORS), 32'd8));
    kernel.add(stream_1d(0, 0, 3, BASE - 32'(32 * distance), 32'(4 * VECTORS), 32'd8));
    for (int k = 1; k < LOAD_PORTS; k++)
      kernel.add(stream_1d(0, k, 3, BASE + 32'(64 * k), 32'(4 * VECTORS), 32'd8));

    // The memory ports stall for table_depth cycles once every load is waiting, so the store
    // runs ahead and fills the table. It keeps that lead, since from then on every stream
    // moves one vector a cycle, and the lines of loads 1 to 3 then sit in the table when
    // they are looked up.
    for (int k = 0; k < LOAD_PORTS; k++)
      load_ready_pct[k] = 0;
    run = issue(kernel);
    wait (load_valid == 4'b1111);
    core_cycles(table_depth);
    for (int k = 0; k < LOAD_PORTS; k++)
      load_ready_pct[k] = 100;

    // steady window from a fifth to nine tenths of the store beats
    wait (count_beats >= VECTORS / 5);
    @(posedge core_clk);
    window_start = cycle;
    for (int k = 0; k < LOAD_PORTS; k++)
      start_sent[k] = count_table_sent[k];
    start_forwards = count_forward;
    start_drains = count_drains;
    measure_fill = 1;
    reg_read(REG_STATUS, status);
    if (status[3] !== 1'b1)
      fail("STATUS.active clear while the virus runs");
    occupancy_sum = 0;
    samples = 0;
    do begin
      table_occupancy(occupancy);
      if (samples == 0)
        first_occupancy = occupancy;
      occupancy_sum += occupancy;
      samples++;
      fabric_cycles(50);
    end while (count_beats < VECTORS * 9 / 10);
    table_occupancy(occupancy);
    occupancy_sum += occupancy;
    samples++;
    @(posedge core_clk);
    measure_fill = 0;
    cycles = cycle - window_start;

    // rates over the window
    lookups = 0;
    for (int k = 0; k < LOAD_PORTS; k++) begin
      rate[k] = real'(count_table_sent[k] - start_sent[k]) / real'(cycles);
      lookups += count_table_sent[k] - start_sent[k];
    end
    occupancy_mean = real'(occupancy_sum) / real'(samples);
    inserts = real'(count_drains - start_drains + occupancy - first_occupancy) / real'(cycles);
    $display("virus window %0d cycles: lookups by port %0.3f %0.3f %0.3f %0.3f, table occupancy %0.1f of %0d",
             cycles, rate[0], rate[1], rate[2], rate[3], occupancy_mean, table_depth);
    $display("FIGURE virus_lookups_per_cycle %0.3f", real'(lookups) / real'(cycles));
    $display("FIGURE virus_inserts_per_cycle %0.3f", inserts);
    $display("FIGURE virus_drains_per_cycle %0.3f", real'(count_drains - start_drains) / real'(cycles));
    $display("FIGURE virus_forwards_per_cycle %0.3f", real'(count_forward - start_forwards) / real'(cycles));
    $display("FIGURE fill_toggle_pct %0.2f", 100.0 * real'(count_fill_toggles) / (544.0 * real'(count_fill_cycles)));

    // At one insert a cycle the table holds one entry less than its depth, and the counters
    // read two entries low, so a full table reads table_depth - 3. We allow one entry more.
    if (occupancy_mean < real'(table_depth - 4))
      fail($sformatf("virus table occupancy %0.1f of %0d, not full", occupancy_mean, table_depth));

    wait_quiet();
    store_latency = 0;
    fill_random = 0;
    for (int k = 0; k < LOAD_PORTS; k++)
      if (run.kernel.bypass[k])
        fail($sformatf("virus load %0d bypasses the table", k));
    read_park(park);
    $display("virus kernel %0d cycles, %0d parks", run.done_cycle - run.start_cycle, park - park_before);
    if (park != park_before)
      fail($sformatf("virus parked %0d loads", park - park_before));
    check_counters("power_virus");
  endtask

  // Entries in the table from STORE_INSERT and STORE_DRAIN of one snapshot. The pair is
  // read between two reads of STORE_INSERT, which differ when a new snapshot came between.
  task automatic table_occupancy(output int entries);
    ahb_op_t ops [$];
    ahb_op_t op;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ops.delete();
      op = '{default: '0};
      op.to_dut = 1;
      op.address = REG_STORE_INSERT;
      ops.push_back(op);
      op.address = REG_STORE_DRAIN;
      ops.push_back(op);
      op.address = REG_STORE_INSERT;
      ops.push_back(op);
      pipeline_reads.delete();
      ahb_pipeline(ops);
      if (pipeline_reads[0] == pipeline_reads[2]) begin
        entries = int'(pipeline_reads[0] - pipeline_reads[1]);
        return;
      end
    end
    fail("no STORE_INSERT and STORE_DRAIN pair from one snapshot in 20 attempts");
  endtask

  // drain held until every load is sent
  task automatic run_drain_held(input kernel_ref kernel, output kernel_run run);
    int waited;
    bit pending;
    run = issue(kernel);
    run.drain_limit = 0;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail("loads not sent with the drain held");
      pending = !run.started;
      for (int k = 0; k < LOAD_PORTS; k++)
        if (run.loads[k] != null)
          if (run.loads[k].oldest_unsent < run.loads[k].count)
            pending = 1;
    end while (pending);
    run.drain_limit = -1;
    wait_quiet();
  endtask

  // Loads that share lines with older stores but never a byte. Load element i sits right
  // next to the bytes of store element i-1 in one 16-byte slot, so every load must go to
  // memory without a park.
  task automatic byte_neighbours();
    localparam int ELEMENTS = 12;
    localparam logic [31:0] BASE = 32'h0008_0000;
    // store 0, store 1, load roles
    int layout [3][6][2] = '{
      '{'{0, 0}, '{2, 4}, '{1, 2}, '{3, 8}, '{2, 8}, '{0, 1}},
      '{'{0, 4}, '{1, 0}, '{1, 2}, '{0, 5}, '{1, 6}, '{3, 8}},
      '{'{3, 8}, '{0, 3}, '{2, 4}, '{0, 2}, '{1, 0}, '{0, 7}}};
    kernel_ref kernel;
    kernel_run run;
    logic [31:0] park_before;
    logic [31:0] park;
    longint forward_before;
    longint memory_before;
    longint vectors;
    logic [31:0] base;
    int role;

    set_environment(90, 100, 5, 5, 2);
    read_park(park_before);
    forward_before = count_forward;
    memory_before = count_load_accept;
    vectors = 0;
    for (int l = 0; l < 3; l++)
      for (int r = 0; r < LOAD_PORTS; r++) begin
        base = BASE + 32'((l * LOAD_PORTS + r) * 32'h400);
        kernel = new_kernel();
        for (int s = 0; s < STORE_PORTS; s++)
          kernel.add(stream_1d(1, s, layout[l][s][0], base + 32'(layout[l][s][1]), ELEMENTS, 16));
        for (int k = 0; k < LOAD_PORTS; k++) begin
          role = 2 + (k + r) % LOAD_PORTS;
          kernel.add(stream_1d(0, k, layout[l][role][0], base + 32'(layout[l][role][1]) - 32'd16, ELEMENTS, 16));
        end
        run_drain_held(kernel, run);
        for (int k = 0; k < LOAD_PORTS; k++) begin
          if (run.kernel.bypass[k])
            fail($sformatf("byte neighbours: load %0d bypasses in the model", k));
          vectors += run.loads[k].count;
        end
      end
    read_park(park);
    if (park != park_before)
      fail($sformatf("byte neighbours: LOAD_PARK went from %0d to %0d with no shared byte", park_before, park));
    if (count_forward != forward_before || count_load_accept - memory_before != vectors)
      fail($sformatf("byte neighbours: %0d forwards and %0d memory loads for %0d vectors",
                     count_forward - forward_before, count_load_accept - memory_before, vectors));
  endtask

  // The store writes a[i] and every load reads a[i-1]. With the drain held, every load
  // vector after the first must forward.
  task automatic forward_every_port();
    localparam int ELEMENTS = 16;
    localparam logic [31:0] BASE = 32'h0009_0020;
    kernel_ref kernel;
    kernel_run run;
    logic [31:0] park_before;
    logic [31:0] park;
    longint forward_before;
    longint memory_before;

    set_environment(100, 100, 0, 0, 1);
    forward_before = count_forward;
    memory_before = count_load_accept;
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, BASE, ELEMENTS, 4));
    for (int k = 0; k < LOAD_PORTS; k++)
      kernel.add(stream_1d(0, k, 2, BASE - 32'd4, ELEMENTS, 4));
    run_drain_held(kernel, run);
    for (int k = 0; k < LOAD_PORTS; k++)
      for (int v = 0; v < ELEMENTS; v++)
        if (run.loads[k].forwarded[v] != (v > 0))
          fail($sformatf("forward on every port: load %0d vector %0d %s", k, v,
                         v > 0 ? "went to memory" : "was forwarded"));
    if (count_forward - forward_before != LOAD_PORTS * (ELEMENTS - 1) ||
        count_load_accept - memory_before != LOAD_PORTS)
      fail("forward on every port: wrong split between forwards and memory");
  endtask

  // The table fills to its depth with every entry's data present while the drain is held, and
  // the last load then forwards from the oldest entry. With the table full the tail index is
  // the head's, so the store data path addresses that live slot between beats. We repeat it
  // with the oldest store in each 8-byte column of the line, since each column is one macro.
  task automatic full_table_forward();
    localparam logic [31:0] BASE = 32'h000A_0000;
    localparam int STRIDE = 1024;
    kernel_ref kernel;
    kernel_run run;
    logic [31:0] first;
    int last;

    set_environment(100, 100, 0, 0, 0);
    set_watermark(table_depth);
    last = 3 * table_depth;
    for (int column = 0; column < 4; column++) begin
      first = BASE + 32'(column) * 32'h0002_0000 + 32'(8 * column);
      kernel = new_kernel();
      kernel.add(stream_1d(1, 0, 2, first, 32'(table_depth), 32'd8));
      kernel.add(stream_1d(0, 0, 2, first - 32'(STRIDE * last), 32'(last + 1), 32'(STRIDE)));
      run_drain_held(kernel, run);
      if (!run.loads[0].forwarded[last])
        fail($sformatf("full table, column %0d: the load of the oldest store's word was not forwarded", column));
    end
  endtask

  // Loads whose last byte has bit 1 of its index set, one element a vector in 16-byte slots,
  // with load element i in the slot of store element i-1. The loads first match one store's
  // bytes exactly and then meet a store only in their last bytes. Roles rotate so that every
  // load port takes each one.
  task automatic last_byte_overlaps();
    localparam int ELEMENTS = 8;
    localparam logic [31:0] BASE = 32'h000B_0000;
    localparam int HOLD = 100;
    // width_log2 and slot offset of stores 0 and 1, which the loads copy
    int exact [2][2] = '{'{1, 2}, '{1, 14}};
    // stores 0 and 1, then the four load roles
    int partial [6][2] = '{'{1, 6}, '{0, 11}, '{3, 0}, '{2, 4}, '{2, 8}, '{1, 10}};
    kernel_ref kernel;
    kernel_run run;
    logic [31:0] base;
    logic [31:0] park_before;
    logic [31:0] park;
    longint forward_before;
    int role;

    // exact cover, drain held, so every load after the first forwards
    set_environment(100, 100, 0, 0, 1);
    for (int r = 0; r < 2; r++) begin
      base = BASE + 32'(r) * 32'h400;
      forward_before = count_forward;
      kernel = new_kernel();
      for (int s = 0; s < STORE_PORTS; s++)
        kernel.add(stream_1d(1, s, exact[s][0], base + 32'(exact[s][1]), ELEMENTS, 16));
      for (int k = 0; k < LOAD_PORTS; k++) begin
        role = (k + r) % 2;
        kernel.add(stream_1d(0, k, exact[role][0], base + 32'(exact[role][1]) - 32'd16, ELEMENTS, 16));
      end
      run_drain_held(kernel, run);
      for (int k = 0; k < LOAD_PORTS; k++)
        for (int v = 0; v < ELEMENTS; v++)
          if (run.loads[k].forwarded[v] != (v > 0))
            fail($sformatf("exact cover at the last byte: load %0d vector %0d %s", k, v,
                           v > 0 ? "went to memory" : "was forwarded"));
      if (count_forward - forward_before != LOAD_PORTS * (ELEMENTS - 1))
        fail("exact cover at the last byte: wrong number of forwards");
    end

    // overlap in the last bytes only, so every load after the first parks until its store drains
    read_park(park_before);
    forward_before = count_forward;
    for (int r = 0; r < LOAD_PORTS; r++) begin
      base = BASE + 32'h1000 + 32'(r) * 32'h400;
      kernel = new_kernel();
      for (int s = 0; s < STORE_PORTS; s++)
        kernel.add(stream_1d(1, s, partial[s][0], base + 32'(partial[s][1]), ELEMENTS, 16));
      for (int k = 0; k < LOAD_PORTS; k++) begin
        role = 2 + (k + r) % LOAD_PORTS;
        kernel.add(stream_1d(0, k, partial[role][0], base + 32'(partial[role][1]) - 32'd16, ELEMENTS, 16));
      end
      run = issue(kernel);
      run.drain_limit = 0;
      while (!run.started)
        @(posedge core_clk);
      core_cycles(HOLD);
      for (int k = 0; k < LOAD_PORTS; k++) begin
        if (run.kernel.bypass[k])
          fail($sformatf("last-byte overlap: load %0d bypasses in the model", k));
        if (!run.loads[k].sent[0])
          fail($sformatf("last-byte overlap: load %0d vector 0 not sent with the drain held", k));
        for (int v = 1; v < ELEMENTS; v++)
          if (run.loads[k].sent[v])
            fail($sformatf("last-byte overlap: load %0d vector %0d sent before its store drained", k, v));
      end
      run.drain_limit = -1;
      wait_quiet();
    end
    // A store drains only after the load of its own element is delivered, and by then the next
    // load has long been admitted, so each load finds its store in the table at least once.
    read_park(park);
    if (count_forward != forward_before)
      fail($sformatf("last-byte overlap: %0d loads forwarded from stores that cover only their last bytes",
                     count_forward - forward_before));
    if (park - park_before < 32'(LOAD_PORTS * LOAD_PORTS * (ELEMENTS - 1)))
      fail($sformatf("last-byte overlap: LOAD_PARK rose by only %0d", park - park_before));
  endtask

  task automatic test_forward();
    kernel_ref kernel;
    kernel_run run;
    logic [31:0] park;
    logic [31:0] park_before;

    // full-cover forwards of whole lines, store one line ahead
    set_environment(80, 90, 5, 5, 2);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0001_0020, 32'd256, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h0001_0000, 32'd256, 32'd4));
    run_kernel(kernel);

    // one element a vector, chained forwards with the latency bound
    set_environment(100, 100, 0, 0, 0);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 3, 32'h0002_0008, 32'd96, 32'd8));
    kernel.add(stream_1d(0, 0, 3, 32'h0002_0000, 32'd96, 32'd8));
    kernel.add(stream_1d(0, 1, 2, 32'h0003_0000, 32'd96, 32'd4));
    run = issue(kernel, VALUE_COPY);
    run.latency_check = 1;
    wait_quiet();

    // 8-byte loads at 16j over 4-byte stores at 16(j+1), each parked until a drain
    read_park(park_before);
    set_environment(90, 70, 5, 5, 2);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0004_0010, 32'd160, 32'd16));
    kernel.add(stream_1d(0, 0, 3, 32'h0004_0000, 32'd160, 32'd16));
    run_kernel(kernel);
    read_park(park);
    if (park - park_before < 32'd100)
      fail($sformatf("half-overlapping loads parked only %0d times", park - park_before));

    // partial overlaps from two store streams, and mixed forward and memory
    set_environment(75, 60, 10, 10, 4);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0005_0000, 32'd128, 32'd8));
    kernel.add(stream_1d(1, 1, 2, 32'h0005_0004, 32'd128, 32'd8));
    kernel.add(stream_1d(0, 0, 3, 32'h0004_FFF0, 32'd128, 32'd8));
    kernel.add(stream_1d(0, 1, 2, 32'h0004_FFE4, 32'd128, 32'd8));
    kernel.add(stream_1d(0, 2, 1, 32'h0004_FFF2, 32'd128, 32'd8));
    run_kernel(kernel);

    // forwarding off, so loads that would forward park until their store drains
    set_ctrl(1, 0, 1, 1);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0006_0020, 32'd128, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h0006_0000, 32'd128, 32'd4));
    kernel.add(stream_1d(0, 3, 2, 32'h0006_0010, 32'd64, 32'd8));
    run_kernel(kernel);
    set_ctrl(1, 1, 1, 1);
    check_counters("forward");

    forward_every_port();
    byte_neighbours();
    full_table_forward();
    last_byte_overlaps();
    check_counters("forward on every port, byte neighbours, a full table and last-byte overlaps");
  endtask

  task automatic test_packing();
    kernel_ref kernel;
    kernel_run run;

    set_environment(80, 80, 5, 5, 2);

    // prefix sum a[i+1] = a[i] + b[i]
    kernel = new_kernel();
    kernel.add(stream_1d(0, 0, 2, 32'h0010_0000, 32'd100, 32'd4));
    kernel.add(stream_1d(0, 1, 2, 32'h0011_0000, 32'd100, 32'd4));
    kernel.add(stream_1d(1, 0, 2, 32'h0010_0004, 32'd100, 32'd4));
    run = issue(kernel, VALUE_PREFIX);
    run.latency_check = 1;
    wait_quiet();
    if (!run.kernel.element_mode || run.kernel.bypass[0] || !run.kernel.bypass[1])
      fail("prefix sum decisions");

    // in-place widening copy, 4-byte loads and 8-byte stores
    kernel = new_kernel();
    kernel.add(stream_1d(0, 0, 2, 32'h0012_0000, 32'd80, 32'd4));
    kernel.add(stream_1d(1, 0, 3, 32'h0012_0000, 32'd80, 32'd8));
    run_kernel(kernel, VALUE_COPY);

    // compacting copy x[i] = x[2i]
    kernel = new_kernel();
    kernel.add(stream_1d(0, 0, 2, 32'h0013_0000, 32'd96, 32'd8));
    kernel.add(stream_1d(1, 0, 2, 32'h0013_0000, 32'd96, 32'd4));
    run_kernel(kernel, VALUE_COPY);

    // load stride 4, store stride 36, both 4-byte from offset 0
    kernel = new_kernel();
    kernel.add(stream_1d(0, 0, 2, 32'h0000_0000, 32'd64, 32'd4));
    kernel.add(stream_1d(1, 0, 2, 32'h0000_0000, 32'd64, 32'd36));
    run_kernel(kernel);

    // two store streams that pack differently, with 32 table entries
    set_watermark(32);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0014_0000, 32'd128, 32'd4));
    kernel.add(stream_1d(1, 1, 2, 32'h0014_0200, 32'd128, 32'd8));
    kernel.add(stream_1d(0, 0, 2, 32'h0014_0000, 32'd128, 32'd4));
    kernel.add(stream_1d(0, 1, 2, 32'h0014_0200, 32'd128, 32'd8));
    kernel.add(stream_1d(0, 2, 2, 32'h0014_0100, 32'd128, 32'd4));
    run_kernel(kernel);
    set_watermark(table_depth);

    // a[i] = a[i+1] on a line-aligned array
    kernel = new_kernel();
    kernel.add(stream_1d(0, 0, 2, 32'h0015_0004, 32'd64, 32'd4));
    kernel.add(stream_1d(1, 0, 2, 32'h0015_0000, 32'd64, 32'd4));
    run = issue(kernel, VALUE_COPY);
    wait_quiet();
    if (!run.kernel.single[0])
      fail("a[i] = a[i+1] is not one element a beat in the model");

    // streams that agree: 2-D tiles with a matching shift
    kernel = new_kernel();
    begin
      stream_ref stream;
      stream = new(0, 0, 2, 2);
      stream.set_dimension(0, 32'h0016_0000, 32'd24, 32'd4);
      stream.set_dimension(1, 32'd0, 32'd6, 32'd128);
      kernel.add(stream);
      stream = new(1, 0, 2, 2);
      stream.set_dimension(0, 32'h0016_0020, 32'd24, 32'd4);
      stream.set_dimension(1, 32'd0, 32'd6, 32'd128);
      kernel.add(stream);
    end
    run = issue(kernel);
    wait_quiet();
    if (run.kernel.element_mode || run.kernel.single[0])
      fail("agreeing tiles run in element mode in the model");
    check_counters("packing");

    store_rows();
    check_counters("store stream 1 rows");
  endtask

  // multi-dimensional store streams
  task automatic store_rows();
    kernel_ref kernel;
    kernel_run run;
    stream_ref stream;
    localparam logic [31:0] BASE = 32'h0018_0000;

    set_environment(85, 85, 5, 5, 2);

    // full-line rows
    kernel = new_kernel();
    kernel.add(stream_2d(1, 1, 2, BASE, 8, 4, 6, 64));
    kernel.add(stream_2d(0, 0, 2, BASE, 8, 4, 6, 64));
    run = issue(kernel);
    wait_quiet();
    if (run.kernel.single[1])
      fail("full-line rows run one element a beat in the model");

    // same tile in element mode
    kernel = new_kernel();
    kernel.add(stream_2d(1, 1, 2, BASE + 32'h400, 8, 4, 6, 64));
    kernel.add(stream_1d(0, 1, 3, BASE + 32'h400 - 32'd8, 48, 8));
    run_kernel(kernel);

    // mid-line rows
    kernel = new_kernel();
    kernel.add(stream_2d(1, 1, 2, BASE + 32'h80C, 5, 4, 7, 24));
    kernel.add(stream_2d(0, 2, 2, BASE + 32'h80C, 5, 4, 7, 24));
    kernel.add(stream_2d(0, 3, 2, BASE + 32'h80C + 32'd24, 5, 4, 7, 24));
    run_kernel(kernel);

    // 3-D halfwords
    kernel = new_kernel();
    kernel.add(stream_3d(1, 1, 1, BASE + 32'hC02, 6, 2, 3, 40, 3, 200));
    kernel.add(stream_3d(0, 0, 1, BASE + 32'hC02, 6, 2, 3, 40, 3, 200));
    run_kernel(kernel);
    kernel = new_kernel();
    kernel.add(stream_3d(1, 1, 1, BASE + 32'h1002, 6, 2, 3, 40, 3, 200));
    kernel.add(stream_3d(1, 0, 1, BASE + 32'h1402, 6, 2, 3, 40, 3, 200));
    kernel.add(stream_3d(0, 0, 1, BASE + 32'h1402, 6, 2, 3, 40, 3, 200));
    kernel.add(stream_3d(0, 1, 1, BASE + 32'h1002 + 32'd64, 6, 2, 3, 40, 3, 200));
    run = issue(kernel);
    wait_quiet();
    if (run.kernel.element_mode)
      fail("agreeing 3-D store streams run in element mode in the model");

    // one word a vector
    kernel = new_kernel();
    kernel.add(stream_2d(1, 1, 2, BASE + 32'h1800, 5, 8, 4, 100));
    kernel.add(stream_2d(0, 3, 2, BASE + 32'h1800, 5, 8, 4, 100));
    run_kernel(kernel);

    // 4-D bytes in element mode
    kernel = new_kernel();
    stream = new(1, 1, 0, 4);
    stream.set_dimension(0, BASE + 32'h1C00, 32'd3, 32'd1);
    stream.set_dimension(1, 32'd0, 32'd2, 32'd7);
    stream.set_dimension(2, 32'd0, 32'd2, 32'd33);
    stream.set_dimension(3, 32'd0, 32'd2, 32'd130);
    kernel.add(stream);
    kernel.add(stream_2d(1, 0, 2, BASE + 32'h1C40, 4, 4, 6, 36));
    kernel.add(stream_1d(0, 0, 0, BASE + 32'h1C00, 400, 1));
    kernel.add(stream_2d(0, 2, 2, BASE + 32'h1C40, 4, 4, 6, 36));
    run = issue(kernel);
    wait_quiet();
    if (!run.kernel.element_mode)
      fail("store streams of different shapes do not run in element mode in the model");

    // A row end must not cost a cycle, since every address generator emits a vector a
    // cycle. Rows here are one vector long.
    set_environment(100, 100, 0, 0, 0);
    for (int s = 0; s < STORE_PORTS; s++)
      for (int dims = 2; dims < 4; dims++) begin
        real rate;
        kernel = new_kernel();
        if (dims == 2)
          kernel.add(stream_2d(1, s, 2, BASE + 32'h4000 * 32'(1 + s), 8, 4, 160, 64));
        else
          kernel.add(stream_3d(1, s, 3, BASE + 32'h4000 * 32'(1 + s) + 32'h2000, 4, 8, 16, 96, 10, 2048));
        run = issue(kernel);
        wait_quiet();
        rate = 100.0 / real'(run.beat_cycle[139] - run.beat_cycle[39]);
        $display("store stream %0d, %0d-D rows of one vector: %0.2f vectors a cycle", s, dims, rate);
        if (rate < 0.9)
          fail($sformatf("store stream %0d with %0d-D rows of one vector drains %0.2f vectors a cycle", s, dims,
                         rate));
      end
  endtask

  // random kernels
  function automatic stream_ref random_stream(bit store, int number, logic [31:0] region);
    stream_ref stream;
    int width_log2;
    int dims;
    int total;
    int size;
    int stride_elements;
    logic [31:0] offset;
    width_log2 = random_range(0, 3);
    dims = chance(50) ? 1 : random_range(2, 4);
    stream = new(store, number, width_log2, dims);
    total = 1;
    for (int d = 0; d < dims; d++) begin
      size = d == 0 ? random_range(1, 40) : random_range(1, 4);
      if (total * size > 160)
        size = 1;
      total = total * size;
      if (d == 0)
        stride_elements = chance(55) ? 1 : chance(50) ? random_range(2, 9) : -random_range(1, 6);
      else
        stride_elements = random_range(-40, 40);
      offset = d == 0 ? region + 32'(random_range(-96, 96) << width_log2) : 32'(random_range(-8, 8) << width_log2);
      stream.set_dimension(d, offset, 32'(size), 32'(stride_elements << width_log2));
    end
    if (chance(3))
      stream.set_dimension(dims - 1, stream.offset[dims - 1], 32'd0, stream.stride[dims - 1]);
    return stream;
  endfunction

  task automatic test_random();
    kernel_ref kernel;
    logic [31:0] region;
    int loads;
    int stores;
    int watermark;
    bit forward;
    bit bypass;
    for (int n = 0; n < 28; n++) begin
      set_environment(random_range(40, 100), random_range(30, 100), random_range(0, 30), random_range(0, 40),
                      random_range(0, 12));
      for (int k = 0; k < LOAD_PORTS; k++)
        load_ready_pct[k] = random_range(35, 100);
      memory_latency_min = random_range(1, 3);
      memory_latency_max = memory_latency_min + random_range(0, 4);
      if (n % 4 == 3) begin
        wait_quiet();
        watermark = chance(20) ? random_range(0, 2) : chance(20) ? 63 : random_range(1, table_depth);
        set_watermark(watermark);
        forward = !chance(20);
        bypass = !chance(20);
        set_ctrl(1, forward, bypass, 1);
      end
      kernel = new_kernel();
      region = 32'h0100_0000 + 32'(n) * 32'h1000;
      if (chance(5))
        region = 32'h0000_0040;
      loads = random_range(1, 4);
      stores = random_range(0, 2);
      if (loads + stores == 1 && chance(60))
        stores = 1;
      for (int k = 0; k < loads; k++)
        kernel.add(random_stream(0, k, chance(25) ? region + 32'h800 : region));
      for (int s = 0; s < stores; s++)
        kernel.add(random_stream(1, s, chance(20) ? region + 32'h400 : region));
      void'(issue(kernel, VALUE_HASH, 1));
      if (chance(70))
        wait_quiet();
    end
    wait_quiet();
    set_watermark(table_depth);
    set_ctrl(1, 1, 1, 1);
    check_counters("random");
  endtask

  task automatic test_drain_stall();
    kernel_ref kernel;
    kernel_run run;
    int hold;

    // younger loads of each store's line, forwarding on and off
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        set_ctrl(1, 0, 1, 1);
      set_environment(100, 100, 0, 0, 1);
      kernel = new_kernel();
      kernel.add(stream_1d(1, 0, 2, 32'h0030_0000, 32'd160, 32'd4));
      kernel.add(stream_1d(0, 0, 2, 32'h002F_FFE0, 32'd160, 32'd4));
      kernel.add(stream_1d(0, 1, 2, 32'h002F_FFC0, 32'd160, 32'd4));
      kernel.add(stream_1d(0, 2, 2, 32'h002F_FFA0, 32'd160, 32'd4));
      run = issue(kernel);
      while (!run.unit_done) begin
        hold = random_range(5, 200);
        store_port_hold = 1;
        core_cycles(hold);
        store_port_hold = 0;
        core_cycles(random_range(1, 3));
      end
      wait_quiet();
    end
    set_ctrl(1, 1, 1, 1);

    // a store kernel with a stalled drain, then a load-only kernel of the same lines
    set_environment(100, 100, 0, 0, 0);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0031_0000, 32'd64, 32'd4));
    kernel.add(stream_1d(1, 1, 3, 32'h0031_0100, 32'd16, 32'd8));
    run = issue(kernel);
    store_port_hold = 1;
    kernel = new_kernel();
    kernel.add(stream_1d(0, 0, 2, 32'h0031_0000, 32'd64, 32'd4));
    kernel.add(stream_1d(0, 1, 3, 32'h0031_0100, 32'd16, 32'd8));
    void'(issue(kernel));
    core_cycles(150);
    store_port_hold = 0;
    wait_quiet();
    check_counters("drain_stall");

    // loads 2^15 and more past a store still in the table
    far_loads_drain_held();
    far_loads_late_data();
    check_counters("drain_stall far loads");

    // loads and stores across the sequence number wrap
    loads_across_wrap();
    check_counters("drain_stall wrap");
  endtask

  // far loads
  // A far load runs SEQ_HALF vectors on other lines, so they go to memory on every port at
  // once, and then FAR_TAIL vectors on one word that a store stream writes at element 0. The
  // first vector on the word lies exactly SEQ_HALF past that store.
  localparam int FAR_TAIL = 64;

  function automatic stream_ref far_load(int k, logic [31:0] word);
    return stream_2d(0, k, 3, word - 32'(SEQ_HALF / FAR_TAIL * 32), FAR_TAIL, 0, SEQ_HALF / FAR_TAIL + 1, 32);
  endfunction

  function automatic int fewest_sent(kernel_run run);
    int fewest;
    fewest = run.loads[0].oldest_unsent;
    for (int k = 1; k < LOAD_PORTS; k++)
      if (run.loads[k].oldest_unsent < fewest)
        fewest = run.loads[k].oldest_unsent;
    return fewest;
  endfunction

  function automatic longint latest_send(kernel_run run);
    longint latest;
    latest = run.loads[0].last_send;
    for (int k = 1; k < LOAD_PORTS; k++)
      if (run.loads[k].last_send > latest)
        latest = run.loads[k].last_send;
    return latest;
  endfunction

  function automatic void check_far_stop(kernel_run run, string phase);
    for (int k = 0; k < LOAD_PORTS; k++)
      if (run.loads[k].oldest_unsent != SEQ_HALF)
        fail($sformatf("%s: load %0d stopped at vector %0d, expected %0d", phase, k, run.loads[k].oldest_unsent,
                       SEQ_HALF));
  endfunction

  // Store 0 writes a word at 0x30000 and store 1 one at 0x38000, each at element 0. Load 0
  // rereads the word of store 0 SEQ_HALF + FAR_TAIL times, so its vectors 1 to SEQ_HALF - 1 are
  // forwarded, load 1 is a far load on the same word, and loads 2 and 3 are far loads on the
  // word of store 1. The drain stays held until no load has sent anything for QUIET cycles
  // after every load has passed vector SEQ_HALF - 1. Each load must stop at vector SEQ_HALF,
  // and every later vector on a word must read its store.
  task automatic far_loads_drain_held();
    localparam int VECTORS = SEQ_HALF + FAR_TAIL;
    localparam logic [31:0] WORD0 = 32'h0003_0000;
    localparam logic [31:0] WORD1 = 32'h0003_8000;

    // QUIET must stay below STALL_LIMIT, or the watchdog ends the run while the drain is held.
    localparam int QUIET = 2000;
    kernel_ref kernel;
    kernel_run run;

    set_environment(100, 100, 0, 0, 0);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 3, WORD0, 32'd1, 32'd0));
    kernel.add(stream_1d(1, 1, 3, WORD1, 32'd1, 32'd0));
    kernel.add(stream_1d(0, 0, 3, WORD0, 32'(VECTORS), 32'd0));
    kernel.add(far_load(1, WORD0));
    kernel.add(far_load(2, WORD1));
    kernel.add(far_load(3, WORD1));
    run = issue(kernel, VALUE_INVERSE, 0, 1);
    run.drain_limit = 0;
    run_limit = cycle + 3 * VECTORS;

    while (!run.started || fewest_sent(run) < SEQ_HALF)
      @(posedge core_clk);
    while (cycle - latest_send(run) < QUIET)
      @(posedge core_clk);
    $display("far loads: %0d %0d %0d %0d of %0d sent before the stores drained", run.loads[0].oldest_unsent,
             run.loads[1].oldest_unsent, run.loads[2].oldest_unsent, run.loads[3].oldest_unsent, VECTORS);
    check_far_stop(run, "far loads, drain held");
    run.drain_limit = -1;
    wait_quiet();
  endtask

  // Store 0 writes 0x48000 and store 1 writes 0x40000 at element 0, with every ready high, and
  // the fabric holds both beats until BEAT_DELAY cycles after every load has sent vector
  // SEQ_HALF - 1. Loads 0 and 1 are far loads on the word of store 1 and loads 2 and 3 on that
  // of store 0, the other way round from far_loads_drain_held, so that each load port meets
  // the bound against both store streams between the two cases. Each load must stop at vector
  // SEQ_HALF until its store has drained.
  task automatic far_loads_late_data();
    localparam int VECTORS = SEQ_HALF + FAR_TAIL;
    localparam logic [31:0] WORD0 = 32'h0004_8000;
    localparam logic [31:0] WORD1 = 32'h0004_0000;
    localparam int BEAT_DELAY = 200;
    kernel_ref kernel;
    kernel_run run;

    set_environment(100, 100, 0, 0, 0);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 3, WORD0, 32'd1, 32'd0));
    kernel.add(stream_1d(1, 1, 3, WORD1, 32'd1, 32'd0));
    kernel.add(far_load(0, WORD1));
    kernel.add(far_load(1, WORD1));
    kernel.add(far_load(2, WORD0));
    kernel.add(far_load(3, WORD0));
    run = issue(kernel, VALUE_INVERSE, 0, 1);
    run.hold_beat = 0;
    run_limit = cycle + 3 * VECTORS;

    // The beats must not wait for any load past SEQ_HALF - 1, since those need their data.
    while (!run.started || fewest_sent(run) < SEQ_HALF)
      @(posedge core_clk);
    core_cycles(BEAT_DELAY);
    check_far_stop(run, "far loads, late data");
    run.hold_beat = -1;
    wait_quiet(VECTORS);
  endtask

  // Store 0 writes a word every 8 bytes and load element i reads the word of store element
  // i - DISTANCE, one element a vector in both. The drain is held from WRAP - 2 * DISTANCE
  // until the loads past the wrap have stopped, so loads at sequence numbers 0 to DISTANCE - 1
  // must take the last DISTANCE stores before the wrap as older and forward from them. The
  // drain also stops for short random stretches throughout. The streams run 96 elements past
  // 3 * SEQ_HALF, so the loads also pass 2^15 after the wrap with stores in the table.
  task automatic loads_across_wrap();
    localparam int ELEMENTS = 3 * SEQ_HALF + 96;
    localparam int DISTANCE = 8;
    localparam int WRAP = 2 * SEQ_HALF;
    localparam logic [31:0] BASE = 32'h0200_0000;
    localparam int QUIET = 300;

    // A load never runs more than a table's depth past the oldest undrained store, so with the
    // drain free the stream moves again within a few cycles. SEND_LIMIT lies well below
    // STALL_LIMIT, so this check names the stall before the watchdog does.
    localparam int SEND_LIMIT = 500;
    kernel_ref kernel;
    kernel_run run;
    load_track track;
    longint start;
    longint next_change;
    int free_cycles;
    longint last_send;
    bit drain_free;

    set_environment(100, 100, 0, 0, 1);
    set_watermark(table_depth);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, BASE, 32'(ELEMENTS), 32'd8));
    kernel.add(stream_1d(0, 0, 2, BASE - 32'(8 * DISTANCE), 32'(ELEMENTS), 32'd8));
    run = issue(kernel, VALUE_INVERSE);
    run.drain_limit = WRAP - 2 * DISTANCE;
    run_limit = cycle + 3 * ELEMENTS;
    track = run.loads[0];
    start = cycle;
    next_change = cycle + random_range(500, 4000);
    free_cycles = 0;
    last_send = -1;

    while (!run.unit_done) begin
      @(posedge core_clk);

      // wrap hold
      if (run.drain_limit >= 0 && run.drained >= run.drain_limit && cycle - track.last_send >= QUIET) begin
        if (track.oldest_unsent < WRAP + DISTANCE)
          fail($sformatf("wrap: loads stopped at vector %0d with the drain held at store %0d", track.oldest_unsent,
                         run.drained));
        $display("wrap: %0d loads sent with the drain held at store %0d", track.oldest_unsent, run.drained);
        run.drain_limit = -1;
      end

      // random stretches
      if (cycle >= next_change) begin
        store_port_hold = !store_port_hold;
        next_change = cycle + (store_port_hold ? random_range(20, 300) : random_range(500, 4000));
      end

      // load progress while the drain is free
      drain_free = !store_port_hold && !(run.drain_limit >= 0 && run.drained >= run.drain_limit);
      if (track.last_send != last_send || track.oldest_unsent >= track.count)
        free_cycles = 0;
      else if (drain_free)
        free_cycles++;
      last_send = track.last_send;
      if (free_cycles > SEND_LIMIT)
        fail($sformatf("wrap: load vector %0d (sequence number %0d) waits %0d cycles, drain free at store %0d",
                       track.oldest_unsent, track.oldest_unsent % WRAP, SEND_LIMIT, run.drained));
    end
    store_port_hold = 0;
    wait_quiet();
    for (int v = WRAP; v < WRAP + DISTANCE; v++)
      if (!track.forwarded[v])
        fail($sformatf("wrap: load vector %0d went to memory while store %0d was in the table", v, v - DISTANCE));
    $display("wrap: %0d elements in %0d cycles", ELEMENTS, run.done_cycle - start);
  endtask

  // Cut descriptors and stray dimension beats. The kernel must run as if only the good
  // descriptors had been sent.
  task automatic cut_descriptors();
    localparam logic [31:0] BASE = 32'h0054_0000;
    kernel_ref kernel;
    kernel_run run;
    stream_ref stream;
    stream_ref good [5];
    logic [127:0] stray;

    set_environment(90, 90, 5, 5, 2);
    kernel = new_kernel();
    good[0] = stream_2d(0, 0, 2, BASE, 6, 4, 4, 64);
    good[1] = stream_3d(1, 1, 2, BASE + 32'd8, 4, 4, 3, 64, 2, 256);
    stream = new(0, 3, 0, 4);
    stream.set_dimension(0, BASE + 32'h800, 32'd3, 32'd1);
    stream.set_dimension(1, 32'd0, 32'd2, 32'd10);
    stream.set_dimension(2, 32'd0, 32'd2, 32'd40);
    stream.set_dimension(3, 32'd0, 32'd2, 32'd200);
    good[2] = stream;
    good[3] = stream_1d(0, 1, 3, BASE + 32'h1000, 10, 8);
    good[4] = stream_1d(1, 0, 2, BASE + 32'h800, 8, 4);
    foreach (good[i])
      kernel.add(good[i]);
    kernel.finalize();
    run = new(kernel, next_run_id, VALUE_HASH);
    next_run_id++;
    stray = dimension_beat(32'h0000_0400, 32'd3, 32'd8);

    push_beat(header_beat(0, 0, 2, 4, 0), run, 1, 0);
    push_beat(dimension_beat(32'h0000_0100, 32'd3, 32'd4), run, 0, 0);
    push_descriptor(good[0], 0, run, 0);
    push_beat(stray, run, 0, 0);

    push_beat(header_beat(1, 1, 1, 3, 0), run, 0, 0);
    push_beat(dimension_beat(32'h0000_0200, 32'd2, 32'd2), run, 0, 0);
    push_beat(dimension_beat(32'h0000_0040, 32'd2, 32'd6), run, 0, 0);
    push_descriptor(good[1], 0, run, 0);
    push_beat(stray, run, 0, 0);

    push_beat(header_beat(0, 2, 3, 4, 0), run, 0, 0);
    for (int d = 0; d < 3; d++)
      push_beat(dimension_beat(32'h0000_0300 + 32'(d * 8), 32'd2, 32'd8), run, 0, 0);
    push_descriptor(good[2], 0, run, 0);
    push_beat(stray, run, 0, 0);

    // The cutting header is malformed itself, so both descriptors are dropped. Its low
    // bits would make a legal dimension beat, so one taken as such would configure load 2.
    push_beat(header_beat(0, 2, 0, 2, 0), run, 0, 0);
    push_beat(dimension_beat(32'h0000_0700, 32'd3, 32'd1), run, 0, 0);
    stray = header_beat(0, 3, 0, 1, 0);
    stray[32] = 1'b1;
    push_beat(stray, run, 0, 0);
    push_beat(dimension_beat(32'h0000_0780, 32'd2, 32'd1), run, 0, 0);
    stray = dimension_beat(32'h0000_0400, 32'd3, 32'd8);

    push_beat(header_beat(0, 1, 2, 2, 0), run, 0, 0);
    push_beat(dimension_beat(32'h0000_0500, 32'd5, 32'd4), run, 0, 0);
    push_descriptor(good[3], 0, run, 0);
    push_beat(stray, run, 0, 0);
    push_beat(dimension_beat(32'h0000_0600, 32'd1, 32'd4), run, 0, 0);

    push_descriptor(good[4], 1, run, 0);
    count_desc_errors(11);
    wait_quiet();
    if (!run.started)
      fail("kernel after cut descriptors did not start");
  endtask

  task automatic test_desc_errors();
    kernel_ref kernel;
    kernel_run run;
    stream_ref good;
    logic [127:0] beat;

    set_environment(90, 90, 5, 5, 2);

    // dimension beat where a header is expected, then a good kernel
    kernel = new_kernel();
    good = stream_1d(0, 0, 2, 32'h0050_0000, 32'd32, 32'd4);
    kernel.add(good);
    kernel.finalize();
    run = new(kernel, next_run_id, VALUE_HASH);
    next_run_id++;
    push_beat(dimension_beat(32'h10, 32'd4, 32'd4), run, 1, 0);
    push_descriptor(good, 1, run, 0);
    count_desc_errors(1);
    wait_quiet();

    // header before the last dimension beat drops the unfinished descriptor
    kernel = new_kernel();
    good = stream_1d(0, 1, 3, 32'h0050_1000, 32'd16, 32'd8);
    kernel.add(good);
    kernel.finalize();
    run = new(kernel, next_run_id, VALUE_HASH);
    next_run_id++;
    push_beat(header_beat(0, 1, 2, 2, 0), run, 1, 0);
    push_beat(dimension_beat(32'h0050_2000, 32'd4, 32'd4), run, 0, 0);
    push_descriptor(good, 1, run, 0);
    count_desc_errors(1);
    wait_quiet();

    // reserved bits, a store stream 2, misaligned offset and stride, a repeated stream
    kernel = new_kernel();
    good = stream_1d(0, 2, 2, 32'h0050_3000, 32'd24, 32'd4);
    kernel.add(good);
    kernel.add(stream_1d(1, 1, 2, 32'h0050_4000, 32'd24, 32'd4));
    kernel.finalize();
    run = new(kernel, next_run_id, VALUE_HASH);
    next_run_id++;
    beat = header_beat(0, 0, 2, 1, 0);
    beat[40] = 1'b1;
    push_beat(beat, run, 1, 0);
    push_beat(dimension_beat(32'h0050_5000, 32'd8, 32'd4), run, 0, 0);
    push_beat(header_beat(0, 1, 2, 1, 0), run, 0, 0);
    beat = dimension_beat(32'h0050_5000, 32'd8, 32'd4);
    beat[100] = 1'b1;
    push_beat(beat, run, 0, 0);
    push_descriptor(good, 0, run, 0);
    push_beat(header_beat(1, 2, 2, 1, 0), run, 0, 0);
    push_beat(dimension_beat(32'h0050_6000, 32'd8, 32'd4), run, 0, 0);
    push_beat(header_beat(0, 3, 2, 1, 0), run, 0, 0);
    push_beat(dimension_beat(32'h0050_6002, 32'd8, 32'd4), run, 0, 0);
    push_beat(header_beat(0, 3, 3, 1, 0), run, 0, 0);
    push_beat(dimension_beat(32'h0050_6000, 32'd8, 32'd12), run, 0, 0);
    push_descriptor(kernel.streams[STORE_BASE + 1], 0, run, 0);
    push_beat(header_beat(0, 2, 2, 1, 1), run, 0, 0);
    push_beat(dimension_beat(32'h0050_7000, 32'd8, 32'd4), run, 0, 1);
    count_desc_errors(6);
    wait_quiet();

    // a kernel with no kept stream completes at once
    kernel = new_kernel();
    kernel.finalize();
    run = new(kernel, next_run_id, VALUE_HASH);
    next_run_id++;
    push_beat(header_beat(1, 3, 2, 1, 1), run, 1, 0);
    push_beat(dimension_beat(32'h0050_8000, 32'd8, 32'd4), run, 0, 1);
    count_desc_errors(1);
    wait_quiet();
    check_counters("descriptor errors");

    // a store beat with the wrong stream is written to its entry anyway
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0051_0000, 32'd16, 32'd4));
    kernel.add(stream_1d(1, 1, 2, 32'h0051_0100, 32'd16, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h0051_0100, 32'd16, 32'd4));
    run = issue(kernel);
    run.wrong_stream_beat = 1;
    wait_quiet();
    status_model.error_event(STATUS_STORE_ERROR);

    // a credit pulse that would exceed FWD_CREDITS is ignored
    wait (core_clk == 1'b0);
    credit_due[3].push_back(cycle);
    status_model.error_event(STATUS_CREDIT_ERROR);
    core_cycles(4);
    check_counters("store and credit errors");

    cut_descriptors();
    check_counters("cut descriptors and stray dimension beats");

    // a good kernel after the errors
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0052_0020, 32'd96, 32'd4));
    kernel.add(stream_1d(0, 3, 2, 32'h0052_0000, 32'd96, 32'd4));
    kernel.add(stream_1d(0, 0, 3, 32'h0053_0000, 32'd40, 32'd8));
    run_kernel(kernel);
    check_counters("good kernel after errors");

    status_clears();
  endtask

  // STATUS clears

  // a STATUS read this many fabric cycles behind a clear's data phase sees it
  localparam int CLEAR_READ_CYCLES = 64;

  // A credit pulse placed this many core cycles from the one in which desc_ready first shows
  // a new CTRL.enable meets a clear sent in the same handshake. CTRL is taken at edge T, the
  // clear is applied in the cycle from T + 1 and desc_ready leaves its flop at T + 2. The
  // pulse must be sampled at T + 1, so it is driven in the cycle before.
  localparam int CREDIT_MEETS_CLEAR = -3;

  // handshake to desc_ready, in core cycles, from the first credit sweep pass
  int clear_marker = -1;

  function automatic void push_desc_error();
    kernel_ref kernel;
    kernel_run run;
    kernel = new_kernel();
    kernel.finalize();
    run = new(kernel, next_run_id, VALUE_HASH);
    next_run_id++;
    push_beat(header_beat(1, 3, 2, 1, 1), run, 1, 0);
    push_beat(dimension_beat(32'h0058_0000, 32'd8, 32'd4), run, 0, 1);
    count_desc_errors(1);
  endfunction

  task automatic desc_error_event();
    push_desc_error();
    wait_quiet();
  endtask

  // stream 3 holds all of its credits, so one more pulse overflows
  task automatic credit_error_event();
    wait (core_clk == 1'b0);
    credit_due[3].push_back(cycle);
    status_model.error_event(STATUS_CREDIT_ERROR);
    core_cycles(4);
  endtask

  task automatic clear_status(input logic [31:0] value);
    reg_write(REG_STATUS, value);
    status_model.write(value);
  endtask

  // reg_write returns one edge after the data phase and reg_read waits one more edge
  task automatic expect_status(input bit active, input string phase, output logic [31:0] value);
    fabric_cycles(CLEAR_READ_CYCLES - 2);
    reg_read(REG_STATUS, value);
    if (value !== status_model.read(active, 0, 1))
      fail($sformatf("%s: STATUS reads %h, expected %h", phase, value, status_model.read(active, 0, 1)));
  endtask

  // WATERMARK starts a handshake, and CTRL and the clear behind it go together in the next
  task automatic clear_with_ctrl(input bit enable, input logic [31:0] clear);
    ahb_op_t ops [$];
    ops.push_back('{1, 1, REG_WATERMARK, 32'(table_depth), 0, 0, '0, 0});
    ops.push_back('{1, 1, REG_CTRL, {28'd0, 3'b111, enable}, 0, 0, '0, 0});
    ops.push_back('{1, 1, REG_STATUS, clear, 0, 0, '0, 0});
    ahb_pipeline(ops);
  endtask

  // Clear of credit_error against a credit pulse swept over the cycles around the one where
  // the clear is applied. Pass 0 has no pulse and measures the handshake on desc_ready.
  task automatic credit_clear_sweep();
    localparam int FIRST = CREDIT_MEETS_CLEAR - 4;
    localparam int LAST = CREDIT_MEETS_CLEAR + 3;
    logic [31:0] value;
    bit level;
    bit result [int];
    int seen;
    int flips;
    int offset;

    level = 1;
    for (int pass = 0; pass <= LAST - FIRST + 1; pass++) begin
      offset = FIRST + pass - 1;
      credit_error_event();
      level = !level;
      clear_with_ctrl(level, 32'h0000_0004);
      if (pass > 0)
        credit_due[3].push_back(cycle + longint'(clear_marker + offset));
      seen = 0;
      while (desc_ready !== level) begin
        @(posedge core_clk);
        seen++;
        if (seen > 4 * WRITE_BOUND)
          fail($sformatf("CTRL.enable = %0d sent with a STATUS clear did not reach desc_ready", level));
      end
      if (pass == 0) begin
        clear_marker = seen;
        status_model.apply(3'b100, 3'b000);
      end else begin
        if (seen != clear_marker)
          fail($sformatf("handshake reached desc_ready after %0d core cycles, %0d before", seen, clear_marker));
        if (offset < CREDIT_MEETS_CLEAR) begin
          status_model.apply(3'b000, 3'b100);
          status_model.apply(3'b100, 3'b000);
        end else if (offset == CREDIT_MEETS_CLEAR) begin
          status_model.apply(3'b100, 3'b100);
        end else begin
          status_model.apply(3'b100, 3'b000);
          status_model.apply(3'b000, 3'b100);
        end
      end
      expect_status(0, $sformatf("credit pulse %0d cycles from the clear's desc_ready change", offset), value);
      if (pass > 0)
        result[offset] = value[STATUS_CREDIT_ERROR];
    end

    flips = 0;
    for (int o = FIRST + 1; o <= LAST; o++)
      if (result[o] != result[o - 1])
        flips++;
    if (flips != 1 || result[FIRST] != 1'b0 || result[LAST] != 1'b1)
      fail($sformatf("credit_error against its clear flips %0d times over offsets %0d to %0d", flips, FIRST, LAST));
    $display("credit_error clear sweep: handshake %0d core cycles to desc_ready, event wins from offset %0d",
             clear_marker, CREDIT_MEETS_CLEAR);
    if (!level)
      set_ctrl(1, 1, 1, 1);
  endtask

  // A descriptor or store beat raises its error in the cycle after the edge that takes it,
  // because every input is registered at its pin. A credit pulse is driven a cycle ahead of the
  // edge that registers it, so a beat meets the clear one offset later than a pulse.
  localparam int BEAT_MEETS_CLEAR = CREDIT_MEETS_CLEAR + 1;

  function automatic string against_clear(string name, int offset);
    if (offset == BEAT_MEETS_CLEAR)
      return {name, " in the core cycle of its clear"};
    if (offset < BEAT_MEETS_CLEAR)
      return $sformatf("%s %0d core cycles ahead of its clear", name, BEAT_MEETS_CLEAR - offset);
    return $sformatf("%s %0d core cycles behind its clear", name, offset - BEAT_MEETS_CLEAR);
  endfunction

  // STATUS model for one sweep pass, with the event at its offset from the clear
  function automatic void clear_against_event(logic [2:0] clear, logic [2:0] events, int offset);
    if (offset < BEAT_MEETS_CLEAR) begin
      status_model.apply(3'b000, events);
      status_model.apply(clear, 3'b000);
    end else if (offset == BEAT_MEETS_CLEAR) begin
      status_model.apply(clear, events);
    end else begin
      status_model.apply(clear, 3'b000);
      status_model.apply(3'b000, events);
    end
  endfunction

  // Clear of desc_error against a lone dimension beat. CTRL.enable falls in the clear's
  // handshake, so desc_ready marks the clear's cycle in every pass. The beat can still be taken
  // up to the edge at which desc_ready falls, which is one cycle behind the meeting.
  task automatic desc_clear_sweep();
    localparam int FIRST = BEAT_MEETS_CLEAR - 4;
    localparam int LAST = BEAT_MEETS_CLEAR + 1;
    logic [31:0] value;
    longint start;
    int seen;
    int taken;

    for (int offset = FIRST; offset <= LAST; offset++) begin
      desc_error_event();
      clear_with_ctrl(0, 32'h0000_0001);
      start = cycle;
      desc_hold_until = start + longint'(clear_marker + offset - 1);
      push_beat(dimension_beat(32'h0059_0000, 32'd8, 32'd4), null, 0, 0);
      seen = 0;
      while (desc_ready !== 1'b0) begin
        @(posedge core_clk);
        seen++;
        if (seen > 4 * WRITE_BOUND)
          fail("CTRL.enable = 0 sent with a STATUS clear did not reach desc_ready");
      end
      if (seen != clear_marker)
        fail($sformatf("handshake reached desc_ready after %0d core cycles, %0d in the credit sweep", seen,
                       clear_marker));
      if (desc_beats.size() != 0)
        fail($sformatf("lone dimension beat for offset %0d not taken while desc_ready was high", offset));
      taken = int'(desc_taken_cycle - start) - clear_marker;
      if (taken != offset)
        fail($sformatf("lone dimension beat taken at offset %0d, planned %0d", taken, offset));

      total_desc_errors++;
      clear_against_event(3'b001, 3'b001, offset);
      set_ctrl(1, 1, 1, 1);
      expect_status(0, against_clear("descriptor error", offset), value);
      reg_expect(REG_DESC_ERRORS, 32'(total_desc_errors), "DESC_ERRORS with a descriptor error against its clear");
    end
    $display("desc_error clear sweep: beats taken at offsets %0d to %0d, event wins from offset %0d", FIRST, LAST,
             BEAT_MEETS_CLEAR);
  endtask

  // Clear of store_error against a wrong-stream beat, held back by the fabric to its planned
  // cycle. desc_ready stays low while the kernel runs, so we place a credit pulse one cycle
  // ahead of the meeting as the marker instead. credit_error is cleared, which it would not be
  // if the clear came a cycle early.
  task automatic store_clear_sweep();
    localparam int FIRST = BEAT_MEETS_CLEAR - 3;
    localparam int LAST = BEAT_MEETS_CLEAR + 2;
    localparam int HELD = 2;
    kernel_ref kernel;
    kernel_run run;
    logic [31:0] value;
    longint start;
    int waited;
    int taken;

    for (int offset = FIRST; offset <= LAST; offset++) begin
      kernel = new_kernel();
      kernel.add(stream_1d(1, 0, 2, 32'h005A_0000 + 32'(offset - FIRST) * 32'h1000, 32'd256, 32'd4));
      run = issue(kernel);
      run.wrong_stream_beat = HELD;
      run.hold_beat = HELD;

      // table filled behind the held beat, so store_ready stays high
      waited = 0;
      while (run.next_beat < HELD || store_ready !== 1'b1) begin
        @(posedge core_clk);
        waited++;
        if (waited > 400)
          fail("store beats ahead of the held wrong-stream beat not taken");
      end
      core_cycles(40);

      clear_with_ctrl(1, 32'h0000_0006);
      start = cycle;
      credit_due[3].push_back(start + longint'(clear_marker + CREDIT_MEETS_CLEAR - 1));
      run.hold_until = start + longint'(clear_marker + offset - 1);
      run.hold_beat = -1;
      wait_quiet();
      taken = int'(run.beat_cycle[HELD] - start) - clear_marker;
      if (taken != offset)
        fail($sformatf("wrong-stream store beat taken at offset %0d, planned %0d", taken, offset));

      status_model.apply(3'b000, 3'b100);
      clear_against_event(3'b110, 3'b010, offset);
      fabric_cycles(CLEAR_READ_CYCLES);
      reg_read(REG_STATUS, value);
      if (value[STATUS_CREDIT_ERROR] !== 1'b0)
        fail($sformatf("credit pulse a cycle ahead of the clear's cycle survived it (STATUS %h), the clear came early",
                       value));
      if (value !== status_model.read(0, 0, 1))
        fail($sformatf("%s: STATUS reads %h, expected %h", against_clear("wrong-stream store beat", offset), value,
                       status_model.read(0, 0, 1)));
      clear_status(32'h0000_0002);
      expect_status(0, "store_error clear after the sweep pass", value);
    end
    $display("store_error clear sweep: beats taken at offsets %0d to %0d, event wins from offset %0d", FIRST, LAST,
             BEAT_MEETS_CLEAR);
  endtask

  task automatic status_clears();
    kernel_ref kernel;
    ahb_op_t ops [$];
    logic [31:0] value;
    logic [31:0] first;

    // writes that clear nothing
    if (status_model.errors !== 3'b111)
      fail("error bits are not all set ahead of the STATUS clears");
    clear_status(32'h0000_0000);
    expect_status(0, "STATUS written with 0", value);
    clear_status(32'hFFFF_FFF8);
    expect_status(0, "STATUS written with 1 in bits 31:3", value);
    check_counters("STATUS writes that clear nothing");

    // one bit at a time
    clear_status(32'h0000_0002);
    expect_status(0, "store_error cleared", value);
    clear_status(32'h0000_0001);
    expect_status(0, "desc_error cleared", value);
    clear_status(32'h0000_0004);
    expect_status(0, "credit_error cleared", value);
    check_counters("error bits cleared");

    // a clear while a kernel runs keeps the kernel
    set_environment(90, 90, 5, 5, 2);
    desc_error_event();
    credit_error_event();
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0056_0000, 32'd600, 32'd36));
    kernel.add(stream_1d(0, 0, 2, 32'h0056_0000, 32'd600, 32'd36));
    void'(issue(kernel));
    core_cycles(100);
    clear_status(32'hFFFF_FFFF);
    expect_status(1, "STATUS cleared during a kernel", value);
    wait_quiet();
    check_counters("clear during a kernel");

    // two clears in consecutive transfers
    set_environment(100, 100, 0, 0, 0);
    desc_error_event();
    credit_error_event();
    ops.push_back('{1, 1, REG_STATUS, 32'h0000_0001, 0, 0, '0, 0});
    ops.push_back('{1, 1, REG_STATUS, 32'h0000_0004, 0, 0, '0, 0});
    ahb_pipeline(ops);
    status_model.write(32'h0000_0001);
    status_model.write(32'h0000_0004);
    expect_status(0, "two clears back to back", value);

    // the second clear while the first one's handshake is under way
    for (int gap = 0; gap < 16; gap++) begin
      desc_error_event();
      credit_error_event();
      first = gap % 2 ? 32'h0000_0001 : 32'h0000_0004;
      clear_status(first);
      fabric_cycles(gap);
      clear_status(first ^ 32'h0000_0005);
      expect_status(0, $sformatf("second clear %0d fabric cycles behind the first", gap), value);
    end
    check_counters("clears back to back");

    credit_clear_sweep();
    desc_clear_sweep();
    store_clear_sweep();
    check_counters("clears against error events");
  endtask

  function automatic bit all_sent(kernel_run run, int k, int first, int last);
    for (int v = first; v <= last; v++)
      if (!run.loads[k].sent[v])
        return 0;
    return 1;
  endfunction

  // Store a[i], load a[19-i], one element a vector
  function automatic kernel_ref mirror_kernel(logic [31:0] base);
    kernel_ref kernel;
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, base, 32'd20, 32'd4));
    kernel.add(stream_1d(0, 0, 2, base + 32'd76, 32'd20, 32'hFFFF_FFFC));
    return kernel;
  endfunction

  // A store-only kernel with the drain held takes as many beats as the watermark allows
  task automatic check_watermark(input int value, input string phase);
    kernel_ref kernel;
    kernel_run run;
    longint beats;
    int expected;
    expected = value < 1 ? 1 : value > table_depth ? table_depth : value;
    set_environment(100, 100, 0, 0, 0);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0060_0000, 32'(table_depth + 8), 32'd36));
    store_port_hold = 1;
    beats = count_beats;
    run = issue(kernel);
    core_cycles(250);
    beats = count_beats - beats;
    store_port_hold = 0;
    if (beats != expected)
      fail($sformatf("%s: %0d store beats taken with the drain held, watermark %0d", phase, beats, expected));
    wait_quiet();
  endtask

  task automatic test_resets();
    kernel_ref kernel;
    kernel_run run;
    logic [31:0] value;
    logic [31:0] unused;
    int waited;

    // registers
    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after reset");
    reg_expect(REG_WATERMARK, 32'(table_depth), "WATERMARK after reset");
    reg_write(REG_WATERMARK, 32'hFFFF_FFD7);
    reg_expect_written(REG_WATERMARK, 32'h0000_0017, "WATERMARK");
    reg_write(REG_CTRL, 32'h0000_00F6);
    reg_expect_written(REG_CTRL, 32'h0000_0006, "CTRL");
    reg_write(REG_CONFIG, 32'h0);
    check_config();
    reg_write(12'h030, 32'h1234_5678);
    reg_expect(12'h030, 32'h0, "unmapped word");
    reg_expect(12'hFFC, 32'h0, "last word");
    @(posedge fabric_clk);
    ahb_transfer(1, REG_WATERMARK, 32'(table_depth), unused, 0, 3'b000);
    reg_expect(REG_WATERMARK, 32'(table_depth), "WATERMARK after a byte-sized write");

    // CTRL.enable holds descriptors back
    fabric_cycles(40);
    kernel = new_kernel();
    kernel.add(stream_1d(0, 0, 2, 32'h0070_0000, 32'd16, 32'd4));
    run = issue(kernel);
    core_cycles(100);
    if (run.started)
      fail("kernel taken while CTRL.enable is clear");
    set_ctrl(1, 1, 1, 1);
    wait_quiet();
    check_counters("registers");

    // counting off
    set_ctrl(1, 1, 1, 0);
    run_kernel(mirror_kernel(32'h0071_0000));
    set_ctrl(1, 1, 1, 1);
    check_counters("counting off");

    // core reset alone in mid-traffic, with a read during it and a watermark write after it
    set_environment(80, 80, 5, 5, 3);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0072_0020, 32'd400, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h0072_0000, 32'd400, 32'd4));
    kernel.add(stream_1d(0, 1, 3, 32'h0073_0000, 32'd400, 32'd8));
    void'(issue(kernel));
    core_cycles(150);
    @(posedge core_clk);
    core_rst_n = 1'b0;
    fabric_cycles(10);
    @(posedge fabric_clk);
    ahb_transfer(0, REG_STATUS, '0, value, 0);
    if (value[4] !== 1'b1)
      fail($sformatf("STATUS.core_reset clear during a core reset (%h)", value));
    kernel = new_kernel();
    kernel.add(stream_1d(0, 2, 2, 32'h0074_0000, 32'd48, 32'd4));
    kernel.add(stream_1d(1, 0, 2, 32'h0074_0000, 32'd48, 32'd4));
    @(posedge core_clk);
    core_cycles(4);
    void'(issue(kernel));
    fork
      begin
        @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        ahb_other_address();
        do @(posedge fabric_clk); while (pin_core_rst_n !== 1'b1);
        ahb_transfer(1, REG_WATERMARK, 32'd5, unused, 0);
      end
    join
    wait_quiet();
    fabric_cycles(40);
    check_watermark(5, "watermark written after a core reset");
    set_watermark(table_depth);
    check_counters("core reset");

    // fabric reset alone in mid-traffic, with an access during it
    set_watermark(12);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0075_0020, 32'd300, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h0075_0000, 32'd300, 32'd4));
    kernel.add(stream_1d(0, 3, 2, 32'h0076_0000, 32'd300, 32'd4));
    void'(issue(kernel));
    core_cycles(120);
    @(posedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_cycles(5);
    fork
      begin
        fabric_cycles(6);
        fabric_rst_n = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        ahb_transfer(1, REG_WATERMARK, 32'd9, unused, 40);
        if (pin_fabric_rst_n !== 1'b1)
          fail("AHB write during a fabric reset completed before the reset ended");
      end
    join
    reg_expect(REG_WATERMARK, 32'd9, "WATERMARK written during a fabric reset");
    reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after a fabric reset");
    wait_quiet();
    set_watermark(table_depth);
    check_counters("fabric reset");

    // first cycle after a fabric reset: a descriptor and a watermark write via another slave
    @(posedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_cycles(10);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h0077_0000, 32'd40, 32'd36));
    kernel.add(stream_1d(0, 0, 2, 32'h0077_0000, 32'd40, 32'd36));
    ahb_other_address();
    @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    void'(issue(kernel));
    ahb_transfer(1, REG_WATERMARK, 32'd7, unused, 40);

    // The synchroniser still holds the fabric side in reset at this address phase,
    // so the slave must hold the data phase for at least one cycle.
    if (ahb_waits < 1)
      fail("AHB write in the first cycle after a fabric reset took no wait state");
    wait_quiet();
    reg_expect(REG_WATERMARK, 32'd7, "WATERMARK written in the first cycle after a fabric reset");
    fabric_cycles(40);
    check_watermark(7, "watermark written right after a fabric reset");
    set_watermark(table_depth);
    check_counters("after fabric reset");

    // both resets, core released first and then fabric released first
    for (int order = 0; order < 2; order++) begin
      reg_write(REG_WATERMARK, 32'd3);
      fabric_cycles(40);
      @(posedge core_clk);
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      fabric_cycles(12);
      if (order == 0) begin
        @(posedge core_clk);
        core_rst_n = 1'b1;
        fabric_cycles(20);
        fabric_rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b1;
        fabric_cycles(20);
        @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      fabric_cycles(40);
      reg_expect(REG_WATERMARK, 32'(table_depth), "WATERMARK after both resets");
      check_watermark(table_depth, "watermark after both resets");
      run_kernel(mirror_kernel(32'h0078_0000 + 32'(order) * 32'h100));
      check_counters("both resets");
    end

    // Core reset while the fabric holds a forwarded vector for every credit of stream 0. The
    // second pass needs every credit back from the reset, and is then released.
    set_environment(100, 100, 0, 0, 0);
    for (int pass = 0; pass < 2; pass++) begin
      run = issue(mirror_kernel(32'h0079_0000 + 32'(pass) * 32'h100));
      run.loads[0].hold_seq = 10;
      run.drain_limit = 10 - FWD_CREDITS;
      waited = 0;
      while (!all_sent(run, 0, 10, 9 + FWD_CREDITS)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 1500)
          fail($sformatf("pass %0d: vectors 10 to %0d of the mirrored load were not sent", pass, 9 + FWD_CREDITS));
      end
      for (int v = 10; v < 10 + FWD_CREDITS; v++)
        if (!run.loads[0].forwarded[v])
          fail($sformatf("pass %0d: mirrored load vector %0d went to memory with its store undrained", pass, v));
      core_cycles(20);
      if (pass == 0) begin
        @(posedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(12);
        @(posedge core_clk);
        core_rst_n = 1'b1;
        fabric_cycles(40);
      end else begin
        run.loads[0].hold_seq = -1;
        run.drain_limit = -1;
        wait_quiet();
      end
    end
    set_environment(90, 90, 5, 5, 6);
    run_kernel(mirror_kernel(32'h007A_0000));
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h007B_0020, 32'd200, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h007B_0000, 32'd200, 32'd4));
    run_kernel(kernel);
    check_counters("reset with held forwards");

    enable_latency();
    register_pipeline();
    check_counters("pipelined register accesses");
    writes_then_core_reset();
    check_counters("register writes cut by a core reset");
    fabric_reset_keeps_values();
    check_counters("old values kept through a fabric reset");
    reset_clears();
  endtask

  // STATUS clears around resets
  task automatic reset_clears();
    kernel_ref kernel;
    ahb_op_t ops [$];
    logic [31:0] value;
    logic [31:0] unused;
    int first_clear;
    bit applied;
    bit applied_before;

    // A clear written or in flight when a core reset comes is dropped, and the reset
    // clears the bits anyway.
    for (int offset = 0; offset < 8; offset++) begin
      set_environment(100, 100, 0, 0, 0);
      desc_error_event();
      credit_error_event();
      set_environment(90, 90, 5, 5, 3);
      kernel = new_kernel();
      kernel.add(stream_1d(1, 0, 2, 32'h00B0_0020 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
      kernel.add(stream_1d(0, 0, 2, 32'h00B0_0000 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
      void'(issue(kernel));
      core_cycles(80);
      reg_write(REG_STATUS, 32'h0000_0005);
      fabric_cycles(offset * 2);
      @(posedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(12);
      @(posedge core_clk);
      core_rst_n = 1'b1;
      expect_status(0, $sformatf("STATUS after a core reset %0d fabric cycles behind a clear", offset * 2), value);
      check_counters("core reset behind a clear");
    end

    // Pass 0 writes a clear while STATUS.core_reset reads 1, which is dropped, and finds the
    // first cycle in which core_reset reads 0. Pass 1 writes the clear in that cycle, which
    // is kept. A credit_error that comes right after the reset tells the two apart.
    set_environment(100, 100, 0, 0, 0);
    first_clear = -1;
    for (int pass = 0; pass < 2; pass++) begin
      @(posedge core_clk);
      core_rst_n = 1'b0;
      fabric_cycles(10);
      if (pass == 0) begin
        reg_read(REG_STATUS, value);
        if (value[4] !== 1'b1)
          fail($sformatf("STATUS.core_reset clear during a core reset (%h)", value));
        reg_write(REG_STATUS, 32'h0000_0007);
      end
      ops.delete();
      for (int i = 0; i < 24; i++)
        if (pass == 1 && i == first_clear - 1)
          ops.push_back('{1, 1, REG_STATUS, 32'h0000_0007, 0, 0, '0, 0});
        else
          ops.push_back('{1, 0, REG_STATUS, '0, 0, 0, '0, 0});
      pipeline_reads.delete();
      fork
        ahb_pipeline(ops);
        begin
          fabric_cycles(3);
          @(posedge core_clk);
          core_rst_n = 1'b1;
          @(negedge core_clk);
          credit_due[3].push_back(cycle + 5);
          status_model.error_event(STATUS_CREDIT_ERROR);
        end
      join
      if (pass == 0) begin
        for (int i = 0; i < 24 && first_clear < 0; i++)
          if (pipeline_reads[i][4] === 1'b0)
            first_clear = i;
        if (first_clear < 2 || first_clear > 20)
          fail($sformatf("STATUS.core_reset first reads 0 in transfer %0d after the release", first_clear));
        expect_status(0, "clear written while STATUS.core_reset reads 1", value);
      end else begin
        if (pipeline_reads[first_clear - 2][4] !== 1'b1 || pipeline_reads[first_clear - 1][4] !== 1'b0)
          fail($sformatf("STATUS.core_reset moved around the clear's data phase (%h, %h)",
                         pipeline_reads[first_clear - 2], pipeline_reads[first_clear - 1]));
        status_model.write(32'h0000_0007);
        expect_status(0, "clear written in the first cycle after a core reset", value);
      end
    end
    check_counters("clears around a core reset");

    // A clear in flight when a fabric reset comes is applied if the core took it, and once
    // applied for one delay it must be for every longer one. The WATERMARK write ahead of
    // it holds the clear back for one handshake, so the short delays catch it unsent.
    applied_before = 0;
    for (int offset = 0; offset <= 16; offset++) begin
      set_environment(100, 100, 0, 0, 0);
      desc_error_event();
      credit_error_event();
      set_environment(90, 90, 5, 5, 3);
      kernel = new_kernel();
      kernel.add(stream_1d(1, 0, 2, 32'h00B8_0020 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
      kernel.add(stream_1d(0, 0, 2, 32'h00B8_0000 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
      void'(issue(kernel));
      core_cycles(80);
      ops.delete();
      ops.push_back('{1, 1, REG_WATERMARK, 32'(table_depth), 0, 0, '0, 0});
      ops.push_back('{1, 1, REG_STATUS, 32'h0000_0005, 0, 0, '0, 0});
      ahb_pipeline(ops);
      fabric_cycles(offset == 16 ? 40 : offset);
      @(posedge fabric_clk);
      fabric_rst_n = 1'b0;
      fabric_cycles(6);
      @(posedge fabric_clk);
      fabric_rst_n = 1'b1;
      wait_quiet();
      fabric_cycles(CLEAR_READ_CYCLES);
      reg_read(REG_STATUS, value);
      applied = value[2:0] === (status_model.errors & 3'b010);
      if (!applied && value[2:0] !== status_model.errors)
        fail($sformatf("STATUS reads %h after a fabric reset %0d cycles behind a clear of bits 0 and 2", value,
                       offset));
      if (applied_before && !applied)
        fail($sformatf("clear dropped by a fabric reset %0d cycles behind it, applied for a shorter delay", offset));
      if (offset == 16 && !applied)
        fail("clear dropped by a fabric reset 40 fabric cycles behind it");
      if (applied && !applied_before)
        $display("fabric reset behind a clear: dropped below a delay of %0d fabric cycles, applied from it", offset);
      applied_before = applied;
      clear_status(32'h0000_0005);
      expect_status(0, "clear written again after a fabric reset", value);
      reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after a fabric reset behind a clear");
      reg_expect(REG_WATERMARK, 32'(table_depth), "WATERMARK after a fabric reset behind a clear");
      check_counters("fabric reset behind a clear");
    end

    // STATUS written in the first cycles after a fabric reset, the first one held by it
    set_environment(100, 100, 0, 0, 0);
    for (int delay = 0; delay < 8; delay++) begin
      desc_error_event();
      credit_error_event();
      @(posedge fabric_clk);
      fabric_rst_n = 1'b0;
      fabric_cycles(10);
      if (delay == 0)
        ahb_other_address();
      @(posedge fabric_clk);
      fabric_rst_n = 1'b1;
      if (delay > 0) begin
        fabric_cycles(delay - 1);
        @(posedge fabric_clk);
      end
      ahb_transfer(1, REG_STATUS, 32'h0000_0005, unused, 40);
      if (delay == 0 && ahb_waits < 1)
        fail("STATUS write in the first cycle after a fabric reset took no wait state");
      status_model.write(32'h0000_0005);
      expect_status(0, $sformatf("STATUS written %0d fabric cycles after a fabric reset", delay), value);
      reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after a fabric reset and a STATUS write");
      reg_expect(REG_WATERMARK, 32'(table_depth), "WATERMARK after a fabric reset and a STATUS write");
    end
    check_counters("clears after a fabric reset");
  endtask

  // CTRL.enable to desc_ready latency
  task automatic enable_latency();
    int waited;
    int worst;
    worst = 0;
    for (int n = 0; n < 8; n++)
      for (int level = 0; level < 2; level++) begin
        fabric_cycles(random_range(0, 12));
        reg_write(REG_CTRL, {28'd0, 3'b111, 1'(level)});
        waited = 0;
        while (desc_ready !== 1'(level)) begin
          @(posedge fabric_clk);
          waited++;
          if (waited > WRITE_BOUND + 1)
            fail($sformatf("CTRL.enable = %0d not seen at desc_ready %0d fabric cycles after the write", level,
                           waited));
        end
        if (waited > worst)
          worst = waited;
      end
    $display("CTRL.enable reached desc_ready within %0d fabric cycles", worst);
  endtask

  // Back-to-back accesses around the other slave's wait states while a kernel counts.
  // CTRL writes keep its value, so a write taken from the wrong bus cycle shows as lost
  // counts.
  task automatic register_pipeline();
    kernel_ref kernel;
    ahb_op_t ops [$];
    ahb_op_t op;
    logic [5:0] watermark;
    int kind;

    set_environment(90, 90, 5, 5, 3);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h007C_0020, 32'd600, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h007C_0000, 32'd600, 32'd4));
    kernel.add(stream_1d(0, 2, 3, 32'h007D_0000, 32'd600, 32'd8));
    void'(issue(kernel));
    core_cycles(40);

    watermark = 6'(table_depth);
    for (int n = 0; n < 120; n++) begin
      op = '{default: '0};
      if (chance(40)) begin
        op.write = chance(50);
        op.data = $urandom;
        op.waits = random_range(0, 3);
        ops.push_back(op);
        continue;
      end
      op.to_dut = 1;
      op.idle_cycles = chance(30) ? random_range(1, 3) : 0;
      kind = random_range(0, 5);
      case (kind)
        0: begin
          op.write = 1;
          op.address = REG_WATERMARK;
          op.data = {$urandom, 6'(random_range(1, 63))};
          watermark = op.data[5:0];
        end
        1: begin
          op.write = 1;
          op.address = REG_CTRL;
          op.data = {28'($urandom), 4'hF};
        end
        2: begin
          op.address = REG_WATERMARK;
          op.check = 1;
          op.expected = {26'd0, watermark};
        end
        3: begin
          op.address = REG_CTRL;
          op.check = 1;
          op.expected = 32'h0000_000F;
        end
        4: begin
          op.address = REG_CONFIG;
          op.check = 1;
          op.expected = config_value;
        end
        default: begin
          op.write = chance(50);
          op.address = 12'h040 + 12'(random_range(0, 15) * 4);
          op.data = $urandom;
          op.check = 1;
          op.expected = '0;
        end
      endcase
      ops.push_back(op);

      // read back right behind
      if (op.write && kind < 2 && chance(50)) begin
        op.write = 0;
        op.check = 1;
        op.expected = kind == 0 ? {26'd0, watermark} : 32'h0000_000F;
        ops.push_back(op);
      end
    end
    ahb_pipeline(ops);
    wait_quiet();
    fabric_cycles(WRITE_BOUND);
    check_watermark(int'(watermark), "watermark after pipelined writes");
    set_watermark(table_depth);
  endtask

  // Register writes cut by a core reset in every phase of their handshake. A second
  // write during the reset must be what the core starts with.
  task automatic writes_then_core_reset();
    logic [31:0] status;
    kernel_ref kernel;
    longint beats;
    int value;
    set_environment(100, 100, 0, 0, 0);
    for (int offset = 0; offset < 8; offset++) begin
      value = 2 + offset % 3;
      reg_write(REG_WATERMARK, 32'(table_depth - offset % 2));
      fabric_cycles(offset);
      @(posedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(4);
      reg_write(REG_WATERMARK, 32'(value));
      kernel = new_kernel();
      kernel.add(stream_1d(1, 0, 2, 32'h007F_0000, 32'(table_depth + 8), 32'd36));
      store_port_hold = 1;
      void'(issue(kernel));
      core_cycles(16);
      @(posedge core_clk);
      core_rst_n = 1'b1;
      beats = count_beats;
      core_cycles(250);
      beats = count_beats - beats;
      store_port_hold = 0;
      if (beats != value)
        fail($sformatf("%0d store beats with the drain held after a core reset %0d cycles behind a write, watermark %0d",
                       beats, offset, value));
      wait_quiet();
    end

    // enable cleared during the reset
    for (int offset = 0; offset < 16; offset++) begin
      reg_write(REG_CTRL, offset % 2 ? 32'h0000_000F : 32'h0000_000D);
      core_cycles(offset);
      @(posedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(4);
      reg_write(REG_CTRL, 32'h0000_000E);
      core_cycles(16);
      @(posedge core_clk);
      core_rst_n = 1'b1;
      repeat (2 * WRITE_BOUND) begin
        @(posedge core_clk);
        if (desc_ready !== 1'b0)
          fail($sformatf("desc_ready high after a core reset that took CTRL.enable clear (%0d cycles behind a write)",
                         offset));
      end
      reg_write(REG_CTRL, 32'h0000_000F);
      fabric_cycles(WRITE_BOUND);
      if (desc_ready !== 1'b1)
        fail("desc_ready low with CTRL.enable set again");
    end

    for (int offset = 0; offset < 12; offset++) begin
      value = 3 + offset;
      reg_write(REG_WATERMARK, 32'(value));
      fabric_cycles(offset);
      @(posedge core_clk);
      core_rst_n = 1'b0;
      core_cycles(20);
      @(posedge core_clk);
      core_rst_n = 1'b1;
      fabric_cycles(WRITE_BOUND);
      reg_read(REG_STATUS, status);
      if (status[5:4] !== 2'b10)
        fail($sformatf("STATUS reads %h after a core reset %0d cycles behind a write", status, offset));
      check_watermark(value, $sformatf("watermark written %0d fabric cycles before a core reset", offset));
    end
    set_watermark(table_depth);
  endtask

  // old values through a fabric reset
  task automatic fabric_reset_keeps_values();
    kernel_ref kernel;
    kernel_run run;
    set_environment(90, 90, 5, 5, 2);
    set_ctrl(1, 1, 0, 1);
    @(posedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h007E_0000, 32'd64, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h007E_0800, 32'd64, 32'd4));
    kernel.add(stream_1d(0, 1, 3, 32'h007E_1000, 32'd64, 32'd8));
    run = issue(kernel);
    wait_quiet();
    if (run.kernel.bypass[0] || run.kernel.bypass[1])
      fail("loads bypass in the model with CTRL.bypass clear");

    // accesses held by the fabric reset
    fork
      begin
        ahb_op_t ops [$];
        ops.push_back('{0, 1, 12'h100, 32'h5A5A_5A5A, 3, 0, '0, 0});
        ops.push_back('{1, 1, REG_WATERMARK, 32'hFFFF_FF09, 0, 0, '0, 0});
        ops.push_back('{1, 1, REG_WATERMARK, 32'h0000_000B, 0, 0, '0, 0});
        ops.push_back('{1, 0, REG_WATERMARK, '0, 0, 1, 32'h0000_000B, 0});
        ops.push_back('{0, 0, 12'h100, '0, 2, 0, '0, 0});
        ops.push_back('{1, 1, REG_CTRL, 32'hABCD_000F, 0, 0, '0, 0});
        ops.push_back('{1, 0, REG_CTRL, '0, 0, 1, 32'h0000_000F, 0});
        ahb_pipeline(ops, 40);
      end
      begin
        fabric_cycles(12);
        @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    fabric_cycles(WRITE_BOUND);
    ctrl_bypass = 1;
    check_watermark(11, "watermark written behind an access held by a fabric reset");
    set_watermark(table_depth);
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h007E_2000, 32'd64, 32'd4));
    kernel.add(stream_1d(0, 0, 2, 32'h007E_2800, 32'd64, 32'd4));
    run_kernel(kernel);
  endtask

  task automatic test_mbist();
    string fault;
    logic [7:0] expected;
    int index;
    int waited;
    kernel_ref kernel;

    expected = 8'h00;
    if ($value$plusargs("ram_fault=%s", fault)) begin
      index = -1;
      for (int i = 0; i + 1 < fault.len(); i++)
        if (fault[i] == "[" && fault[i + 1] >= "0" && fault[i + 1] <= "3")
          index = fault[i + 1] - "0";
      for (int i = 0; i + 5 < fault.len(); i++)
        if (fault.substr(i, i + 5) == "g_fwd[")
          expected = 8'(1) << index;
      for (int i = 0; i + 7 < fault.len(); i++)
        if (fault.substr(i, i + 7) == "g_drain[")
          expected = 8'(1) << (4 + index);
      if (index < 0 || expected == 0)
        fail({"cannot parse ram_fault ", fault});
    end

    @(posedge core_clk);
    mbist_mode = 1'b1;
    core_cycles(20);
    if (desc_ready !== 1'b0)
      fail("desc_ready high in mbist_mode");
    for (int pass = 0; pass < 2; pass++) begin
      @(posedge core_clk);
      mbist_start = 1'b1;
      @(posedge core_clk);
      mbist_start = 1'b0;
      core_cycles(4);
      if (mbist_done !== 1'b0)
        fail("mbist_done not cleared by mbist_start");
      waited = 0;
      while (mbist_done !== 1'b1) begin
        @(posedge core_clk);
        waited++;
        if (waited > 4096 + 8)
          fail("mbist_done did not rise within 4096 cycles");
        if (desc_ready !== 1'b0)
          fail("desc_ready high during MBIST");
      end
      core_cycles(2);
      if (mbist_fail !== expected)
        fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expected));
      $display("mbist pass %0d: done after %0d cycles, fail %b", pass, waited, mbist_fail);
    end
    core_cycles(50);
    if (mbist_done !== 1'b1 || mbist_fail !== expected)
      fail("MBIST result not held");
    @(posedge core_clk);
    mbist_mode = 1'b0;
    core_cycles(20);

    // functional traffic through both copies again, with the good macros only
    if (expected == 0) begin
      set_environment(90, 90, 5, 5, 2);
      kernel = new_kernel();
      kernel.add(stream_1d(1, 0, 2, 32'h0090_0020, 32'd128, 32'd4));
      kernel.add(stream_1d(0, 0, 2, 32'h0090_0000, 32'd128, 32'd4));
      run_kernel(kernel);
      check_counters("after mbist");
    end
  endtask

  task automatic test_window();
    kernel_run run;
    kernel_ref kernel;
    int waited;

    // in-order consumer that returns credits only on delivery
    set_environment(100, 100, 0, 0, 0);
    run_kernel(mirror_kernel(32'h00A0_0000));
    set_environment(80, 80, 5, 20, 8);
    run_kernel(mirror_kernel(32'h00A1_0000));

    // Stores 5 to 8 hold data and are not drained, and store 9 has no data. Load 10 waits on
    // store 9, loads 11 to 14 forward and 15 to 17 go to memory, and load 18 is the first
    // outside the window.
    set_environment(100, 100, 0, 0, 0);
    run = issue(mirror_kernel(32'h00A2_0000));
    run.drain_limit = 5;
    run.hold_beat = 9;
    waited = 0;
    while (!all_sent(run, 0, 11, 9 + LOAD_WINDOW)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 600)
        fail($sformatf("mirrored loads 11 to %0d not sent while load 10 waits", 9 + LOAD_WINDOW));
    end
    core_cycles(30);
    if (run.loads[0].sent[10])
      fail("mirrored load 10 sent before store 9's data");
    for (int v = 10 + LOAD_WINDOW; v < 20; v++)
      if (run.loads[0].sent[v])
        fail($sformatf("mirrored load %0d sent while load 10 waits", v));
    run.hold_beat = -1;
    while (!(run.loads[0].oldest_unsent >= 20)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3000)
        fail("mirrored loads did not finish with the drain held");
    end
    run.drain_limit = -1;
    wait_quiet();

    // Load 1 reads what store 0 writes and every later load reads words of younger
    // stores, so with store 0's beat held loads 2 to 8 fill the merge buffer from memory.
    kernel = new_kernel();
    kernel.add(stream_1d(1, 0, 2, 32'h00A3_0000, 32'd12, 32'd36));
    kernel.add(stream_1d(0, 0, 2, 32'h00A3_0000 - 32'd72, 32'd12, 32'd72));
    run = issue(kernel);
    run.hold_beat = 0;
    core_cycles(200);
    if (run.loads[0].sent[1] || !all_sent(run, 0, 2, LOAD_WINDOW))
      fail($sformatf("mirrored merge case: loads 2 to %0d should be sent and load 1 parked", LOAD_WINDOW));
    for (int v = 1 + LOAD_WINDOW; v < 12; v++)
      if (run.loads[0].sent[v])
        fail($sformatf("load vector %0d sent while vector 1 waits on store 0", v));
    run.hold_beat = -1;
    wait_quiet();
    check_counters("window");
  endtask

  // Test processes

  // Each test runs in a process of its own. Verilator inlines every task into the process that
  // calls it, and one coroutine holding all the tests took six minutes to compile.
  bit test_go = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (test_go);
    if (test_name == "disjoint") begin
      test_disjoint();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "power_virus") begin
      test_power_virus();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "forward") begin
      test_forward();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "packing") begin
      test_packing();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "drain_stall") begin
      test_drain_stall();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "desc_errors") begin
      test_desc_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mbist") begin
      test_mbist();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "window") begin
      test_window();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (!(test_name inside {"disjoint", "power_virus", "forward", "packing", "random", "drain_stall", "desc_errors",
                            "resets", "mbist", "window"}))
      fail({"unknown test ", test_name});
  end

  // Main

  initial begin
    int seed;

    memory = new();
    status_model = new();
    failed = 0;
    cycle = 0;
    run_limit = RUN_LIMIT;
    last_progress = 0;
    core_reset_cycles = 0;
    fabric_reset_cycles = 0;
    ahb_waits = 0;
    core_armed = 0;
    fabric_armed = 0;
    next_run_id = 1;
    current_run = null;
    desc_pending = 0;
    desc_hold_until = 0;
    desc_taken_cycle = 0;
    beat_index = -1;
    table_depth = 32;
    ctrl_forward = 1;
    ctrl_bypass = 1;
    ctrl_count = 1;
    count_load_accept = 0;
    count_forward = 0;
    count_beats = 0;
    count_drains = 0;
    for (int k = 0; k < LOAD_PORTS; k++)
      count_table_sent[k] = 0;
    count_fill_toggles = 0;
    count_fill_cycles = 0;
    measure_fill = 0;
    fill_random = 0;
    fill_valid_cycles = 0;
    fill_history[0] = '0;
    fill_history[1] = '0;
    store_port_hold = 0;
    store_latency = 0;
    memory_latency_min = 1;
    memory_latency_max = 3;
    for (int k = 0; k < LOAD_PORTS; k++)
      credits[k] = FWD_CREDITS;
    set_environment(100, 100, 0, 0, 0);
    reset_core_models();
    data_owner = OWNER_NONE;
    other_wait_plan = 0;
    pin_other_wait_plan = 0;
    other_waits = 0;
    ahb_write_phase = 0;

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    store_valid = 1'b0;
    store_stream = 1'b0;
    store_data = '0;
    fwd_credit = '0;
    mem_load0_ready = 1'b0;
    mem_load1_ready = 1'b0;
    mem_load2_ready = 1'b0;
    mem_load3_ready = 1'b0;
    memory_ready = '0;
    update_consumer_window();
    mem_store_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    fill_in_data = '0;
    fill_in_ctrl = '0;
    exchange_core_pins();
    exchange_fabric_pins();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "disjoint";

    fabric_cycles(12);
    @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_cycles(40);
    check_config();

    test_go = 1;
    wait (test_done);

    $display("%s: %0d core cycles, %0d load vectors to memory, %0d forwarded, %0d store beats, %0d drains",
             test_name, cycle, count_load_accept, count_forward, count_beats, count_drains);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
