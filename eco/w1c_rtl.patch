diff --git a/rtl/trevally_vcs.sv b/rtl/trevally_vcs.sv
index be811ed..9da2289 100644
--- a/rtl/trevally_vcs.sv
+++ b/rtl/trevally_vcs.sv
@@ -66,6 +66,10 @@ module trevally_vcs #(
   logic [6:0]   fab_read_pointer;
   logic         error_vc;
   logic         error_credit;
+  logic         clear_request;
+  logic [1:0]   clear_mask;
+  logic         clear_acknowledge;
+  logic         overflow_clear;
 
   // Queue
   logic         head_valid;
@@ -171,7 +175,10 @@ module trevally_vcs #(
     .active_map        (active_map),
     .pool_size         (pool_size),
     .error_vc          (error_vc),
-    .error_credit      (error_credit)
+    .error_credit      (error_credit),
+    .clear_request     (clear_request),
+    .clear_mask        (clear_mask),
+    .clear_acknowledge (clear_acknowledge)
   );
 
   trv_ingress_fifo u_ingress_fifo (
@@ -285,6 +292,7 @@ module trevally_vcs #(
     .floor           (floor),
     .ratio           (ratio),
     .credit_overflow (credit_overflow),
+    .overflow_clear  (overflow_clear),
     .rtt             (rtt),
     .moves           (moves),
     .advertised      (advertised),
@@ -354,7 +362,11 @@ module trevally_vcs #(
     .vc_inflight     (vc_inflight),
     .vc_delay        (vc_delay),
     .error_vc        (error_vc),
-    .error_credit    (error_credit)
+    .error_credit    (error_credit),
+    .clear_request   (clear_request),
+    .clear_mask      (clear_mask),
+    .clear_acknowledge (clear_acknowledge),
+    .overflow_clear  (overflow_clear)
   );
 
 endmodule
diff --git a/rtl/trv_cfg.sv b/rtl/trv_cfg.sv
index 7e2399b..3497f3d 100644
--- a/rtl/trv_cfg.sv
+++ b/rtl/trv_cfg.sv
@@ -52,12 +52,16 @@ module trv_cfg #(
   input  logic [15:0][7:0] vc_inflight,
   input  logic [15:0][11:0] vc_delay,
 
-  // Sticky errors from the fab domain
+  // Sticky errors from the fab domain, and their clears
   input  logic             error_vc,
-  input  logic             error_credit
+  input  logic             error_credit,
+  output logic             clear_request,
+  output logic [1:0]       clear_mask,
+  input  logic             clear_acknowledge,
+  output logic             overflow_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5456_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5456_0101;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -137,6 +141,13 @@ module trv_cfg #(
   logic [1:0]  error_seen;
   logic [5:0]  status;
 
+  logic        write_status;
+  logic        error_clear_write;
+  logic        clear_pending;
+  logic        clear_sent;
+  logic        clear_seen;
+  logic        clear_done;
+
   // Pin registers
   always_ff @(posedge clk_cfg) begin
     awaddr_q <= cfg_awaddr[11:2];
@@ -155,7 +166,7 @@ module trv_cfg #(
   end
 
   // Write handshake
-  assign write_idle = !write_accept && !write_execute && !bvalid;
+  assign write_idle = !write_accept && !write_execute && !bvalid && !clear_pending;
 
   // The response valid falls on the edge that the master accepts it, so cfg_bready and cfg_rready
   // reach the valid registers through one gate rather than a pin register
@@ -170,8 +181,10 @@ module trv_cfg #(
       write_accept <= write_idle && awvalid_q && wvalid_q;
       write_execute <= write_accept;
       if (write_execute) begin
-        bvalid <= 1'b1;
+        bvalid <= !error_clear_write;
         cfg_bresp <= write_response;
+      end else if (clear_done) begin
+        bvalid <= 1'b1;
       end else if (cfg_bready) begin
         bvalid <= 1'b0;
       end
@@ -276,6 +289,52 @@ module trv_cfg #(
     pending_sum <= pending_total;
   end
 
+  // Status clears. ERR_VC and ERR_CREDIT clear in the fab domain by a four-phase handshake, and
+  // the write responds once it is over. A request rises only while the acknowledge is low, so a
+  // handshake cut by a reset never completes a later one.
+  assign write_status = write_execute && write_word == STATUS_WORD && wstrb_q[0];
+  assign error_clear_write = write_status && (wdata_q[1] || wdata_q[2]);
+
+  trv_sync #(.WIDTH(1)) u_clear_acknowledge_sync (
+    .clk      (clk_cfg),
+    .data_in  (clear_acknowledge),
+    .data_out (clear_seen)
+  );
+
+  assign clear_done = clear_sent && !clear_seen;
+
+  always_ff @(posedge clk_cfg) begin
+    if (error_clear_write) begin
+      clear_mask <= {wdata_q[2], wdata_q[1]};
+    end
+  end
+
+  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
+    if (!cfg_reset_n) begin
+      clear_pending <= 1'b0;
+      clear_request <= 1'b0;
+      clear_sent <= 1'b0;
+      overflow_clear <= 1'b0;
+    end else begin
+      overflow_clear <= write_status && wdata_q[3];
+      if (error_clear_write) begin
+        clear_pending <= 1'b1;
+      end else if (clear_done) begin
+        clear_pending <= 1'b0;
+      end
+      if (clear_pending && !clear_request && !clear_sent && !clear_seen) begin
+        clear_request <= 1'b1;
+      end else if (clear_request && clear_seen) begin
+        clear_request <= 1'b0;
+      end
+      if (clear_request && clear_seen) begin
+        clear_sent <= 1'b1;
+      end else if (clear_done) begin
+        clear_sent <= 1'b0;
+      end
+    end
+  end
+
   // Status
   trv_sync #(.WIDTH(2)) u_error_sync (
     .clk      (clk_cfg),
diff --git a/rtl/trv_credit_mgr.sv b/rtl/trv_credit_mgr.sv
index 462b89d..9b20d01 100644
--- a/rtl/trv_credit_mgr.sv
+++ b/rtl/trv_credit_mgr.sv
@@ -36,6 +36,7 @@ module trv_credit_mgr #(
 
   // Status
   output logic                    credit_overflow,
+  input  logic                    overflow_clear,
   output logic [11:0]             rtt,
   output logic [15:0]             moves,
   output logic [8:0]              advertised,
@@ -45,6 +46,7 @@ module trv_credit_mgr #(
 );
 
   // Configuration copies
+  logic                     overflow_clear_last;
   logic              enable_setting;
   logic [15:0]       epoch_setting;
   logic [2:0]        gain_setting;
@@ -150,6 +152,12 @@ module trv_credit_mgr #(
     end
   end
 
+  // The clear from clk_cfg lasts two link cycles, and only its first one counts, so an overflow in
+  // the second is kept. An overflow at the clearing edge wins.
+  always_ff @(posedge clk_link) begin
+    overflow_clear_last <= overflow_clear;
+  end
+
   always_ff @(posedge clk_link) begin
     if (!link_reset_n) begin
       advertised_total <= '0;
@@ -158,6 +166,8 @@ module trv_credit_mgr #(
       advertised_total <= advertised_total + 13'(announce_count);
       if (|(pulse & saturated)) begin
         credit_overflow <= 1'b1;
+      end else if (overflow_clear && !overflow_clear_last) begin
+        credit_overflow <= 1'b0;
       end
     end
   end
diff --git a/rtl/trv_fab_credit.sv b/rtl/trv_fab_credit.sv
index 41700c7..6340f2e 100644
--- a/rtl/trv_fab_credit.sv
+++ b/rtl/trv_fab_credit.sv
@@ -32,9 +32,12 @@ module trv_fab_credit #(
   input  logic [15:0][7:0]     active_map,
   input  logic [7:0]           pool_size,
 
-  // Sticky errors
+  // Sticky errors and their clear from clk_cfg
   output logic                 error_vc,
-  output logic                 error_credit
+  output logic                 error_credit,
+  input  logic                 clear_request,
+  input  logic [1:0]           clear_mask,
+  output logic                 clear_acknowledge
 );
 
   localparam logic [6:0] SLOT_CAPACITY = 7'd64;
@@ -50,6 +53,9 @@ module trv_fab_credit #(
   logic                   accept;
   logic                   send_enable;
   logic [1:0]             error_sticky;
+  logic [1:0]             error_new;
+  logic                   clear_seen;
+  logic                   clear_edge;
 
   logic [6:0]             slot_owed;
   logic [6:0]             slot_held;
@@ -113,13 +119,33 @@ module trv_fab_credit #(
   assign write_flit = input_flit;
   assign write_header = input_header;
 
-  // Sticky errors, cleared by the block reset alone
+  // Clear handshake. The request is a level from clk_cfg, and the acknowledge follows it one
+  // register behind its synchronizer, so the clear acts at exactly one edge. None of the three is
+  // reset: they follow the request, which clk_cfg's reset clears.
+  trv_sync #(.WIDTH(1)) u_clear_request_sync (
+    .clk      (clk_fab),
+    .data_in  (clear_request),
+    .data_out (clear_seen)
+  );
+
+  always_ff @(posedge clk_fab) begin
+    clear_acknowledge <= clear_seen;
+  end
+
+  assign clear_edge = clear_seen && !clear_acknowledge;
+
+  // Sticky errors, cleared by the block reset and by the driver's clear. A new error at the
+  // clear edge wins.
+  assign error_new[0] = input_valid && vc_invalid;
+  assign error_new[1] = input_valid && (!slot_available || !kind_available);
+
   always_ff @(posedge clk_fab) begin
     if (fab_block_clear) begin
       error_sticky <= 2'b00;
-    end else if (input_valid) begin
-      error_sticky[0] <= error_sticky[0] || vc_invalid;
-      error_sticky[1] <= error_sticky[1] || !slot_available || !kind_available;
+    end else if (clear_edge) begin
+      error_sticky <= (error_sticky & ~clear_mask) | error_new;
+    end else begin
+      error_sticky <= error_sticky | error_new;
     end
   end
 
