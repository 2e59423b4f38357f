diff -ruN a/tb/mdu_tb.sv b/tb/mdu_tb.sv
--- a/tb/mdu_tb.sv	2026-12-24 18:26:43.253233210 +0000
+++ b/tb/mdu_tb.sv	2026-12-24 18:38:39.889263193 +0000
@@ -439,6 +439,7 @@
     int fabric_vector [$];
     int next_beat;
     int hold_beat;
+    longint hold_until;
     int wrong_stream_beat;
     longint beat_cycle [];
     int allowed_beats;
@@ -463,6 +464,7 @@
       packing_known = 0;
       next_beat = 0;
       hold_beat = -1;
+      hold_until = 0;
       wrong_stream_beat = -1;
       beat_cycle = new[source.store_vectors()];
       allowed_beats = 0;
@@ -530,8 +532,7 @@
   longint total_forward;
   longint total_insert;
   longint total_drain;
-  bit expect_store_error;
-  bit expect_credit_error;
+  status_ref status_model;
 
   longint cycle;
   longint last_progress;
@@ -1110,7 +1111,7 @@
     if (beat_index >= 0)
       return;
     t = run.next_beat;
-    if (t >= run.kernel.store_vectors() || t == run.hold_beat || chance(store_gap_pct))
+    if (t >= run.kernel.store_vectors() || t == run.hold_beat || cycle < run.hold_until || chance(store_gap_pct))
       return;
     if (t >= run.allowed_beats || cycle < run.allowed_cycle[t] + store_latency)
       return;
@@ -1122,6 +1123,8 @@
 
   // Descriptor intake
   bit desc_pending;
+  longint desc_hold_until;
+  longint desc_taken_cycle;
 
   function automatic void take_descriptor();
     kernel_run run;
@@ -1144,11 +1147,12 @@
     desc_valid <= 1'b0;
     scramble_descriptor();
     desc_pending = 0;
+    desc_taken_cycle = cycle;
     last_progress = cycle;
   endfunction
 
   function automatic void descriptor_drive();
-    if (desc_pending || desc_beats.size() == 0 || chance(desc_gap_pct))
+    if (desc_pending || desc_beats.size() == 0 || cycle < desc_hold_until || chance(desc_gap_pct))
       return;
     desc_valid <= 1'b1;
     desc_data <= desc_beats[0];
@@ -1211,6 +1215,12 @@
     mem_store_ready <= !hold && chance(store_ready_pct);
   endfunction
 
+  function automatic void count_desc_errors(int count);
+    total_desc_errors += count;
+    if (count > 0)
+      status_model.error_event(STATUS_DESC_ERROR);
+  endfunction
+
   function automatic void reset_core_models();
     current_run = null;
     active_runs.delete();
@@ -1233,8 +1243,7 @@
     total_forward = 0;
     total_insert = 0;
     total_drain = 0;
-    expect_store_error = 0;
-    expect_credit_error = 0;
+    status_model.core_reset();
   endfunction
 
   // Fill bus
@@ -1572,9 +1581,8 @@
     reg_expect(REG_STORE_INSERT, 32'(total_insert), {phase, ": STORE_INSERT"});
     reg_expect(REG_STORE_DRAIN, 32'(total_drain), {phase, ": STORE_DRAIN"});
     reg_read(REG_STATUS, status);
-    if (status[0] !== (total_desc_errors != 0) || status[1] !== expect_store_error ||
-        status[2] !== expect_credit_error || status[3] !== 1'b0 || status[4] !== 1'b0 || status[5] !== 1'b1)
-      fail($sformatf("%s: STATUS reads %h", phase, status));
+    if (status !== status_model.read(0, 0, 1))
+      fail($sformatf("%s: STATUS reads %h, expected %h", phase, status, status_model.read(0, 0, 1)));
   endtask
 
   task automatic read_park(output logic [31:0] value);
@@ -1599,7 +1607,7 @@
     config_value = value;
     table_depth = int'(value[7:0]);
     if (table_depth < 24 || table_depth > 48 || value[15:8] !== 8'd16 || value[23:16] !== 8'd8 ||
-        value[31:24] !== 8'd2)
+        value[31:24] !== 8'(CONFIG_VERSION))
       fail($sformatf("CONFIG reads %h", value));
 
     // the consumer model is sized from the package
@@ -2429,7 +2437,7 @@
     push_beat(dimension_beat(32'h0000_0600, 32'd1, 32'd4), run, 0, 0);
 
     push_descriptor(good[4], 1, run, 0);
-    total_desc_errors += 11;
+    count_desc_errors(11);
     wait_quiet();
     if (!run.started)
       fail("kernel after cut descriptors did not start");
@@ -2452,7 +2460,7 @@
     next_run_id++;
     push_beat(dimension_beat(32'h10, 32'd4, 32'd4), run, 1, 0);
     push_descriptor(good, 1, run, 0);
-    total_desc_errors++;
+    count_desc_errors(1);
     wait_quiet();
 
     // header before the last dimension beat drops the unfinished descriptor
@@ -2465,7 +2473,7 @@
     push_beat(header_beat(0, 1, 2, 2, 0), run, 1, 0);
     push_beat(dimension_beat(32'h0050_2000, 32'd4, 32'd4), run, 0, 0);
     push_descriptor(good, 1, run, 0);
-    total_desc_errors++;
+    count_desc_errors(1);
     wait_quiet();
 
     // reserved bits, a store stream 2, misaligned offset and stride, a repeated stream
@@ -2494,7 +2502,7 @@
     push_descriptor(kernel.streams[STORE_BASE + 1], 0, run, 0);
     push_beat(header_beat(0, 2, 2, 1, 1), run, 0, 0);
     push_beat(dimension_beat(32'h0050_7000, 32'd8, 32'd4), run, 0, 1);
-    total_desc_errors += 6;
+    count_desc_errors(6);
     wait_quiet();
 
     // a kernel with no kept stream completes at once
@@ -2504,7 +2512,7 @@
     next_run_id++;
     push_beat(header_beat(1, 3, 2, 1, 1), run, 1, 0);
     push_beat(dimension_beat(32'h0050_8000, 32'd8, 32'd4), run, 0, 1);
-    total_desc_errors++;
+    count_desc_errors(1);
     wait_quiet();
     check_counters("descriptor errors");
 
@@ -2516,12 +2524,12 @@
     run = issue(kernel);
     run.wrong_stream_beat = 1;
     wait_quiet();
-    expect_store_error = 1;
+    status_model.error_event(STATUS_STORE_ERROR);
 
     // a credit pulse that would exceed FWD_CREDITS is ignored
     wait (core_clk == 1'b0);
     credit_due[3].push_back(cycle);
-    expect_credit_error = 1;
+    status_model.error_event(STATUS_CREDIT_ERROR);
     core_cycles(4);
     check_counters("store and credit errors");
 
@@ -2535,6 +2543,324 @@
     kernel.add(stream_1d(0, 0, 3, 32'h0053_0000, 32'd40, 32'd8));
     run_kernel(kernel);
     check_counters("good kernel after errors");
+
+    status_clears();
+  endtask
+
+  // STATUS clears
+
+  // a STATUS read this many fabric cycles behind a clear's data phase sees it
+  localparam int CLEAR_READ_CYCLES = 64;
+
+  // A credit pulse placed this many core cycles from the one in which desc_ready first shows
+  // a new CTRL.enable meets a clear sent in the same handshake. CTRL is taken at edge T, the
+  // clear is applied in the cycle from T + 1 and desc_ready leaves its flop at T + 2. The
+  // pulse must be sampled at T + 1, so it is driven in the cycle before.
+  localparam int CREDIT_MEETS_CLEAR = -3;
+
+  // handshake to desc_ready, in core cycles, from the first credit sweep pass
+  int clear_marker = -1;
+
+  function automatic void push_desc_error();
+    kernel_ref kernel;
+    kernel_run run;
+    kernel = new_kernel();
+    kernel.finalize();
+    run = new(kernel, next_run_id, VALUE_HASH);
+    next_run_id++;
+    push_beat(header_beat(1, 3, 2, 1, 1), run, 1, 0);
+    push_beat(dimension_beat(32'h0058_0000, 32'd8, 32'd4), run, 0, 1);
+    count_desc_errors(1);
+  endfunction
+
+  task automatic desc_error_event();
+    push_desc_error();
+    wait_quiet();
+  endtask
+
+  // stream 3 holds all of its credits, so one more pulse overflows
+  task automatic credit_error_event();
+    wait (core_clk == 1'b0);
+    credit_due[3].push_back(cycle);
+    status_model.error_event(STATUS_CREDIT_ERROR);
+    core_cycles(4);
+  endtask
+
+  task automatic clear_status(input logic [31:0] value);
+    reg_write(REG_STATUS, value);
+    status_model.write(value);
+  endtask
+
+  // reg_write returns one edge after the data phase and reg_read waits one more edge
+  task automatic expect_status(input bit active, input string phase, output logic [31:0] value);
+    fabric_cycles(CLEAR_READ_CYCLES - 2);
+    reg_read(REG_STATUS, value);
+    if (value !== status_model.read(active, 0, 1))
+      fail($sformatf("%s: STATUS reads %h, expected %h", phase, value, status_model.read(active, 0, 1)));
+  endtask
+
+  // WATERMARK starts a handshake, and CTRL and the clear behind it go together in the next
+  task automatic clear_with_ctrl(input bit enable, input logic [31:0] clear);
+    ahb_op_t ops [$];
+    ops.push_back('{1, 1, REG_WATERMARK, 32'(table_depth), 0, 0, '0, 0});
+    ops.push_back('{1, 1, REG_CTRL, {28'd0, 3'b111, enable}, 0, 0, '0, 0});
+    ops.push_back('{1, 1, REG_STATUS, clear, 0, 0, '0, 0});
+    ahb_pipeline(ops);
+  endtask
+
+  // Clear of credit_error against a credit pulse swept over the cycles around the one where
+  // the clear is applied. Pass 0 has no pulse and measures the handshake on desc_ready.
+  task automatic credit_clear_sweep();
+    localparam int FIRST = CREDIT_MEETS_CLEAR - 4;
+    localparam int LAST = CREDIT_MEETS_CLEAR + 3;
+    logic [31:0] value;
+    bit level;
+    bit result [int];
+    int seen;
+    int flips;
+    int offset;
+
+    level = 1;
+    for (int pass = 0; pass <= LAST - FIRST + 1; pass++) begin
+      offset = FIRST + pass - 1;
+      credit_error_event();
+      level = !level;
+      clear_with_ctrl(level, 32'h0000_0004);
+      if (pass > 0)
+        credit_due[3].push_back(cycle + longint'(clear_marker + offset));
+      seen = 0;
+      while (desc_ready !== level) begin
+        @(posedge core_clk);
+        seen++;
+        if (seen > 4 * WRITE_BOUND)
+          fail($sformatf("CTRL.enable = %0d sent with a STATUS clear did not reach desc_ready", level));
+      end
+      if (pass == 0) begin
+        clear_marker = seen;
+        status_model.apply(3'b100, 3'b000);
+      end else begin
+        if (seen != clear_marker)
+          fail($sformatf("handshake reached desc_ready after %0d core cycles, %0d before", seen, clear_marker));
+        if (offset < CREDIT_MEETS_CLEAR) begin
+          status_model.apply(3'b000, 3'b100);
+          status_model.apply(3'b100, 3'b000);
+        end else if (offset == CREDIT_MEETS_CLEAR) begin
+          status_model.apply(3'b100, 3'b100);
+        end else begin
+          status_model.apply(3'b100, 3'b000);
+          status_model.apply(3'b000, 3'b100);
+        end
+      end
+      expect_status(0, $sformatf("credit pulse %0d cycles from the clear's desc_ready change", offset), value);
+      if (pass > 0)
+        result[offset] = value[STATUS_CREDIT_ERROR];
+    end
+
+    flips = 0;
+    for (int o = FIRST + 1; o <= LAST; o++)
+      if (result[o] != result[o - 1])
+        flips++;
+    if (flips != 1 || result[FIRST] != 1'b0 || result[LAST] != 1'b1)
+      fail($sformatf("credit_error against its clear flips %0d times over offsets %0d to %0d", flips, FIRST, LAST));
+    $display("credit_error clear sweep: handshake %0d core cycles to desc_ready, event wins from offset %0d",
+             clear_marker, CREDIT_MEETS_CLEAR);
+    if (!level)
+      set_ctrl(1, 1, 1, 1);
+  endtask
+
+  // A descriptor or store beat raises its error in the cycle after the edge that takes it,
+  // because every input is registered at its pin. A credit pulse is driven a cycle ahead of the
+  // edge that registers it, so a beat meets the clear one offset later than a pulse.
+  localparam int BEAT_MEETS_CLEAR = CREDIT_MEETS_CLEAR + 1;
+
+  function automatic string against_clear(string name, int offset);
+    if (offset == BEAT_MEETS_CLEAR)
+      return {name, " in the core cycle of its clear"};
+    if (offset < BEAT_MEETS_CLEAR)
+      return $sformatf("%s %0d core cycles ahead of its clear", name, BEAT_MEETS_CLEAR - offset);
+    return $sformatf("%s %0d core cycles behind its clear", name, offset - BEAT_MEETS_CLEAR);
+  endfunction
+
+  // STATUS model for one sweep pass, with the event at its offset from the clear
+  function automatic void clear_against_event(logic [2:0] clear, logic [2:0] events, int offset);
+    if (offset < BEAT_MEETS_CLEAR) begin
+      status_model.apply(3'b000, events);
+      status_model.apply(clear, 3'b000);
+    end else if (offset == BEAT_MEETS_CLEAR) begin
+      status_model.apply(clear, events);
+    end else begin
+      status_model.apply(clear, 3'b000);
+      status_model.apply(3'b000, events);
+    end
+  endfunction
+
+  // Clear of desc_error against a lone dimension beat. CTRL.enable falls in the clear's
+  // handshake, so desc_ready marks the clear's cycle in every pass. The beat can still be taken
+  // up to the edge at which desc_ready falls, which is one cycle behind the meeting.
+  task automatic desc_clear_sweep();
+    localparam int FIRST = BEAT_MEETS_CLEAR - 4;
+    localparam int LAST = BEAT_MEETS_CLEAR + 1;
+    logic [31:0] value;
+    longint start;
+    int seen;
+    int taken;
+
+    for (int offset = FIRST; offset <= LAST; offset++) begin
+      desc_error_event();
+      clear_with_ctrl(0, 32'h0000_0001);
+      start = cycle;
+      desc_hold_until = start + longint'(clear_marker + offset - 1);
+      push_beat(dimension_beat(32'h0059_0000, 32'd8, 32'd4), null, 0, 0);
+      seen = 0;
+      while (desc_ready !== 1'b0) begin
+        @(posedge core_clk);
+        seen++;
+        if (seen > 4 * WRITE_BOUND)
+          fail("CTRL.enable = 0 sent with a STATUS clear did not reach desc_ready");
+      end
+      if (seen != clear_marker)
+        fail($sformatf("handshake reached desc_ready after %0d core cycles, %0d in the credit sweep", seen,
+                       clear_marker));
+      if (desc_beats.size() != 0)
+        fail($sformatf("lone dimension beat for offset %0d not taken while desc_ready was high", offset));
+      taken = int'(desc_taken_cycle - start) - clear_marker;
+      if (taken != offset)
+        fail($sformatf("lone dimension beat taken at offset %0d, planned %0d", taken, offset));
+
+      total_desc_errors++;
+      clear_against_event(3'b001, 3'b001, offset);
+      set_ctrl(1, 1, 1, 1);
+      expect_status(0, against_clear("descriptor error", offset), value);
+      reg_expect(REG_DESC_ERRORS, 32'(total_desc_errors), "DESC_ERRORS with a descriptor error against its clear");
+    end
+    $display("desc_error clear sweep: beats taken at offsets %0d to %0d, event wins from offset %0d", FIRST, LAST,
+             BEAT_MEETS_CLEAR);
+  endtask
+
+  // Clear of store_error against a wrong-stream beat, held back by the fabric to its planned
+  // cycle. desc_ready stays low while the kernel runs, so we place a credit pulse one cycle
+  // ahead of the meeting as the marker instead. credit_error is cleared, which it would not be
+  // if the clear came a cycle early.
+  task automatic store_clear_sweep();
+    localparam int FIRST = BEAT_MEETS_CLEAR - 3;
+    localparam int LAST = BEAT_MEETS_CLEAR + 2;
+    localparam int HELD = 2;
+    kernel_ref kernel;
+    kernel_run run;
+    logic [31:0] value;
+    longint start;
+    int waited;
+    int taken;
+
+    for (int offset = FIRST; offset <= LAST; offset++) begin
+      kernel = new_kernel();
+      kernel.add(stream_1d(1, 0, 2, 32'h005A_0000 + 32'(offset - FIRST) * 32'h1000, 32'd256, 32'd4));
+      run = issue(kernel);
+      run.wrong_stream_beat = HELD;
+      run.hold_beat = HELD;
+
+      // table filled behind the held beat, so store_ready stays high
+      waited = 0;
+      while (run.next_beat < HELD || store_ready !== 1'b1) begin
+        @(posedge core_clk);
+        waited++;
+        if (waited > 400)
+          fail("store beats ahead of the held wrong-stream beat not taken");
+      end
+      core_cycles(40);
+
+      clear_with_ctrl(1, 32'h0000_0006);
+      start = cycle;
+      credit_due[3].push_back(start + longint'(clear_marker + CREDIT_MEETS_CLEAR - 1));
+      run.hold_until = start + longint'(clear_marker + offset - 1);
+      run.hold_beat = -1;
+      wait_quiet();
+      taken = int'(run.beat_cycle[HELD] - start) - clear_marker;
+      if (taken != offset)
+        fail($sformatf("wrong-stream store beat taken at offset %0d, planned %0d", taken, offset));
+
+      status_model.apply(3'b000, 3'b100);
+      clear_against_event(3'b110, 3'b010, offset);
+      fabric_cycles(CLEAR_READ_CYCLES);
+      reg_read(REG_STATUS, value);
+      if (value[STATUS_CREDIT_ERROR] !== 1'b0)
+        fail($sformatf("credit pulse a cycle ahead of the clear's cycle survived it (STATUS %h), the clear came early",
+                       value));
+      if (value !== status_model.read(0, 0, 1))
+        fail($sformatf("%s: STATUS reads %h, expected %h", against_clear("wrong-stream store beat", offset), value,
+                       status_model.read(0, 0, 1)));
+      clear_status(32'h0000_0002);
+      expect_status(0, "store_error clear after the sweep pass", value);
+    end
+    $display("store_error clear sweep: beats taken at offsets %0d to %0d, event wins from offset %0d", FIRST, LAST,
+             BEAT_MEETS_CLEAR);
+  endtask
+
+  task automatic status_clears();
+    kernel_ref kernel;
+    ahb_op_t ops [$];
+    logic [31:0] value;
+    logic [31:0] first;
+
+    // writes that clear nothing
+    if (status_model.errors !== 3'b111)
+      fail("error bits are not all set ahead of the STATUS clears");
+    clear_status(32'h0000_0000);
+    expect_status(0, "STATUS written with 0", value);
+    clear_status(32'hFFFF_FFF8);
+    expect_status(0, "STATUS written with 1 in bits 31:3", value);
+    check_counters("STATUS writes that clear nothing");
+
+    // one bit at a time
+    clear_status(32'h0000_0002);
+    expect_status(0, "store_error cleared", value);
+    clear_status(32'h0000_0001);
+    expect_status(0, "desc_error cleared", value);
+    clear_status(32'h0000_0004);
+    expect_status(0, "credit_error cleared", value);
+    check_counters("error bits cleared");
+
+    // a clear while a kernel runs keeps the kernel
+    set_environment(90, 90, 5, 5, 2);
+    desc_error_event();
+    credit_error_event();
+    kernel = new_kernel();
+    kernel.add(stream_1d(1, 0, 2, 32'h0056_0000, 32'd600, 32'd36));
+    kernel.add(stream_1d(0, 0, 2, 32'h0056_0000, 32'd600, 32'd36));
+    void'(issue(kernel));
+    core_cycles(100);
+    clear_status(32'hFFFF_FFFF);
+    expect_status(1, "STATUS cleared during a kernel", value);
+    wait_quiet();
+    check_counters("clear during a kernel");
+
+    // two clears in consecutive transfers
+    set_environment(100, 100, 0, 0, 0);
+    desc_error_event();
+    credit_error_event();
+    ops.push_back('{1, 1, REG_STATUS, 32'h0000_0001, 0, 0, '0, 0});
+    ops.push_back('{1, 1, REG_STATUS, 32'h0000_0004, 0, 0, '0, 0});
+    ahb_pipeline(ops);
+    status_model.write(32'h0000_0001);
+    status_model.write(32'h0000_0004);
+    expect_status(0, "two clears back to back", value);
+
+    // the second clear while the first one's handshake is under way
+    for (int gap = 0; gap < 16; gap++) begin
+      desc_error_event();
+      credit_error_event();
+      first = gap % 2 ? 32'h0000_0001 : 32'h0000_0004;
+      clear_status(first);
+      fabric_cycles(gap);
+      clear_status(first ^ 32'h0000_0005);
+      expect_status(0, $sformatf("second clear %0d fabric cycles behind the first", gap), value);
+    end
+    check_counters("clears back to back");
+
+    credit_clear_sweep();
+    desc_clear_sweep();
+    store_clear_sweep();
+    check_counters("clears against error events");
   endtask
 
   function automatic bit all_sent(kernel_run run, int k, int first, int last);
@@ -2779,6 +3105,162 @@
     check_counters("register writes cut by a core reset");
     fabric_reset_keeps_values();
     check_counters("old values kept through a fabric reset");
+    reset_clears();
+  endtask
+
+  // STATUS clears around resets
+  task automatic reset_clears();
+    kernel_ref kernel;
+    ahb_op_t ops [$];
+    logic [31:0] value;
+    logic [31:0] unused;
+    int first_clear;
+    bit applied;
+    bit applied_before;
+
+    // A clear written or in flight when a core reset comes is dropped, and the reset
+    // clears the bits anyway.
+    for (int offset = 0; offset < 8; offset++) begin
+      set_environment(100, 100, 0, 0, 0);
+      desc_error_event();
+      credit_error_event();
+      set_environment(90, 90, 5, 5, 3);
+      kernel = new_kernel();
+      kernel.add(stream_1d(1, 0, 2, 32'h00B0_0020 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
+      kernel.add(stream_1d(0, 0, 2, 32'h00B0_0000 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
+      void'(issue(kernel));
+      core_cycles(80);
+      reg_write(REG_STATUS, 32'h0000_0005);
+      fabric_cycles(offset * 2);
+      @(posedge core_clk);
+      core_rst_n = 1'b0;
+      core_cycles(12);
+      @(posedge core_clk);
+      core_rst_n = 1'b1;
+      expect_status(0, $sformatf("STATUS after a core reset %0d fabric cycles behind a clear", offset * 2), value);
+      check_counters("core reset behind a clear");
+    end
+
+    // Pass 0 writes a clear while STATUS.core_reset reads 1, which is dropped, and finds the
+    // first cycle in which core_reset reads 0. Pass 1 writes the clear in that cycle, which
+    // is kept. A credit_error that comes right after the reset tells the two apart.
+    set_environment(100, 100, 0, 0, 0);
+    first_clear = -1;
+    for (int pass = 0; pass < 2; pass++) begin
+      @(posedge core_clk);
+      core_rst_n = 1'b0;
+      fabric_cycles(10);
+      if (pass == 0) begin
+        reg_read(REG_STATUS, value);
+        if (value[4] !== 1'b1)
+          fail($sformatf("STATUS.core_reset clear during a core reset (%h)", value));
+        reg_write(REG_STATUS, 32'h0000_0007);
+      end
+      ops.delete();
+      for (int i = 0; i < 24; i++)
+        if (pass == 1 && i == first_clear - 1)
+          ops.push_back('{1, 1, REG_STATUS, 32'h0000_0007, 0, 0, '0, 0});
+        else
+          ops.push_back('{1, 0, REG_STATUS, '0, 0, 0, '0, 0});
+      pipeline_reads.delete();
+      fork
+        ahb_pipeline(ops);
+        begin
+          fabric_cycles(3);
+          @(posedge core_clk);
+          core_rst_n = 1'b1;
+          @(negedge core_clk);
+          credit_due[3].push_back(cycle + 5);
+          status_model.error_event(STATUS_CREDIT_ERROR);
+        end
+      join
+      if (pass == 0) begin
+        for (int i = 0; i < 24 && first_clear < 0; i++)
+          if (pipeline_reads[i][4] === 1'b0)
+            first_clear = i;
+        if (first_clear < 2 || first_clear > 20)
+          fail($sformatf("STATUS.core_reset first reads 0 in transfer %0d after the release", first_clear));
+        expect_status(0, "clear written while STATUS.core_reset reads 1", value);
+      end else begin
+        if (pipeline_reads[first_clear - 2][4] !== 1'b1 || pipeline_reads[first_clear - 1][4] !== 1'b0)
+          fail($sformatf("STATUS.core_reset moved around the clear's data phase (%h, %h)",
+                         pipeline_reads[first_clear - 2], pipeline_reads[first_clear - 1]));
+        status_model.write(32'h0000_0007);
+        expect_status(0, "clear written in the first cycle after a core reset", value);
+      end
+    end
+    check_counters("clears around a core reset");
+
+    // A clear in flight when a fabric reset comes is applied if the core took it, and once
+    // applied for one delay it must be for every longer one. The WATERMARK write ahead of
+    // it holds the clear back for one handshake, so the short delays catch it unsent.
+    applied_before = 0;
+    for (int offset = 0; offset <= 16; offset++) begin
+      set_environment(100, 100, 0, 0, 0);
+      desc_error_event();
+      credit_error_event();
+      set_environment(90, 90, 5, 5, 3);
+      kernel = new_kernel();
+      kernel.add(stream_1d(1, 0, 2, 32'h00B8_0020 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
+      kernel.add(stream_1d(0, 0, 2, 32'h00B8_0000 + 32'(offset) * 32'h1000, 32'd300, 32'd4));
+      void'(issue(kernel));
+      core_cycles(80);
+      ops.delete();
+      ops.push_back('{1, 1, REG_WATERMARK, 32'(table_depth), 0, 0, '0, 0});
+      ops.push_back('{1, 1, REG_STATUS, 32'h0000_0005, 0, 0, '0, 0});
+      ahb_pipeline(ops);
+      fabric_cycles(offset == 16 ? 40 : offset);
+      @(posedge fabric_clk);
+      fabric_rst_n = 1'b0;
+      fabric_cycles(6);
+      @(posedge fabric_clk);
+      fabric_rst_n = 1'b1;
+      wait_quiet();
+      fabric_cycles(CLEAR_READ_CYCLES);
+      reg_read(REG_STATUS, value);
+      applied = value[2:0] === (status_model.errors & 3'b010);
+      if (!applied && value[2:0] !== status_model.errors)
+        fail($sformatf("STATUS reads %h after a fabric reset %0d cycles behind a clear of bits 0 and 2", value,
+                       offset));
+      if (applied_before && !applied)
+        fail($sformatf("clear dropped by a fabric reset %0d cycles behind it, applied for a shorter delay", offset));
+      if (offset == 16 && !applied)
+        fail("clear dropped by a fabric reset 40 fabric cycles behind it");
+      if (applied && !applied_before)
+        $display("fabric reset behind a clear: dropped below a delay of %0d fabric cycles, applied from it", offset);
+      applied_before = applied;
+      clear_status(32'h0000_0005);
+      expect_status(0, "clear written again after a fabric reset", value);
+      reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after a fabric reset behind a clear");
+      reg_expect(REG_WATERMARK, 32'(table_depth), "WATERMARK after a fabric reset behind a clear");
+      check_counters("fabric reset behind a clear");
+    end
+
+    // STATUS written in the first cycles after a fabric reset, the first one held by it
+    set_environment(100, 100, 0, 0, 0);
+    for (int delay = 0; delay < 8; delay++) begin
+      desc_error_event();
+      credit_error_event();
+      @(posedge fabric_clk);
+      fabric_rst_n = 1'b0;
+      fabric_cycles(10);
+      if (delay == 0)
+        ahb_other_address();
+      @(posedge fabric_clk);
+      fabric_rst_n = 1'b1;
+      if (delay > 0) begin
+        fabric_cycles(delay - 1);
+        @(posedge fabric_clk);
+      end
+      ahb_transfer(1, REG_STATUS, 32'h0000_0005, unused, 40);
+      if (delay == 0 && ahb_waits < 1)
+        fail("STATUS write in the first cycle after a fabric reset took no wait state");
+      status_model.write(32'h0000_0005);
+      expect_status(0, $sformatf("STATUS written %0d fabric cycles after a fabric reset", delay), value);
+      reg_expect(REG_CTRL, 32'h0000_000F, "CTRL after a fabric reset and a STATUS write");
+      reg_expect(REG_WATERMARK, 32'(table_depth), "WATERMARK after a fabric reset and a STATUS write");
+    end
+    check_counters("clears after a fabric reset");
   endtask
 
   // CTRL.enable to desc_ready latency
@@ -3235,6 +3717,7 @@
     int seed;
 
     memory = new();
+    status_model = new();
     failed = 0;
     cycle = 0;
     last_progress = 0;
@@ -3246,6 +3729,8 @@
     next_run_id = 1;
     current_run = null;
     desc_pending = 0;
+    desc_hold_until = 0;
+    desc_taken_cycle = 0;
     beat_index = -1;
     table_depth = 32;
     ctrl_forward = 1;
