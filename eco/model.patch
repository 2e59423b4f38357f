diff -ru a/model/mdu_ref_pkg.sv b/model/mdu_ref_pkg.sv
--- a/model/mdu_ref_pkg.sv	2026-12-24 14:04:48.624048041 +0000
+++ b/model/mdu_ref_pkg.sv	2026-12-24 14:19:33.043813534 +0000
@@ -14,6 +14,14 @@
   // Elements beyond this are a fault of the test, not of the design
   localparam int MAX_ELEMENTS = 1 << 15;
 
+  // CONFIG bits 31:24
+  localparam int CONFIG_VERSION = 3;
+
+  // STATUS bits
+  localparam int STATUS_DESC_ERROR = 0;
+  localparam int STATUS_STORE_ERROR = 1;
+  localparam int STATUS_CREDIT_ERROR = 2;
+
   function automatic logic [127:0] header_beat(bit store, int stream, int width_log2, int dims, bit start);
     logic [127:0] beat;
     beat = '0;
@@ -56,6 +64,38 @@
     return value;
   endfunction
 
+  // STATUS error bits as software reads them once every write and event has settled
+  class status_ref;
+    logic [2:0] errors;
+
+    function new();
+      errors = '0;
+    endfunction
+
+    function void core_reset();
+      errors = '0;
+    endfunction
+
+    function void error_event(int index);
+      errors[index] = 1'b1;
+    endfunction
+
+    // a STATUS write once its clear has landed
+    function void write(logic [31:0] value);
+      errors = errors & ~value[2:0];
+    endfunction
+
+    // One core cycle in which a clear is applied. An event of the same kind in that
+    // cycle sets its bit again.
+    function void apply(logic [2:0] clear, logic [2:0] events);
+      errors = events | (errors & ~clear);
+    endfunction
+
+    function logic [31:0] read(bit active, bit in_reset, bit loaded);
+      return {26'd0, loaded, in_reset, active, errors};
+    endfunction
+  endclass
+
   class memory_image;
     data_t lines [line_t];
 
