diff -ru a/rtl/mdu.sv b/rtl/mdu.sv
--- a/rtl/mdu.sv	2026-12-24 11:19:49.062775056 +0000
+++ b/rtl/mdu.sv	2026-12-24 11:20:00.467462449 +0000
@@ -109,6 +109,7 @@
   logic [STREAMS-1:0]                     stream_done;
   logic                                   core_empty;
   logic                                   desc_error;
+  logic [2:0]                             error_clear;
   logic                                   ev_desc_error;
   logic                                   ev_kernel;
 
@@ -277,6 +278,7 @@
     .desc_error        (desc_error),
     .store_error       (store_error),
     .credit_error      (credit_error),
+    .error_clear       (error_clear),
     .kernel_active     (kernel_active),
     .ev_desc_error     (ev_desc_error),
     .ev_kernel         (ev_kernel),
@@ -321,6 +323,7 @@
     .kernel_active (kernel_active),
     .ev_desc_error (ev_desc_error),
     .ev_kernel     (ev_kernel),
+    .error_clear   (error_clear[0]),
     .desc_error    (desc_error)
   );
 
@@ -541,6 +544,7 @@
     .beat_stream   (beat_stream),
     .unclaimed     (unclaimed),
     .store_error   (store_error),
+    .store_clear   (error_clear[1]),
     .forward_offer (pick_valid),
     .forward_push  (forward_push),
     .forward_seq   (pick_seq),
@@ -550,6 +554,7 @@
     .forward_idle  (forward_idle),
     .fwd_credit    (fwd_credit),
     .credit_error  (credit_error),
+    .credit_clear  (error_clear[2]),
     .fwd_valid     (fwd_valid),
     .fwd_stream    (fwd_stream),
     .fwd_seq       (fwd_seq),
diff -ru a/rtl/mdu_desc.sv b/rtl/mdu_desc.sv
--- a/rtl/mdu_desc.sv	2026-12-24 11:19:49.063411781 +0000
+++ b/rtl/mdu_desc.sv	2026-12-24 11:20:00.468181047 +0000
@@ -22,6 +22,7 @@
   output logic kernel_active,
   output logic ev_desc_error,
   output logic ev_kernel,
+  input  logic error_clear,
   output logic desc_error
 );
 
@@ -207,7 +208,7 @@
       end
       ev_desc_error <= error_now;
       ev_kernel <= kernel_done;
-      desc_error <= desc_error | error_now;
+      desc_error <= (desc_error & !error_clear) | error_now;
     end
   end
 
diff -ru a/rtl/mdu_forward.sv b/rtl/mdu_forward.sv
--- a/rtl/mdu_forward.sv	2026-12-24 11:19:49.063758381 +0000
+++ b/rtl/mdu_forward.sv	2026-12-24 11:20:00.470170168 +0000
@@ -19,6 +19,7 @@
 
   input  logic [LOAD_PORTS-1:0]                fwd_credit,
   output logic                                 credit_error,
+  input  logic                                 credit_clear,
 
   output logic                                 read_enable,
   output logic [SLOT_BITS-1:0]                 read_slot,
@@ -132,6 +133,8 @@
       credit_error <= 1'b0;
     end else if (|overflow) begin
       credit_error <= 1'b1;
+    end else if (credit_clear) begin
+      credit_error <= 1'b0;
     end
   end
 
diff -ru a/rtl/mdu_pkg.sv b/rtl/mdu_pkg.sv
--- a/rtl/mdu_pkg.sv	2026-12-24 11:19:49.064512606 +0000
+++ b/rtl/mdu_pkg.sv	2026-12-24 11:20:00.464990592 +0000
@@ -15,7 +15,7 @@
   localparam int SHARE_BITS = $clog2(HOLD_PER_PORT + 1);
   localparam int FWD_CREDITS = 8;
   localparam int LOAD_WINDOW = 8;
-  localparam int VERSION = 2;
+  localparam int VERSION = 3;
 
   // one stream's descriptor, as kept for the running kernel
   typedef struct packed {
diff -ru a/rtl/mdu_regs.sv b/rtl/mdu_regs.sv
--- a/rtl/mdu_regs.sv	2026-12-24 11:19:49.064760160 +0000
+++ b/rtl/mdu_regs.sv	2026-12-24 11:20:00.471086287 +0000
@@ -33,6 +33,7 @@
   input  logic        desc_error,
   input  logic        store_error,
   input  logic        credit_error,
+  output logic [2:0]  error_clear,
   input  logic        kernel_active,
 
   input  logic        ev_desc_error,
@@ -49,7 +50,7 @@
   logic             cfg_req_core;
   logic             cfg_ack_core;
   logic             cfg_ack_fabric;
-  logic [9:0]       cfg_data;
+  logic [12:0]      cfg_data;
   logic             snap_req_core;
   logic             snap_req_fabric;
   logic             snap_ack_fabric;
@@ -134,6 +135,7 @@
     .desc_error      (desc_error),
     .store_error     (store_error),
     .credit_error    (credit_error),
+    .error_clear     (error_clear),
     .kernel_active   (kernel_active),
     .ev_desc_error   (ev_desc_error),
     .ev_kernel       (ev_kernel),
diff -ru a/rtl/mdu_regs_core.sv b/rtl/mdu_regs_core.sv
--- a/rtl/mdu_regs_core.sv	2026-12-24 11:19:49.064882870 +0000
+++ b/rtl/mdu_regs_core.sv	2026-12-24 11:20:21.102641339 +0000
@@ -1,6 +1,6 @@
 // Core side of the register block: the core copy of CTRL and WATERMARK, the
-// event counters, and the sending end of the snapshot handshake. Register
-// values arrive on a four-phase handshake whose data the fabric side holds
+// error clears, the event counters, and the sending end of the snapshot
+// handshake. Register values arrive on a four-phase handshake whose data the fabric side holds
 // steady, and counters and status leave as snapshots the same way.
 module mdu_regs_core #(
   parameter int TABLE_DEPTH = 32
@@ -12,7 +12,7 @@
 
   input  logic             cfg_req,
   output logic             cfg_ack,
-  input  logic [9:0]       cfg_data,
+  input  logic [12:0]      cfg_data,
 
   output logic             snap_req,
   input  logic             snap_ack,
@@ -29,6 +29,7 @@
   input  logic             desc_error,
   input  logic             store_error,
   input  logic             credit_error,
+  output logic [2:0]       error_clear,
   input  logic             kernel_active,
 
   input  logic             ev_desc_error,
@@ -91,6 +92,16 @@
     end
   end
 
+  // Error bits to clear, one cycle after the handshake data is taken. An
+  // error event in the cycle that the clear is applied sets its bit again.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_clear <= 3'd0;
+    end else begin
+      error_clear <= cfg_take ? cfg_data[12:10] : 3'd0;
+    end
+  end
+
   // event inputs, in counter order
   always_ff @(posedge clk) begin
     events[0] <= {2'd0, ev_desc_error};
diff -ru a/rtl/mdu_regs_fabric.sv b/rtl/mdu_regs_fabric.sv
--- a/rtl/mdu_regs_fabric.sv	2026-12-24 11:19:49.064999659 +0000
+++ b/rtl/mdu_regs_fabric.sv	2026-12-24 11:20:21.102044329 +0000
@@ -1,6 +1,6 @@
-// Fabric side of the register block: the AHB-Lite slave with CTRL and
-// WATERMARK, the sending end of the register handshake and the receiving end
-// of the counter and status snapshots. Reads are decoded in the address phase
+// Fabric side of the register block: the AHB-Lite slave with CTRL,
+// WATERMARK and the STATUS error clears, the sending end of the register
+// handshake and the receiving end of the counter and status snapshots. Reads are decoded in the address phase
 // and returned from the read data flop, so there are no wait states except for
 // an access that arrives while this side is still in reset.
 module mdu_regs_fabric #(
@@ -23,7 +23,7 @@
 
   output logic             cfg_req,
   input  logic             cfg_ack,
-  output logic [9:0]       cfg_data,
+  output logic [12:0]      cfg_data,
 
   input  logic             snap_req,
   output logic             snap_ack,
@@ -45,6 +45,8 @@
   logic             write_done;
   logic             write_ctrl;
   logic             write_watermark;
+  logic             write_status;
+  logic [2:0]       clear_pending;
   logic [3:0]       ctrl;
   logic [5:0]       watermark;
   logic [3:0]       ctrl_view;
@@ -89,6 +91,7 @@
   assign write_done = phase_valid & phase_write & ahb_hreadyout & rst_n;
   assign write_ctrl = write_done & (phase_word == 10'd0);
   assign write_watermark = write_done & (phase_word == 10'd1);
+  assign write_status = write_done & (phase_word == 10'd2);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -164,13 +167,24 @@
       end else if (cfg_ack) begin
         cfg_req <= 1'b0;
       end
-      pending <= write_ctrl | write_watermark | core_unloaded | (pending & !cfg_send);
+      pending <= write_ctrl | write_watermark | write_status | core_unloaded | (pending & !cfg_send);
+    end
+  end
+
+  // Error clears written to STATUS
+  // Clears written before the next handshake starts are merged into it. A
+  // clear written while a handshake is under way waits for the next one.
+  always_ff @(posedge clk) begin
+    if (!rst_n || !core_rst_n) begin
+      clear_pending <= 3'd0;
+    end else begin
+      clear_pending <= (cfg_send ? 3'd0 : clear_pending) | (write_status ? ahb_hwdata[2:0] : 3'd0);
     end
   end
 
   always_ff @(posedge clk) begin
     if (cfg_send) begin
-      cfg_data <= {watermark, ctrl};
+      cfg_data <= {clear_pending, watermark, ctrl};
     end
   end
 
diff -ru a/rtl/mdu_sdb.sv b/rtl/mdu_sdb.sv
--- a/rtl/mdu_sdb.sv	2026-12-24 11:19:49.065236253 +0000
+++ b/rtl/mdu_sdb.sv	2026-12-24 11:20:00.469621399 +0000
@@ -21,6 +21,7 @@
   input  logic                                 beat_stream,
   input  logic [5:0]                           unclaimed,
   output logic                                 store_error,
+  input  logic                                 store_clear,
 
   input  logic [LOAD_PORTS-1:0]                forward_offer,
   input  logic [LOAD_PORTS-1:0]                forward_push,
@@ -32,6 +33,7 @@
 
   input  logic [LOAD_PORTS-1:0]                fwd_credit,
   output logic                                 credit_error,
+  input  logic                                 credit_clear,
   output logic                                 fwd_valid,
   output logic [1:0]                           fwd_stream,
   output logic [SEQ_BITS-1:0]                  fwd_seq,
@@ -107,6 +109,8 @@
       store_error <= 1'b0;
     end else if (beat_valid && (store_stream_q != beat_stream)) begin
       store_error <= 1'b1;
+    end else if (store_clear) begin
+      store_error <= 1'b0;
     end
   end
 
@@ -179,6 +183,7 @@
     .room         (forward_room),
     .fwd_credit   (fwd_credit),
     .credit_error (credit_error),
+    .credit_clear (credit_clear),
     .read_enable  (read_enable),
     .read_slot    (read_slot),
     .read_data    (read_data),
