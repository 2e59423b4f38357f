// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.713;
  localparam real SAMPLE_DELAY = 0.3;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 50;
  localparam int CONTROL_BITS = 19;

  // Clocks

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Ports

  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic [7:0]   mbist_fail;

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;

  logic         store_valid;
  logic         store_ready;
  logic         store_stream;
  logic [255:0] store_data;
  logic [1:0]   store_single;

  logic         fwd_valid;
  logic [1:0]   fwd_stream;
  logic [15:0]  fwd_seq;
  logic [31:0]  fwd_mask;
  logic [255:0] fwd_data;
  logic [3:0]   fwd_credit;

  logic         mem_load0_valid;
  logic         mem_load0_ready;
  logic [26:0]  mem_load0_line;
  logic [31:0]  mem_load0_mask;
  logic [15:0]  mem_load0_seq;
  logic         mem_load1_valid;
  logic         mem_load1_ready;
  logic [26:0]  mem_load1_line;
  logic [31:0]  mem_load1_mask;
  logic [15:0]  mem_load1_seq;
  logic         mem_load2_valid;
  logic         mem_load2_ready;
  logic [26:0]  mem_load2_line;
  logic [31:0]  mem_load2_mask;
  logic [15:0]  mem_load2_seq;
  logic         mem_load3_valid;
  logic         mem_load3_ready;
  logic [26:0]  mem_load3_line;
  logic [31:0]  mem_load3_mask;
  logic [15:0]  mem_load3_seq;

  logic         mem_store_valid;
  logic         mem_store_ready;
  logic [26:0]  mem_store_line;
  logic [31:0]  mem_store_mask;
  logic [255:0] mem_store_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [511:0] fill_in_data;
  logic [31:0]  fill_in_ctrl;
  logic [511:0] fill_out_data;
  logic [31:0]  fill_out_ctrl;

  mdu dut (.*);

  // Control outputs

  logic [CONTROL_BITS-1:0] control;

  assign control = {
    mbist_fail,
    mbist_done,
    ahb_hresp,
    ahb_hreadyout,
    mem_store_valid,
    mem_load3_valid,
    mem_load2_valid,
    mem_load1_valid,
    mem_load0_valid,
    fwd_valid,
    store_ready,
    desc_ready
  };

  string control_name [CONTROL_BITS] = '{
    "desc_ready",
    "store_ready",
    "fwd_valid",
    "mem_load0_valid",
    "mem_load1_valid",
    "mem_load2_valid",
    "mem_load3_valid",
    "mem_store_valid",
    "ahb_hreadyout",
    "ahb_hresp",
    "mbist_done",
    "mbist_fail[0]",
    "mbist_fail[1]",
    "mbist_fail[2]",
    "mbist_fail[3]",
    "mbist_fail[4]",
    "mbist_fail[5]",
    "mbist_fail[6]",
    "mbist_fail[7]"
  };

  // Checks

  logic checking = 1'b0;
  realtime check_start;
  int checks = 0;
  int unknown_count [CONTROL_BITS];
  realtime first_unknown [CONTROL_BITS];
  logic first_value [CONTROL_BITS];

  task automatic check_outputs();
    checks++;
    for (int i = 0; i < CONTROL_BITS; i++) begin
      if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
          first_value[i] = control[i];
        end
        unknown_count[i]++;
      end
    end
  endtask

  // Every output comes from a flop on a rising edge, so both clocks' rising
  // edges are checked once the zero-delay logic has settled.
  always @(posedge core_clk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      check_outputs();
    end
  end

  always @(posedge fabric_clk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      check_outputs();
    end
  end

  // Stimulus

  // A core reset ignores every core input, so the credit and ready inputs
  // are unknown until the pins are released. Data inputs stay unknown
  // throughout, because their valid or select is held low.
  initial begin
    int offenders;

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;

    desc_valid = 1'b0;
    desc_data = 'x;
    store_valid = 1'b0;
    store_stream = 1'bx;
    store_data = 'x;
    fwd_credit = 'x;

    mem_load0_ready = 1'bx;
    mem_load1_ready = 1'bx;
    mem_load2_ready = 1'bx;
    mem_load3_ready = 1'bx;
    mem_store_ready = 1'bx;

    ahb_hsel = 1'b0;
    ahb_hready = 1'b1;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;

    fill_in_data = 'x;
    fill_in_ctrl = 'x;

    // The fabric clock is the slower one, so four of its cycles cover four
    // cycles of both clocks. The pins are released between edges.
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(0.2);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fwd_credit = '0;
    mem_load0_ready = 1'b1;
    mem_load1_ready = 1'b1;
    mem_load2_ready = 1'b1;
    mem_load3_ready = 1'b1;
    mem_store_ready = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    check_start = $realtime;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    #(FABRIC_PERIOD);

    // Results
    offenders = 0;
    for (int i = 0; i < CONTROL_BITS; i++) begin
      if (unknown_count[i] != 0) begin
        offenders++;
        $display("%s is %b on %0d of %0d checks, first at %0.3f ns",
                 control_name[i], first_value[i], unknown_count[i], checks, first_unknown[i]);
      end
    end
    $display("checked %0d control bits on %0d clock edges from %0.3f ns", CONTROL_BITS, checks, check_start);
    $display("not checked: store_single fwd_stream fwd_seq fwd_mask fwd_data mem_load*_line mem_load*_mask");
    $display("not checked: mem_load*_seq mem_store_line mem_store_mask mem_store_data ahb_hrdata");
    $display("not checked: fill_out_data fill_out_ctrl scan_out");
    if (checks == 0) begin
      $display("no clock edge was checked");
      offenders = CONTROL_BITS;
    end
    if (offenders != 0) begin
      $display("FOUR_STATE FAIL %0d", offenders);
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

endmodule
