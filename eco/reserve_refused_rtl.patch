--- a/rtl/trv_cfg.sv
+++ b/rtl/trv_cfg.sv
@@ -63,7 +63,7 @@
 
   // ID: the fixed part, and the revision byte from metal-programmable cells
   localparam logic [23:0] ID_FIXED = 24'h5456_01;
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -141,7 +141,8 @@
   logic        map_differs;
   logic        map_pending;
   logic [1:0]  error_seen;
-  logic [5:0]  status;
+  logic        reserve_refused_seen;
+  logic [6:0]  status;
 
   logic [7:0]  revision;
 
@@ -357,7 +358,21 @@
     map_pending <= map_differs;
   end
 
-  assign status = {link_block_clear, !link_reset_n, credit_overflow, error_seen, map_pending};
+  // Refused RESERVE writes: set at the edge at which an accepted one would be stored, cleared by a
+  // STATUS write of 1 in bit 6 and by rst_cfg_n. Writes are taken one at a time, so a refusal and a
+  // clear never meet.
+  always_ff @(posedge clk_cfg) begin
+    if (!cfg_reset_n) begin
+      reserve_refused_seen <= 1'b0;
+    end else if (write_execute && reserve_refused) begin
+      reserve_refused_seen <= 1'b1;
+    end else if (write_status && wdata_q[6]) begin
+      reserve_refused_seen <= 1'b0;
+    end
+  end
+
+  assign status = {reserve_refused_seen, link_block_clear, !link_reset_n, credit_overflow, error_seen,
+                   map_pending};
 
   // Read handshake
   assign read_idle = !read_accept && !read_select && !rvalid;
@@ -407,7 +422,7 @@
       FLOOR_WORD: local_mux = {24'd0, floor_stored};
       STATUS_WORD: begin
         read_from_link = 1'b1;
-        link_mux = {26'd0, status};
+        link_mux = {25'd0, status};
       end
       RTT_WORD: begin
         read_from_link = 1'b1;
