diff --git a/tb/trv_ref_model.sv b/tb/trv_ref_model.sv
index b0b8054..76458eb 100644
--- a/tb/trv_ref_model.sv
+++ b/tb/trv_ref_model.sv
@@ -26,7 +26,7 @@ package trv_ref_model_pkg;
   localparam logic [11:0] ADDR_VCSTAT = 12'h100;
   localparam logic [11:0] ADDR_ACTIVE = 12'h140;
 
-  localparam logic [31:0] ID_VALUE = 32'h5456_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5456_0101;
 
   // STATUS bits
   localparam int STATUS_MAP_PENDING = 0;
diff --git a/tb/trv_tb.sv b/tb/trv_tb.sv
index 166ea5c..e67c674 100644
--- a/tb/trv_tb.sv
+++ b/tb/trv_tb.sv
@@ -154,6 +154,7 @@ module trv_tb;
   longint cfg_cycle;
   realtime last_link_edge;
   realtime last_fab_edge;
+  realtime last_cfg_edge;
 
   always @(posedge clk_link) begin
     link_cycle <= link_cycle + 1;
@@ -165,7 +166,10 @@ module trv_tb;
     last_fab_edge = $realtime;
   end
 
-  always @(posedge clk_cfg_out) cfg_cycle <= cfg_cycle + 1;
+  always @(posedge clk_cfg_out) begin
+    cfg_cycle <= cfg_cycle + 1;
+    last_cfg_edge = $realtime;
+  end
 
   // Reset synchronizers as specified: two flops, asserted at once, released on the second edge
   logic link_sync_first;
@@ -267,6 +271,7 @@ module trv_tb;
   bit inject_error;
   int inject_vc;
   bit inject_pool;
+  logic error_on_pins;
   bit probe_fab;
 
   task automatic unsend(int vc);
@@ -280,12 +285,14 @@ module trv_tb;
       if (presented) unsend(presented_vc);
       presented = 1'b0;
       fab_valid <= 1'b0;
+      error_on_pins <= 1'b0;
       held_slot = 0;
       held_pool = 0;
       for (int v = 0; v < NUM_VC; v++) held_reserve[v] = 0;
     end else if (started) begin
       int chosen;
       presented = 1'b0;
+      error_on_pins <= 1'b0;
       // A block reset clears the FIFO while the fabric may still be sending
       if (fab_block_window()) begin
         for (int v = 0; v < NUM_VC; v++) model.mark_optional(v, model.outstanding(v));
@@ -294,13 +301,16 @@ module trv_tb;
       held_pool += int'(fab_pool_credit);
       for (int v = 0; v < NUM_VC; v++) held_reserve[v] += int'(fab_vc_credit[v]);
       chosen = -1;
-      if (inject_error) begin
+      // A flit without credit still takes a FIFO slot, which comes back at once. Without one it
+      // could spend a slot that pulses in its own cycle, which the driver cannot count yet.
+      if (inject_error && held_slot > 0) begin
         chosen = -2;
         inject_error = 1'b0;
-        if (held_slot > 0) held_slot--;
+        held_slot--;
         fab_hdr <= make_header(inject_vc, 1, 1'b1, inject_pool, 22'h0);
         fab_flit <= make_payload(inject_vc, 0);
         fab_valid <= 1'b1;
+        error_on_pins <= 1'b1;
       end else if (traffic_on && held_slot > 0 && random_range(1, 100) <= send_percent) begin
         for (int k = 0; k < NUM_VC; k++) begin
           int v;
@@ -637,6 +647,9 @@ module trv_tb;
   int rready_delay_max;
   longint write_handshake_cycle;
   longint read_handshake_cycle;
+  realtime write_handshake_edge;
+  longint write_response_cycle;
+  realtime write_response_edge;
 
   // Inputs change and outputs are sampled at the falling edge, half a cycle from the
   // rising edge on which the slave acts, so no simulator orders them against each other.
@@ -646,12 +659,15 @@ module trv_tb;
     bit accepted;
     bit hold_check;
     logic [1:0] held_response;
-    @(negedge clk_cfg_out);
-    cfg_awaddr = address;
-    cfg_awvalid = 1'b1;
-    cfg_wdata = data;
-    cfg_wstrb = strobe;
-    cfg_wvalid = 1'b1;
+    bit response_seen;
+    if (!(cfg_awvalid === 1'b1 && cfg_wvalid === 1'b1 && cfg_awaddr === address)) begin
+      @(negedge clk_cfg_out);
+      cfg_awaddr = address;
+      cfg_awvalid = 1'b1;
+      cfg_wdata = data;
+      cfg_wstrb = strobe;
+      cfg_wvalid = 1'b1;
+    end
     waited = 0;
     accepted = 1'b0;
     while (!accepted && waited < axi_timeout) begin
@@ -663,6 +679,7 @@ module trv_tb;
     if (!accepted) fail($sformatf("AXI write to 0x%03h not accepted", address));
     write_handshake_cycle = cfg_cycle;
     @(negedge clk_cfg_out);
+    write_handshake_edge = last_cfg_edge;
     cfg_awvalid = 1'b0;
     cfg_wvalid = 1'b0;
     cfg_awaddr = 12'(random_word());
@@ -672,11 +689,17 @@ module trv_tb;
     waited = 0;
     accepted = 1'b0;
     hold_check = 1'b0;
+    response_seen = 1'b0;
     while (!accepted && waited < axi_timeout) begin
       @(negedge clk_cfg_out);
       waited++;
       if (hold_check) check(cfg_bvalid === 1'b1 && cfg_bresp === held_response, "B response not held until accepted");
       hold_check = 1'b0;
+      if (cfg_bvalid === 1'b1 && !response_seen) begin
+        write_response_cycle = cfg_cycle;
+        write_response_edge = last_cfg_edge;
+        response_seen = 1'b1;
+      end
       if (cfg_bvalid === 1'b1) begin
         if (delay <= 0) begin
           cfg_bready = 1'b1;
@@ -977,6 +1000,498 @@ module trv_tb;
     rst_fab_n = 1'b1;
   endtask
 
+  // STATUS error bits
+  // Response latency is counted from the write's handshake cycle (n+2) to its first cycle with
+  // cfg_bvalid high: n+4 for any write that clears no ERR bit, and n+12 to n+19 for an ERR clear,
+  // which responds at the 9th to 16th clk_cfg edge after the handshake.
+  localparam int WRITE_LATENCY = 2;
+  localparam int CLEAR_LATENCY_MIN = 10;
+  localparam int CLEAR_LATENCY_MAX = 17;
+  int clear_latencies [int];
+
+  // While a block reset stops clk_cfg, clk_fab runs on, so only the upper bound holds then.
+  task automatic status_write(logic [31:0] data, logic [3:0] strobe, string where);
+    int latency;
+    int latency_min;
+    config_write(ADDR_STATUS, data, strobe);
+    latency = int'(write_response_cycle - write_handshake_cycle);
+    latency_min = CLEAR_LATENCY_MIN;
+    if (write_response_edge - write_handshake_edge > (latency - 1) * 2.0 * link_period + 0.01) latency_min = WRITE_LATENCY;
+    if (strobe[0] && data[2:1] != 2'b00) begin
+      clear_latencies[latency] = clear_latencies.exists(latency) ? clear_latencies[latency] + 1 : 1;
+      check(latency >= latency_min && latency <= CLEAR_LATENCY_MAX,
+            $sformatf("%s: ERR clear 0x%08h responded in cycle n+%0d, expected n+%0d to n+%0d", where, data, latency + 2,
+                      latency_min + 2, CLEAR_LATENCY_MAX + 2));
+    end else begin
+      check(latency == WRITE_LATENCY, $sformatf("%s: STATUS write 0x%08h strobe %b responded in cycle n+%0d, expected n+%0d",
+                                                where, data, strobe, latency + 2, WRITE_LATENCY + 2));
+    end
+  endtask
+
+  task automatic report_clear_latencies(string label);
+    string counts;
+    counts = "";
+    foreach (clear_latencies[latency]) counts = {counts, $sformatf(" n+%0d:%0d", latency + 2, clear_latencies[latency])};
+    $display("NOTE %s: ERR clear responses by first cycle of cfg_bvalid:%s", label, counts);
+    clear_latencies.delete();
+  endtask
+
+  // A STATUS read whose cfg_arvalid is first high in the cycle after a write's response was accepted
+  task automatic status_read_next(output logic [31:0] data);
+    logic [1:0] response;
+    cfg_araddr = ADDR_STATUS;
+    cfg_arvalid = 1'b1;
+    axi_read(ADDR_STATUS, data, response);
+    check(response === RESP_OKAY, $sformatf("STATUS read after a write: response %0d", response));
+  endtask
+
+  // VC 15 without a reserve, so a reserve flit on it always lacks its credit
+  task automatic error_source_map();
+    int reserves [NUM_VC];
+    for (int v = 0; v < NUM_VC; v++) reserves[v] = 4;
+    reserves[15] = 0;
+    install_map(reserves);
+    inject_vc = 15;
+    inject_pool = 1'b0;
+  endtask
+
+  task automatic raise_credit_error(string where);
+    logic [31:0] data;
+    inject_error = 1'b1;
+    fab_cycles(4);
+    link_cycles(16);
+    config_read(ADDR_STATUS, data);
+    check(data[STATUS_ERR_CREDIT] == 1'b1, $sformatf("%s: ERR_CREDIT not set by a flit without credit", where));
+  endtask
+
+  // Pulses on a VC without traffic, past its 255 idle credits
+  task automatic raise_credit_overflow(int vc, string where);
+    logic [31:0] data;
+    gpu_manual[vc] = 256;
+    while (gpu_manual[vc] > 0) @(posedge clk_link);
+    link_cycles(8);
+    config_read(ADDR_STATUS, data);
+    check(data[STATUS_CREDIT_OVF] == 1'b1, $sformatf("%s: CREDIT_OVF not set by 256 pulses on VC %0d", where, vc));
+  endtask
+
+  // One pulse on phy_credit[vc], in the cycle after the next link edge; returns its sampling edge
+  task automatic credit_pulse(int vc, output realtime sampled);
+    @(posedge clk_link);
+    #(0.1);
+    probe_credit[vc] = 1'b1;
+    @(posedge clk_link);
+    sampled = $realtime;
+    #(0.1);
+    probe_credit[vc] = 1'b0;
+  endtask
+
+  // clk_fab period in ps, from its next low phase
+  task automatic set_fab_period(int period_ps);
+    @(posedge clk_fab);
+    fab_high_ps = period_ps / 2;
+    fab_low_ps = period_ps - period_ps / 2;
+    fab_cycles(4);
+  endtask
+
+  // Edge logs while clears cross: clk_fab edges by number, clk_cfg edges, and the clk_fab edges that
+  // sampled a flit without credit
+  bit edge_log_on;
+  realtime fab_edge_log [longint];
+  realtime cfg_edge_log [$];
+  longint error_log [$];
+
+  always @(posedge clk_fab) begin
+    if (edge_log_on) begin
+      fab_edge_log[fab_cycle] = $realtime;
+      if (error_on_pins === 1'b1 && rst_fab_n) error_log.push_back(fab_cycle);
+    end
+  end
+
+  always @(posedge clk_cfg_out) begin
+    if (edge_log_on) cfg_edge_log.push_back($realtime);
+  end
+
+  task automatic edge_log_start();
+    fab_edge_log.delete();
+    cfg_edge_log.delete();
+    error_log.delete();
+    edge_log_on = 1'b1;
+  endtask
+
+  // Clear edge of an ERR clear without metastability: the third clk_fab edge after the clk_cfg edge
+  // that raises the request, which is the second after the handshake. A clk_fab edge within 2 ps of
+  // that clk_cfg edge leaves the order to the simulator, and then the answer is -1.
+  function automatic longint predicted_clear_edge(realtime handshake);
+    realtime request;
+    int count;
+    request = -1.0;
+    count = 0;
+    foreach (cfg_edge_log[i]) begin
+      if (request < 0 && cfg_edge_log[i] > handshake + 0.001) begin
+        count++;
+        if (count == 2) request = cfg_edge_log[i];
+      end
+    end
+    if (request < 0) return -1;
+    count = 0;
+    foreach (fab_edge_log[index]) begin
+      if (fab_edge_log[index] > request - 0.002 && fab_edge_log[index] < request + 0.002) return -1;
+      if (fab_edge_log[index] > request) begin
+        count++;
+        if (count == 3) return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // ERR_CREDIT clears, each against one new error swept over the crossing
+  // The sweep finds the cut: the first pin edge, counted from the clear edge, whose error is kept. It
+  // must be the same in every trial and at both ends of the clk_fab range, and lie between the
+  // handshake and the response. An error is taken one clk_fab edge after the edge that samples its
+  // flit (Trevally-VCS interface, section Errors), so the cut is the edge just before the clear edge: -1.
+  int error_cut;
+  bit error_cut_known;
+  int error_cleared_last;
+
+  task automatic error_clear_sweep(int trials, string label);
+    int kept_first;
+    int cleared_last;
+    int ambiguous;
+    kept_first = 1000;
+    cleared_last = -1000;
+    ambiguous = 0;
+    for (int trial = 0; trial < trials; trial++) begin
+      logic [31:0] first_read;
+      logic [31:0] settled;
+      longint clear_edge;
+      realtime error_time;
+      bit kept;
+      string where;
+      where = $sformatf("%s, error %0d clk_fab edges into the write", label, trial);
+      raise_credit_error(where);
+      @(negedge clk_cfg_out);
+      edge_log_start();
+      fork
+        begin
+          status_write(32'h0000_0004, 4'hF, where);
+          status_read_next(first_read);
+        end
+        begin
+          @(negedge clk_cfg_out);
+          repeat (trial) @(posedge clk_fab);
+          #(0.05);
+          inject_error = 1'b1;
+        end
+      join
+      link_cycles(24);
+      config_read(ADDR_STATUS, settled);
+      edge_log_on = 1'b0;
+      if (error_log.size() != 1) begin
+        fail($sformatf("bench: %s: %0d flits without credit seen", where, error_log.size()));
+        continue;
+      end
+      kept = settled[STATUS_ERR_CREDIT];
+      error_time = fab_edge_log[error_log[0]];
+      if (error_time < write_handshake_edge) check(!kept, $sformatf("%s: error sampled before the handshake survived the clear", where));
+      if (error_time > write_response_edge) check(kept, $sformatf("%s: error sampled after cfg_bvalid rose was cleared", where));
+      if (!kept) begin
+        check(first_read[STATUS_ERR_CREDIT] == 1'b0,
+              $sformatf("%s: first read after the response shows ERR_CREDIT, which settles clear", where));
+      end
+      clear_edge = predicted_clear_edge(write_handshake_edge);
+      if (clear_edge < 0) ambiguous++;
+      else if (kept && error_log[0] - clear_edge < kept_first) kept_first = int'(error_log[0] - clear_edge);
+      else if (!kept && error_log[0] - clear_edge > cleared_last) cleared_last = int'(error_log[0] - clear_edge);
+    end
+    $display("NOTE %s: errors sampled from clk_fab edge %0d after the clear edge on are kept, up to edge %0d cleared (%0d trials left out)",
+             label, kept_first, cleared_last, ambiguous);
+    report_clear_latencies(label);
+    check(kept_first < 1000 && cleared_last > -1000, $sformatf("bench: %s: the sweep did not reach both sides of the cut", label));
+    check(cleared_last < kept_first, $sformatf("%s: no single cut: an error at clk_fab edge %0d from the clear edge was kept and one at %0d cleared",
+                                               label, kept_first, cleared_last));
+    if (error_cut_known) begin
+      check(kept_first == error_cut, $sformatf("%s: cut at clk_fab edge %0d from the clear edge, %0d at the other clk_fab period",
+                                               label, kept_first, error_cut));
+    end else begin
+      error_cut = kept_first;
+      error_cut_known = 1'b1;
+    end
+    check(kept_first == -1, $sformatf("%s: errors are kept from clk_fab edge %0d after the clear edge on, not from the edge just before it",
+                                      label, kept_first));
+    if (cleared_last > error_cleared_last) error_cleared_last = cleared_last;
+  endtask
+
+  // ERR_CREDIT clears back to back while flits without credit come at random gaps
+  // A read in the first cycle after each response must be clear when no error came at or after the
+  // clear edge, and set when one was taken at least four clk_cfg cycles before the read.
+  task automatic error_clear_stream(int clears, string label);
+    bit streaming;
+    int clear_reads;
+    int set_reads;
+    streaming = 1'b1;
+    clear_reads = 0;
+    set_reads = 0;
+    edge_log_start();
+    fork
+      begin
+        while (streaming) begin
+          repeat (random_range(1, 60)) @(posedge clk_fab);
+          #(0.05);
+          if (streaming) inject_error = 1'b1;
+        end
+      end
+      begin
+        for (int i = 0; i < clears; i++) begin
+          logic [31:0] first_read;
+          longint clear_edge;
+          bit must_clear;
+          bit must_keep;
+          string where;
+          where = $sformatf("%s, clear %0d", label, i);
+          status_write(32'h0000_0004, 4'hF, where);
+          status_read_next(first_read);
+          clear_edge = predicted_clear_edge(write_handshake_edge);
+          if (clear_edge >= 0 && error_cut_known) begin
+            must_clear = 1'b1;
+            must_keep = 1'b0;
+            foreach (error_log[e]) begin
+              longint taken;
+              taken = error_log[e] - error_cut;
+              if (error_log[e] >= clear_edge + error_cut) begin
+                if (fab_edge_log[error_log[e]] < read_snapshot_time) must_clear = 1'b0;
+                if (fab_edge_log.exists(taken) && fab_edge_log[taken] + 8.0 * link_period <= read_snapshot_time) must_keep = 1'b1;
+              end
+            end
+            if (must_clear) begin
+              clear_reads++;
+              check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT read set with no error at or after the clear edge", where));
+            end
+            if (must_keep) begin
+              set_reads++;
+              check(first_read[STATUS_ERR_CREDIT] == 1'b1,
+                    $sformatf("%s: ERR_CREDIT read clear, though an error after the clear edge was taken before the read", where));
+            end
+          end
+          link_cycles(random_range(0, 20));
+        end
+        streaming = 1'b0;
+      end
+    join
+    edge_log_on = 1'b0;
+    $display("NOTE %s: %0d first reads judged clear and %0d set, among %0d errors", label, clear_reads, set_reads, error_log.size());
+    report_clear_latencies(label);
+    check(clear_reads > 0 && set_reads > 0, $sformatf("bench: %s: first reads not judged both ways", label));
+  endtask
+
+  // A second write presented in the cycle after an ERR clear's handshake is taken in cycle n+2,
+  // n being the cycle in which the clear's response is accepted
+  task automatic queued_write(logic [11:0] address, logic [31:0] data, string where);
+    longint first_handshake;
+    longint accepted;
+    longint second_handshake;
+    longint second_response;
+    logic [1:0] expected;
+    int waited;
+    @(negedge clk_cfg_out);
+    cfg_awaddr = ADDR_STATUS;
+    cfg_wdata = 32'h0000_0004;
+    cfg_wstrb = 4'hF;
+    cfg_awvalid = 1'b1;
+    cfg_wvalid = 1'b1;
+    first_handshake = -1;
+    for (waited = 0; waited < axi_timeout && first_handshake < 0; waited++) begin
+      @(negedge clk_cfg_out);
+      if (cfg_awready === 1'b1 && cfg_wready === 1'b1) first_handshake = cfg_cycle;
+    end
+    void'(model.write(ADDR_STATUS, 32'h0000_0004, 4'hF));
+    @(negedge clk_cfg_out);
+    cfg_awaddr = address;
+    cfg_wdata = data;
+    cfg_bready = 1'b1;
+    accepted = -1;
+    second_handshake = -1;
+    for (waited = 0; waited < axi_timeout && second_handshake < 0; waited++) begin
+      @(negedge clk_cfg_out);
+      if (accepted < 0 && cfg_bvalid === 1'b1) begin
+        accepted = cfg_cycle;
+        check(cfg_bresp === RESP_OKAY, $sformatf("%s: clear response %0d", where, cfg_bresp));
+      end
+      if (cfg_awready === 1'b1 && cfg_wready === 1'b1) second_handshake = cfg_cycle;
+    end
+    @(negedge clk_cfg_out);
+    cfg_awvalid = 1'b0;
+    cfg_wvalid = 1'b0;
+    expected = model.write(address, data, 4'hF);
+    second_response = -1;
+    for (waited = 0; waited < axi_timeout && second_response < 0; waited++) begin
+      if (cfg_bvalid === 1'b1) begin
+        second_response = cfg_cycle;
+        check(cfg_bresp === expected, $sformatf("%s: second response %0d, expected %0d", where, cfg_bresp, expected));
+      end else begin
+        @(negedge clk_cfg_out);
+      end
+    end
+    @(negedge clk_cfg_out);
+    cfg_bready = 1'b0;
+    check(first_handshake >= 0 && accepted >= 0 && second_handshake >= 0 && second_response >= 0,
+          $sformatf("%s: a write got no handshake or no response", where));
+    check(accepted - first_handshake >= CLEAR_LATENCY_MIN && accepted - first_handshake <= CLEAR_LATENCY_MAX,
+          $sformatf("%s: clear responded in cycle n+%0d", where, accepted - first_handshake + 2));
+    check(second_handshake == accepted + 2,
+          $sformatf("%s: second write taken %0d cycles after the clear's response was accepted, expected 2", where,
+                    second_handshake - accepted));
+    if (address == ADDR_STATUS && data[2:1] != 2'b00) begin
+      check(second_response - second_handshake >= CLEAR_LATENCY_MIN && second_response - second_handshake <= CLEAR_LATENCY_MAX,
+            $sformatf("%s: second clear responded in cycle n+%0d", where, second_response - second_handshake + 2));
+    end else begin
+      check(second_response - second_handshake == WRITE_LATENCY,
+            $sformatf("%s: second write responded in cycle n+%0d", where, second_response - second_handshake + 2));
+    end
+  endtask
+
+  // CREDIT_OVF clears, each against one pulse past 255 swept over the write
+  // The clear acts at the link edge in the middle of cycle n+4 (three link edges after the handshake),
+  // and a pulse counts at the link edge after the one that samples it. So pulses sampled from the
+  // edge that ends n+3 on keep the bit, and earlier ones are cleared with it.
+  task automatic overflow_clear_sweep(int vc, string label);
+    int kept_first;
+    int cleared_last;
+    kept_first = 1000;
+    cleared_last = -1000;
+    for (int trial = 0; trial < 14; trial++) begin
+      logic [31:0] first_read;
+      logic [31:0] settled;
+      realtime sampled;
+      int offset;
+      string where;
+      where = $sformatf("%s, pulse %0d link cycles into the write", label, trial);
+      credit_pulse(vc, sampled);
+      link_cycles(4);
+      config_read(ADDR_STATUS, settled);
+      check(settled[STATUS_CREDIT_OVF] == 1'b1, $sformatf("bench: %s: CREDIT_OVF not set by a pulse past 255", where));
+      @(negedge clk_cfg_out);
+      fork
+        begin
+          status_write(32'h0000_0008, 4'hF, where);
+          status_read_next(first_read);
+        end
+        begin
+          @(negedge clk_cfg_out);
+          repeat (trial) @(posedge clk_link);
+          credit_pulse(vc, sampled);
+        end
+      join
+      link_cycles(8);
+      config_read(ADDR_STATUS, settled);
+      offset = int'($floor((sampled - write_handshake_edge) / link_period + 0.5));
+      if (settled[STATUS_CREDIT_OVF]) begin
+        if (offset < kept_first) kept_first = offset;
+      end else begin
+        if (offset > cleared_last) cleared_last = offset;
+        check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: first read after the response shows CREDIT_OVF, which settles clear", where));
+      end
+    end
+    $display("NOTE %s: pulses sampled from link edge %0d after the handshake on keep CREDIT_OVF, up to edge %0d are cleared",
+             label, kept_first, cleared_last);
+    check(cleared_last < kept_first,
+          $sformatf("%s: no single cut: a pulse %0d link edges after the handshake kept the bit and one at %0d was cleared",
+                    label, kept_first, cleared_last));
+    check(kept_first == 2 && cleared_last == 1,
+          $sformatf("%s: pulses from link edge %0d after the handshake keep CREDIT_OVF, expected from edge 2, the end of n+3", label, kept_first));
+  endtask
+
+  // CREDIT_OVF clears back to back while pulses past 255 come at random gaps
+  // A pulse sampled at or after the edge that ends n+3 counts at or after the clear edge.
+  task automatic overflow_clear_stream(int vc, int clears, string label);
+    bit streaming;
+    realtime pulses [$];
+    int clear_reads;
+    int set_reads;
+    streaming = 1'b1;
+    clear_reads = 0;
+    set_reads = 0;
+    fork
+      begin
+        while (streaming) begin
+          realtime sampled;
+          link_cycles(random_range(0, 24));
+          credit_pulse(vc, sampled);
+          pulses.push_back(sampled);
+        end
+      end
+      begin
+        for (int i = 0; i < clears; i++) begin
+          logic [31:0] first_read;
+          realtime cut;
+          bit must_clear;
+          bit must_keep;
+          string where;
+          where = $sformatf("%s, clear %0d", label, i);
+          status_write(32'h0000_0008, 4'hF, where);
+          status_read_next(first_read);
+          cut = write_handshake_edge + 2.0 * link_period - 0.001;
+          must_clear = 1'b1;
+          must_keep = 1'b0;
+          foreach (pulses[p]) begin
+            if (pulses[p] >= cut && pulses[p] < read_snapshot_time) must_clear = 1'b0;
+            if (pulses[p] >= cut && pulses[p] + 3.0 * link_period <= read_snapshot_time + 0.001) must_keep = 1'b1;
+          end
+          if (must_clear) begin
+            clear_reads++;
+            check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: CREDIT_OVF read set with no pulse at or after the clear edge", where));
+          end
+          if (must_keep) begin
+            set_reads++;
+            check(first_read[STATUS_CREDIT_OVF] == 1'b1, $sformatf("%s: CREDIT_OVF read clear after a pulse past the clear edge", where));
+          end
+          link_cycles(random_range(0, 12));
+        end
+        streaming = 1'b0;
+      end
+    join
+    $display("NOTE %s: %0d first reads judged clear and %0d set, among %0d pulses", label, clear_reads, set_reads, pulses.size());
+    check(clear_reads > 0 && set_reads > 0, $sformatf("bench: %s: first reads not judged both ways", label));
+  endtask
+
+  // An ERR clear with a reset asserted for 32 ns at an offset from the write's start (negative: the
+  // reset comes first). The write must respond within its bound, counted in running clk_cfg cycles,
+  // and a read in the first cycle after the response finds the cleared bits clear.
+  task automatic clear_across_reset(string kind, realtime offset, logic [31:0] data, string where);
+    logic [31:0] first_read;
+    fork
+      begin
+        if (offset < 0) #(-offset);
+        status_write(data, 4'hF, where);
+        status_read_next(first_read);
+      end
+      begin
+        if (offset > 0) #(offset);
+        if (kind == "fab") reset_fab(32.0);
+        else if (kind == "link") reset_link(32.0, -1);
+        else reset_block(32.0);
+      end
+    join
+    check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT set after the clear responded", where));
+    if (data[STATUS_CREDIT_OVF]) check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: CREDIT_OVF set after the clear responded", where));
+  endtask
+
+  // An ERR clear at the pins from the moment a reset pin rises
+  task automatic clear_after_reset(string kind, logic [31:0] data, string where);
+    logic [31:0] first_read;
+    if (kind == "fab") reset_fab(32.0);
+    else if (kind == "link") reset_link(32.0, -1);
+    else reset_block(32.0);
+    cfg_awaddr = ADDR_STATUS;
+    cfg_wdata = data;
+    cfg_wstrb = 4'hF;
+    cfg_awvalid = 1'b1;
+    cfg_wvalid = 1'b1;
+    status_write(data, 4'hF, where);
+    status_read_next(first_read);
+    check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT set after the clear responded", where));
+    if (data[STATUS_CREDIT_OVF]) check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: CREDIT_OVF set after the clear responded", where));
+  endtask
+
   // Tests
   task automatic test_workload();
     int figure;
@@ -1094,6 +1609,82 @@ module trv_tb;
     link_cycles(100);
     drain(2000);
     check_quiescent("credit", 0);
+
+    // CREDIT_OVF clears in traffic. VC 0 has no traffic and holds 255 idle credits, so every pulse
+    // on it overflows, while the other VCs stream on returned credits.
+    gpu_defaults(12, 8, 30);
+    reset_link(32.0, -1);
+    traffic_defaults();
+    vc_active[0] = 1'b0;
+    traffic_on = 1'b1;
+    link_cycles(100);
+    raise_credit_overflow(0, "credit overflow");
+    overflow_clear_sweep(0, "CREDIT_OVF clear");
+
+    // Reads around a clear: the old value up to the edge that ends n+3, the cleared one from n+4
+    for (int lead = 0; lead < 6; lead++) begin
+      realtime sampled;
+      logic [1:0] response;
+      longint apart;
+      string where;
+      where = $sformatf("STATUS read with its valid from cycle n+%0d of a CREDIT_OVF clear", lead - 1);
+      credit_pulse(0, sampled);
+      link_cycles(6);
+      @(negedge clk_cfg_out);
+      fork
+        status_write(32'h0000_0008, 4'hF, where);
+        begin
+          repeat (lead) @(negedge clk_cfg_out);
+          cfg_araddr = ADDR_STATUS;
+          cfg_arvalid = 1'b1;
+          axi_read(ADDR_STATUS, data, response);
+        end
+      join
+      apart = read_handshake_cycle - write_handshake_cycle;
+      check(data[STATUS_CREDIT_OVF] == (apart <= 1),
+            $sformatf("%s: read handshaken at the end of n+%0d returns CREDIT_OVF %b", where, apart + 2, data[STATUS_CREDIT_OVF]));
+    end
+
+    // A pulse past 255 in every cycle meets every clear edge, so CREDIT_OVF reads set throughout
+    gpu_manual[0] = 200;
+    link_cycles(4);
+    for (int lead = 0; lead < 6; lead++) begin
+      logic [1:0] response;
+      string where;
+      where = $sformatf("STATUS read with its valid from cycle n+%0d of a CREDIT_OVF clear, with an overflow in every cycle", lead - 1);
+      @(negedge clk_cfg_out);
+      fork
+        status_write(32'h0000_0008, 4'hF, where);
+        begin
+          repeat (lead) @(negedge clk_cfg_out);
+          cfg_araddr = ADDR_STATUS;
+          cfg_arvalid = 1'b1;
+          axi_read(ADDR_STATUS, data, response);
+        end
+      join
+      check(data[STATUS_CREDIT_OVF] == 1'b1, $sformatf("%s: read handshaken at the end of n+%0d returns CREDIT_OVF clear", where,
+                                                      read_handshake_cycle - write_handshake_cycle + 2));
+    end
+    check(gpu_manual[0] > 0, "bench: the overflow pulses ended before the reads");
+    while (gpu_manual[0] > 0) @(posedge clk_link);
+    overflow_clear_stream(0, 12, "CREDIT_OVF clears among random overflows");
+
+    // All three bits in one write: CREDIT_OVF is clear by the response of the ERR handshake
+    begin
+      realtime sampled;
+      credit_pulse(0, sampled);
+      link_cycles(6);
+    end
+    status_write(32'h0000_000E, 4'hF, "clear of all three error bits");
+    status_read_next(data);
+    check(data[STATUS_CREDIT_OVF:STATUS_ERR_VC] == 3'b000, $sformatf("error bits %b after a clear of all three", data[3:1]));
+    report_clear_latencies("credit overflow clears");
+    traffic_on = 1'b0;
+    drain(5000);
+    reset_link(32.0, -1);
+    link_cycles(100);
+    drain(2000);
+    check_quiescent("credit overflow clears", 0);
   endtask
 
   // Fill the queues, then count consecutive grants that break the round-robin order
@@ -1930,6 +2521,36 @@ module trv_tb;
     check_quiescent("8 entries on every VC", 0);
     traffic_defaults();
 
+    // STATUS writes: [3:1] are write-one-to-clear, the other bits read-only. The pool is empty
+    // now, so a pool flit always lacks its credit.
+    check(held_pool == 0, $sformatf("bench: fabric holds %0d pool credits with an empty pool", held_pool));
+    inject_vc = 3;
+    inject_pool = 1'b1;
+    raise_credit_error("STATUS writes");
+    raise_credit_overflow(15, "STATUS writes");
+    config_write(ADDR_RESERVE + 12'h8, 32'd7);
+    config_read(ADDR_STATUS, data);
+    check(data === 32'h0000_000D, $sformatf("STATUS 0x%08h with map pending, ERR_CREDIT and CREDIT_OVF, expected 0x0000000D", data));
+    begin
+      logic [31:0] writes [6];
+      logic [3:0] strobes [6];
+      logic [31:0] expected [6];
+      writes = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFF1, 32'h0000_0002, 32'h0000_0008, 32'hFFFF_FFFF};
+      strobes = '{4'hF, 4'hE, 4'hF, 4'hF, 4'h1, 4'hF};
+      expected = '{32'h0000_000D, 32'h0000_000D, 32'h0000_000D, 32'h0000_000D, 32'h0000_0005, 32'h0000_0001};
+      foreach (writes[i]) begin
+        string where;
+        where = $sformatf("STATUS write 0x%08h strobe %b", writes[i], strobes[i]);
+        status_write(writes[i], strobes[i], where);
+        status_read_next(data);
+        check(data === expected[i], $sformatf("%s: STATUS then reads 0x%08h, expected 0x%08h", where, data, expected[i]));
+      end
+    end
+    config_write(ADDR_RESERVE + 12'h8, 32'd8);
+    config_read(ADDR_STATUS, data);
+    check(data === 32'h0000_0000, $sformatf("STATUS 0x%08h after the error clears and the map restored", data));
+    report_clear_latencies("STATUS writes");
+
     // Configuration reset alone in mid-traffic, then an access in its first cycle
     config_write(ADDR_RESERVE + 12'h4, 32'd1);
     for (int v = 4; v < 8; v++) config_write(ADDR_WEIGHT + 12'(4 * v), 32'd77);
@@ -1950,6 +2571,70 @@ module trv_tb;
       if (register_kind(12'(a)) == REG_READ_WRITE || a == ADDR_POOL || a >= ADDR_ACTIVE) config_read_check(12'(a));
     end
 
+    // Configuration reset during an ERR clear, which then gets no response, and a clear at the
+    // pins from the release, taken at E3 and answered within the usual bound. A read from the
+    // release shows whether the cut clear had reached its clear edge, which the reset leaves open.
+    for (int step = 0; step < 6; step++) begin
+      int offset;
+      int waited;
+      bit responded;
+      longint release_cycle;
+      logic [31:0] first_read;
+      string where;
+      offset = step * 8 / 5;
+      where = $sformatf("configuration reset in cycle n+%0d of an ERR clear", offset + 3);
+      raise_credit_error(where);
+      @(negedge clk_cfg_out);
+      cfg_awaddr = ADDR_STATUS;
+      cfg_wdata = 32'h0000_0004;
+      cfg_wstrb = 4'hF;
+      cfg_awvalid = 1'b1;
+      cfg_wvalid = 1'b1;
+      waited = 0;
+      do begin
+        @(negedge clk_cfg_out);
+        waited++;
+      end while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1) && waited < axi_timeout);
+      check(waited < axi_timeout, $sformatf("%s: clear not accepted", where));
+      @(negedge clk_cfg_out);
+      cfg_awvalid = 1'b0;
+      cfg_wvalid = 1'b0;
+      responded = 1'b0;
+      repeat (offset) begin
+        @(negedge clk_cfg_out);
+        if (cfg_bvalid === 1'b1) responded = 1'b1;
+      end
+      check(!responded, $sformatf("%s: responded before the 9th clk_cfg edge after its handshake", where));
+      away_from_edges();
+      rst_cfg_n = 1'b0;
+      #(32.0);
+      away_from_edges();
+      rst_cfg_n = 1'b1;
+      model.config_reset();
+      release_cycle = cfg_cycle;
+      cfg_awaddr = ADDR_STATUS;
+      cfg_wdata = 32'h0000_0004;
+      cfg_wstrb = 4'hF;
+      cfg_awvalid = 1'b1;
+      cfg_wvalid = 1'b1;
+      cfg_araddr = ADDR_STATUS;
+      cfg_arvalid = 1'b1;
+      fork
+        status_write(32'h0000_0004, 4'hF, where);
+        begin
+          logic [1:0] response;
+          axi_read(ADDR_STATUS, first_read, response);
+          $display("NOTE %s: ERR_CREDIT %b after the release", where, first_read[STATUS_ERR_CREDIT]);
+        end
+      join
+      check(write_handshake_cycle - release_cycle == 4,
+            $sformatf("%s: clear at the pins from the release taken at clk_cfg edge %0d after it, expected E5 (sampled at E3)", where,
+                      write_handshake_cycle - release_cycle + 1));
+      status_read_next(first_read);
+      check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT set after the next clear responded", where));
+    end
+    report_clear_latencies("clears after configuration resets");
+
     // Link reset shows in STATUS and clears MOVES
     fork
       reset_link(80.0, -1);
@@ -1964,6 +2649,21 @@ module trv_tb;
     link_cycles(100);
     config_read(ADDR_STATUS, data);
     check(data[STATUS_LINK_RESET] == 1'b0, "STATUS link in reset still set after release");
+
+    // STATUS[5:4] ignore writes, high or low
+    fork
+      reset_link(80.0, -1);
+      begin
+        #(20.0);
+        status_write(32'h0000_0030, 4'hF, "STATUS write during a link reset");
+        status_read_next(data);
+        check(data[STATUS_LINK_RESET] == 1'b1, "STATUS link in reset cleared by a write of 1");
+      end
+    join
+    link_cycles(100);
+    status_write(32'h0000_0030, 4'hF, "STATUS write after a link reset");
+    status_read_next(data);
+    check(data[STATUS_BLOCK_RESET:STATUS_LINK_RESET] == 2'b00, $sformatf("STATUS[5:4] %b after a write of 1 to both", data[5:4]));
     drain(5000);
     check_quiescent("configuration reset", -1);
 
@@ -2001,6 +2701,33 @@ module trv_tb;
     check(data[STATUS_ERR_CREDIT] == 1'b0, "a flit in the first cycle after a fabric reset was taken (ERR_CREDIT)");
     drain(10000);
     check_quiescent("fabric resets", 0);
+
+    // ERR clears across fabric resets, at both ends of the clk_fab range. The reset alone keeps
+    // the bit, and a clear that it meets still completes.
+    error_source_map();
+    traffic_on = 1'b1;
+    link_cycles(200);
+    raise_credit_error("fabric reset alone");
+    reset_fab(32.0);
+    link_cycles(40);
+    config_read(ADDR_STATUS, data);
+    check(data[STATUS_ERR_CREDIT] == 1'b1, "ERR_CREDIT cleared by a fabric reset alone");
+    for (int step = 0; step < 14; step++) begin
+      realtime offset;
+      string where;
+      if (step == 7) set_fab_period(1250);
+      offset = -28.0 + 8.0 * (step % 7);
+      where = $sformatf("ERR clear with a fabric reset from %0.1f ns at %s", offset, step < 7 ? "1.1 GHz" : "0.8 GHz");
+      raise_credit_error(where);
+      clear_across_reset("fab", offset, 32'h0000_0004, where);
+      link_cycles(random_range(20, 60));
+    end
+    raise_credit_error("ERR clear from the end of a fabric reset");
+    clear_after_reset("fab", 32'h0000_0004, "ERR clear from the end of a fabric reset");
+    set_fab_period(909);
+    report_clear_latencies("clears across fabric resets");
+    drain(10000);
+    check_quiescent("clears across fabric resets", 0);
   endtask
 
   task automatic test_reset_link();
@@ -2020,6 +2747,29 @@ module trv_tb;
     drain(10000);
     check_quiescent("link resets", -1);
     $display("NOTE %0d link resets lost %0d flits", link_resets, model.lost_seen);
+
+    // ERR and CREDIT_OVF clears across link resets. VC 14 carries no traffic, so pulses on it
+    // overflow. The link reset clears CREDIT_OVF itself and the ERR clear completes.
+    error_source_map();
+    traffic_defaults();
+    vc_active[14] = 1'b0;
+    traffic_on = 1'b1;
+    link_cycles(200);
+    for (int step = 0; step < 7; step++) begin
+      realtime offset;
+      string where;
+      offset = -28.0 + 8.0 * step;
+      where = $sformatf("clear of all error bits with a link reset from %0.1f ns", offset);
+      raise_credit_error(where);
+      raise_credit_overflow(14, where);
+      clear_across_reset("link", offset, 32'h0000_000E, where);
+      link_cycles(random_range(20, 60));
+    end
+    raise_credit_error("clear from the end of a link reset");
+    clear_after_reset("link", 32'h0000_000E, "clear from the end of a link reset");
+    report_clear_latencies("clears across link resets");
+    drain(10000);
+    check_quiescent("clears across link resets", -1);
   endtask
 
   // Writable registers away from their reset values
@@ -2294,6 +3044,31 @@ module trv_tb;
     link_cycles(1000);
     drain(5000);
     check_quiescent("one-edge block resets", -1);
+
+    // ERR clears across block resets, which stop clk_cfg and clear both bits whatever the mask.
+    // The write responds once clk_cfg runs again, within its bound in running clk_cfg cycles.
+    // With the reset first, the clear is at the pins in the first clk_cfg cycle after it.
+    error_source_map();
+    traffic_on = 1'b1;
+    link_cycles(200);
+    // Only the block clear can take ERR_CREDIT from an ERR_VC clear, so those resets fall well
+    // before the earliest response.
+    for (int step = 0; step < 12; step++) begin
+      realtime offset;
+      bit vc_mask;
+      string where;
+      offset = step < 2 ? -28.0 + 16.0 * step : 3.0 * (step - 2);
+      vc_mask = step % 2 == 1 && offset <= 12.0;
+      where = $sformatf("%s clear with a block reset from %0.1f ns", vc_mask ? "ERR_VC" : "ERR_CREDIT", offset);
+      raise_credit_error(where);
+      clear_across_reset("block", offset, vc_mask ? 32'h0000_0002 : 32'h0000_0004, where);
+      link_cycles(random_range(20, 60));
+    end
+    raise_credit_error("clear from the end of a block reset");
+    clear_after_reset("block", 32'h0000_0004, "clear from the end of a block reset");
+    report_clear_latencies("clears across block resets");
+    drain(5000);
+    check_quiescent("clears across block resets", -1);
     $display("NOTE %0d block resets, %0d clk_cfg_out phases judged", block_resets, cfg_phases);
   endtask
 
@@ -2335,6 +3110,32 @@ module trv_tb;
     link_cycles(100);
     config_read(ADDR_STATUS, data);
     check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT not cleared by the block reset");
+
+    // ERR_CREDIT clears in traffic, at both ends of the clk_fab range
+    gpu_defaults(12, 8, 30);
+    error_source_map();
+    traffic_defaults();
+    traffic_on = 1'b1;
+    link_cycles(300);
+    error_clear_sweep(45, "ERR_CREDIT clear at 1.1 GHz");
+    error_clear_stream(24, "ERR_CREDIT clears among random errors at 1.1 GHz");
+    queued_write(ADDR_STATUS, 32'h0000_0004, "second clear during a clear");
+    queued_write(ADDR_WEIGHT + 12'h14, 32'h0000_0033, "WEIGHT write during a clear");
+    config_read_check(ADDR_WEIGHT + 12'h14);
+    set_fab_period(1250);
+    error_clear_sweep(34, "ERR_CREDIT clear at 0.8 GHz");
+    error_clear_stream(16, "ERR_CREDIT clears among random errors at 0.8 GHz");
+    queued_write(ADDR_STATUS, 32'h0000_0006, "second clear during a clear at 0.8 GHz");
+    set_fab_period(909);
+    check(error_cleared_last == error_cut - 1,
+          $sformatf("bench: the sweeps leave the cut between clk_fab edges %0d and %0d", error_cleared_last, error_cut));
+    status_write(32'h0000_0004, 4'hF, "last clear");
+    status_read_next(data);
+    check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT set after a clear with no error since");
+    drain(20000);
+    check_quiescent("error clears", 0);
+    config_read(ADDR_STATUS, data);
+    check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT set with no error after the last clear");
   endtask
 
   // Watchdog
@@ -2372,6 +3173,10 @@ module trv_tb;
     traffic_on = 1'b0;
     presented = 1'b0;
     inject_error = 1'b0;
+    error_on_pins = 1'b0;
+    edge_log_on = 1'b0;
+    error_cut_known = 1'b0;
+    error_cleared_last = -1000;
     probe_fab = 1'b0;
     deficit_check_on = 1'b0;
     order_check_on = 1'b0;
@@ -2416,6 +3221,7 @@ module trv_tb;
     cfg_sync_previous = 1'b1;
     last_link_edge = 0;
     last_fab_edge = 0;
+    last_cfg_edge = 0;
     fab_valid = 1'b0;
     fab_flit = '0;
     fab_hdr = '0;
diff --git a/tests/fourstate_tb.sv b/tests/fourstate_tb.sv
index b7d395a..5309425 100644
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -170,7 +170,7 @@ module fourstate_tb;
           #0.1ns;
           check_outputs("the read data");
         end while (cfg_rvalid !== 1'b1);
-        if (cfg_rdata !== 32'h5456_0100 || cfg_rresp !== 2'b00) begin
+        if (cfg_rdata !== 32'h5456_0101 || cfg_rresp !== 2'b00) begin
           $display("fourstate: ID read %h, response %b", cfg_rdata, cfg_rresp);
           unknown_count++;
         end
@@ -188,6 +188,51 @@ module fourstate_tb;
     join_any
     disable fork;
 
+    // One clear of the error bits: the clear handshake's synchronizers have no reset
+    @(negedge clk_cfg_out);
+    cfg_awaddr = 12'h008;
+    cfg_wdata = 32'h0000_000E;
+    cfg_wstrb = 4'hF;
+    cfg_awvalid = 1'b1;
+    cfg_wvalid = 1'b1;
+    cfg_bready = 1'b1;
+    fork
+      begin
+        do begin
+          @(posedge clk_cfg_out);
+          #0.1ns;
+          check_outputs("the clear's address");
+        end while (cfg_awready !== 1'b1);
+        @(posedge clk_cfg_out);
+        @(negedge clk_cfg_out);
+        cfg_awvalid = 1'b0;
+        cfg_wvalid = 1'b0;
+        cfg_awaddr = 'x;
+        cfg_wdata = 'x;
+        cfg_wstrb = 'x;
+        do begin
+          @(posedge clk_cfg_out);
+          #0.1ns;
+          check_outputs("the clear");
+        end while (cfg_bvalid !== 1'b1);
+        if (cfg_bresp !== 2'b00) begin
+          $display("fourstate: clear response %b", cfg_bresp);
+          unknown_count++;
+        end
+        repeat (8) begin
+          @(posedge clk_cfg_out);
+          #0.1ns;
+          check_outputs("the clear's response");
+        end
+      end
+      begin
+        #200ns;
+        $display("fourstate: the clear did not complete");
+        unknown_count++;
+      end
+    join_any
+    disable fork;
+
     if (!clk_cfg_seen_high || !clk_cfg_seen_low) begin
       $display("fourstate: clk_cfg_out does not toggle");
       unknown_count++;
