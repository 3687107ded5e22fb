diff --git a/tb/trv_ref_model.sv b/tb/trv_ref_model.sv
index b2ce353..c3caf7e 100644
--- a/tb/trv_ref_model.sv
+++ b/tb/trv_ref_model.sv
@@ -26,7 +26,7 @@ package trv_ref_model_pkg;
   localparam logic [11:0] ADDR_VCSTAT = 12'h100;
   localparam logic [11:0] ADDR_ACTIVE = 12'h140;
 
-  localparam logic [31:0] ID_VALUE = 32'h5456_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5456_0103;
 
   // STATUS bits
   localparam int STATUS_MAP_PENDING = 0;
@@ -35,6 +35,7 @@ package trv_ref_model_pkg;
   localparam int STATUS_CREDIT_OVF = 3;
   localparam int STATUS_LINK_RESET = 4;
   localparam int STATUS_BLOCK_RESET = 5;
+  localparam int STATUS_RSV_REFUSED = 6;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -120,7 +121,7 @@ package trv_ref_model_pkg;
     case (address)
       ADDR_ID: return 32'hFFFF_FFFF;
       ADDR_CONTROL: return 32'h0000_0001;
-      ADDR_STATUS: return 32'h0000_003F;
+      ADDR_STATUS: return 32'h0000_007F;
       ADDR_EPOCH: return 32'h0000_FFFF;
       ADDR_GAIN: return 32'h0000_0007;
       ADDR_FLOOR: return 32'h0000_00FF;
@@ -162,6 +163,7 @@ package trv_ref_model_pkg;
     // Configuration registers as the slave should hold them
     logic [31:0] registers [logic [11:0]];
     int active_reserve [NUM_VC];
+    bit rsv_refused;
 
     // Expected flits per VC, oldest first
     int expected_sequence [NUM_VC][$];
@@ -193,6 +195,7 @@ package trv_ref_model_pkg;
     // Register file
     function void config_reset();
       registers.delete();
+      rsv_refused = 1'b0;
       for (int a = 0; a < 12'h180; a += 4) begin
         if (register_kind(12'(a)) == REG_READ_WRITE) registers[12'(a)] = reset_value(12'(a));
       end
@@ -231,6 +234,7 @@ package trv_ref_model_pkg;
       logic [31:0] previous;
       kind = register_kind(address);
       if (kind == REG_UNMAPPED) return RESP_SLVERR;
+      if (address == ADDR_STATUS && strobe[0] && data[STATUS_RSV_REFUSED]) rsv_refused = 1'b0;
       if (kind != REG_READ_WRITE) return RESP_OKAY;
       previous = registers[address];
       merged = (previous & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
@@ -241,6 +245,7 @@ package trv_ref_model_pkg;
         registers[address] = merged;
         if (pending_reserve_sum() > QUEUE_ENTRIES) begin
           registers[address] = previous;
+          rsv_refused = 1'b1;
           return RESP_SLVERR;
         end
       end
@@ -264,6 +269,10 @@ package trv_ref_model_pkg;
       end else if (kind == REG_READ_WRITE) begin
         data = registers[address];
         compare = field_mask(address);
+      end else if (address == ADDR_STATUS) begin
+        // Bits [5:0] are judged by the tests that set them
+        data[STATUS_RSV_REFUSED] = rsv_refused;
+        compare = ~32'h0000_003F;
       end else if (address == ADDR_POOL) begin
         data = 32'(active_pool());
         compare = field_mask(address);
diff --git a/tb/trv_tb.sv b/tb/trv_tb.sv
index e67c674..660b509 100644
--- a/tb/trv_tb.sv
+++ b/tb/trv_tb.sv
@@ -651,6 +651,16 @@ module trv_tb;
   longint write_response_cycle;
   realtime write_response_edge;
 
+  // Every STATUS read is judged against the model's RSV_REFUSED, except while a write that can
+  // change it is open, because the model takes a write only once its response is accepted.
+  int rsv_refused_writes_open;
+  int status_reads_judged;
+
+  function automatic bit changes_rsv_refused(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+    if (address >= ADDR_RESERVE && address < ADDR_RESERVE + 12'h040) return 1'b1;
+    return address == ADDR_STATUS && strobe[0] && data[STATUS_RSV_REFUSED];
+  endfunction
+
   // Inputs change and outputs are sampled at the falling edge, half a cycle from the
   // rising edge on which the slave acts, so no simulator orders them against each other.
   task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
@@ -724,6 +734,9 @@ module trv_tb;
     bit hold_check;
     logic [31:0] held_data;
     logic [1:0] held_response;
+    bit judged;
+    logic [31:0] expected;
+    logic [31:0] compare;
     if (!(cfg_arvalid === 1'b1 && cfg_araddr === address)) begin
       @(negedge clk_cfg_out);
       cfg_araddr = address;
@@ -738,6 +751,8 @@ module trv_tb;
     end
     if (!accepted) fail($sformatf("AXI read of 0x%03h not accepted", address));
     read_handshake_cycle = cfg_cycle;
+    judged = accepted && address == ADDR_STATUS && rsv_refused_writes_open == 0;
+    if (judged) void'(model.read(ADDR_STATUS, expected, compare));
     @(negedge clk_cfg_out);
     cfg_arvalid = 1'b0;
     cfg_araddr = 12'(random_word());
@@ -769,6 +784,12 @@ module trv_tb;
       end
     end
     if (!accepted) fail($sformatf("AXI read of 0x%03h got no data", address));
+    if (judged && accepted) begin
+      status_reads_judged++;
+      check((data & compare) === (expected & compare),
+            $sformatf("STATUS read 0x%08h: STATUS[6] RSV_REFUSED %b and bits [31:7] %h, expected %b and 0", data,
+                      data[STATUS_RSV_REFUSED], data[31:7], expected[STATUS_RSV_REFUSED]));
+    end
     @(negedge clk_cfg_out);
     cfg_rready = 1'b0;
   endtask
@@ -776,8 +797,12 @@ module trv_tb;
   task automatic config_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
     logic [1:0] response;
     logic [1:0] expected;
+    bit open;
+    open = changes_rsv_refused(address, data, strobe);
+    if (open) rsv_refused_writes_open++;
     axi_write(address, data, strobe, response);
     expected = model.write(address, data, strobe);
+    if (open) rsv_refused_writes_open--;
     check(response === expected, $sformatf("write 0x%03h = 0x%08h strobe %b: response %0d, expected %0d",
                                            address, data, strobe, response, expected));
   endtask
@@ -1492,6 +1517,96 @@ module trv_tb;
     if (data[STATUS_CREDIT_OVF]) check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: CREDIT_OVF set after the clear responded", where));
   endtask
 
+  // Refused RESERVE writes
+  // The RESERVE[vc] value that makes the pending sum exactly 129. Its write answers SLVERR in n+4.
+  function automatic logic [31:0] refused_value(int vc);
+    int others;
+    others = model.pending_reserve_sum() - int'(model.registers[ADDR_RESERVE + 12'(4 * vc)][7:0]);
+    return 32'(QUEUE_ENTRIES + 1 - others);
+  endfunction
+
+  task automatic refuse_reserve(int vc, string where);
+    config_write(ADDR_RESERVE + 12'(4 * vc), refused_value(vc));
+    check(model.rsv_refused, $sformatf("bench: %s: the model took a RESERVE write to a sum of 129", where));
+    check(write_response_cycle - write_handshake_cycle == WRITE_LATENCY,
+          $sformatf("%s: refused RESERVE write responded in cycle n+%0d, expected n+%0d", where,
+                    write_response_cycle - write_handshake_cycle + 2, WRITE_LATENCY + 2));
+  endtask
+
+  task automatic rsv_refused_check(bit expected, string where);
+    logic [31:0] data;
+    check(model.rsv_refused == expected, $sformatf("bench: %s: the model holds STATUS[6] %b", where, model.rsv_refused));
+    config_read(ADDR_STATUS, data);
+    check(data[STATUS_RSV_REFUSED] == expected,
+          $sformatf("%s: STATUS[6] reads %b, expected %b", where, data[STATUS_RSV_REFUSED], expected));
+  endtask
+
+  task automatic rsv_refused_clear(string where);
+    logic [31:0] data;
+    status_write(32'h0000_0040, 4'hF, where);
+    status_read_next(data);
+    check(data[STATUS_RSV_REFUSED] == 1'b0, $sformatf("%s: STATUS[6] still set after a write of 1", where));
+  endtask
+
+  // A STATUS read and a write whose handshakes lie apart clk_cfg edges, the read's at R = H + apart.
+  // With apart of -1 or more the read's valid goes up apart + 1 cycles after the write's, and
+  // earlier reads delay the write instead. Returns the measured distance.
+  task automatic status_read_against_write(logic [11:0] address, logic [31:0] value, int apart,
+                                           output logic [31:0] data, output longint measured);
+    int write_lead;
+    int read_lead;
+    write_lead = apart < -1 ? -1 - apart : 0;
+    read_lead = apart < -1 ? 0 : apart + 1;
+    @(negedge clk_cfg_out);
+    fork
+      begin
+        repeat (write_lead) @(negedge clk_cfg_out);
+        config_write(address, value);
+      end
+      begin
+        logic [1:0] response;
+        repeat (read_lead) @(negedge clk_cfg_out);
+        cfg_araddr = ADDR_STATUS;
+        cfg_arvalid = 1'b1;
+        axi_read(ADDR_STATUS, data, response);
+        check(response === RESP_OKAY, $sformatf("STATUS read against a write: response %0d", response));
+      end
+    join
+    measured = read_handshake_cycle - write_handshake_cycle;
+  endtask
+
+  // A refused RESERVE write at the pins from the moment a reset pin rises
+  task automatic refusal_after_reset(string kind, string where);
+    if (kind == "fab") reset_fab(32.0);
+    else if (kind == "link") reset_link(32.0, -1);
+    else reset_block(32.0);
+    cfg_awaddr = ADDR_RESERVE;
+    cfg_wdata = refused_value(0);
+    cfg_wstrb = 4'hF;
+    cfg_awvalid = 1'b1;
+    cfg_wvalid = 1'b1;
+    refuse_reserve(0, where);
+    rsv_refused_check(1'b1, where);
+  endtask
+
+  // A refused RESERVE write with a reset asserted for 32 ns at an offset from the write's start
+  // (negative: the reset comes first)
+  task automatic refusal_across_reset(string kind, realtime offset, string where);
+    fork
+      begin
+        if (offset < 0) #(-offset);
+        config_write(ADDR_RESERVE, refused_value(0));
+      end
+      begin
+        if (offset > 0) #(offset);
+        if (kind == "fab") reset_fab(32.0);
+        else if (kind == "link") reset_link(32.0, -1);
+        else reset_block(32.0);
+      end
+    join
+    rsv_refused_check(1'b1, where);
+  endtask
+
   // Tests
   task automatic test_workload();
     int figure;
@@ -2413,7 +2528,7 @@ module trv_tb;
     config_read_check(12'hFFC);
     config_read_check(12'h800);
     config_read(ADDR_STATUS, data);
-    check(data[5:0] == 6'b0, $sformatf("STATUS 0x%02h after power-up", data[5:0]));
+    check(data[6:0] == 7'b0, $sformatf("STATUS 0x%02h after power-up", data[6:0]));
     config_read(ADDR_ADV, data);
     check(data[8:0] == 9'(6 * NUM_VC), $sformatf("ADV %0d after advertisement of %0d", data[8:0], 6 * NUM_VC));
 
@@ -2462,8 +2577,10 @@ module trv_tb;
     traffic_on = 1'b1;
     link_cycles(200);
     config_write(ADDR_RESERVE, 32'd60);
+    rsv_refused_check(1'b0, "after a RESERVE write to a pending sum of 120");
     config_write(ADDR_RESERVE + 12'h4, 32'd13);
     config_read_check(ADDR_RESERVE + 12'h4);
+    rsv_refused_check(1'b1, "after a RESERVE write to a pending sum of 129");
     config_write(ADDR_RESERVE + 12'h4, 32'h0000_0C00, 4'b0010);
     config_write(ADDR_RESERVE + 12'h8, 32'd12, 4'b0001);
     reserve_sum = model.pending_reserve_sum();
@@ -2521,8 +2638,9 @@ module trv_tb;
     check_quiescent("8 entries on every VC", 0);
     traffic_defaults();
 
-    // STATUS writes: [3:1] are write-one-to-clear, the other bits read-only. The pool is empty
-    // now, so a pool flit always lacks its credit.
+    // STATUS writes: [3:1] and [6] are write-one-to-clear, the other bits read-only. The pool is
+    // empty now, so a pool flit always lacks its credit. RSV_REFUSED is still set from the region
+    // writes above.
     check(held_pool == 0, $sformatf("bench: fabric holds %0d pool credits with an empty pool", held_pool));
     inject_vc = 3;
     inject_pool = 1'b1;
@@ -2530,14 +2648,15 @@ module trv_tb;
     raise_credit_overflow(15, "STATUS writes");
     config_write(ADDR_RESERVE + 12'h8, 32'd7);
     config_read(ADDR_STATUS, data);
-    check(data === 32'h0000_000D, $sformatf("STATUS 0x%08h with map pending, ERR_CREDIT and CREDIT_OVF, expected 0x0000000D", data));
+    check(data === 32'h0000_004D,
+          $sformatf("STATUS 0x%08h with map pending, ERR_CREDIT, CREDIT_OVF and RSV_REFUSED, expected 0x0000004D", data));
     begin
       logic [31:0] writes [6];
       logic [3:0] strobes [6];
       logic [31:0] expected [6];
       writes = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFF1, 32'h0000_0002, 32'h0000_0008, 32'hFFFF_FFFF};
       strobes = '{4'hF, 4'hE, 4'hF, 4'hF, 4'h1, 4'hF};
-      expected = '{32'h0000_000D, 32'h0000_000D, 32'h0000_000D, 32'h0000_000D, 32'h0000_0005, 32'h0000_0001};
+      expected = '{32'h0000_004D, 32'h0000_004D, 32'h0000_000D, 32'h0000_000D, 32'h0000_0005, 32'h0000_0001};
       foreach (writes[i]) begin
         string where;
         where = $sformatf("STATUS write 0x%08h strobe %b", writes[i], strobes[i]);
@@ -2551,6 +2670,228 @@ module trv_tb;
     check(data === 32'h0000_0000, $sformatf("STATUS 0x%08h after the error clears and the map restored", data));
     report_clear_latencies("STATUS writes");
 
+    // Refused RESERVE writes. The pending map sums to 128 here, so a sum of exactly 128 is written
+    // again, and every refusal below takes it to 129.
+    rsv_refused_check(1'b0, "after the STATUS writes");
+    config_write(ADDR_RESERVE + 12'hC, 32'd7);
+    config_write(ADDR_RESERVE + 12'hC, 32'd8);
+    check(model.pending_reserve_sum() == QUEUE_ENTRIES, $sformatf("bench: pending map sums to %0d", model.pending_reserve_sum()));
+    rsv_refused_check(1'b0, "after a RESERVE write to a pending sum of exactly 128");
+    foreach (unmapped_addresses[i]) config_write(unmapped_addresses[i], 32'hFFFF_FFFF);
+    config_write(12'h07C, 32'h0000_0040);
+    rsv_refused_check(1'b0, "after writes to unmapped addresses");
+    refuse_reserve(3, "refusal");
+    config_read_check(ADDR_RESERVE + 12'hC);
+    rsv_refused_check(1'b1, "after a RESERVE write to a pending sum of 129");
+
+    // Accepted writes, unmapped ones and STATUS writes without both strobe lane 0 and data bit 6 keep it
+    config_write(ADDR_RESERVE + 12'hC, 32'd2);
+    rsv_refused_check(1'b1, "after an accepted RESERVE write");
+    config_write(ADDR_RESERVE + 12'hC, 32'h0000_4008);
+    rsv_refused_check(1'b1, "after an accepted RESERVE write to a pending sum of exactly 128");
+    refuse_reserve(9, "refusal while set");
+    config_write(ADDR_RESERVE + 12'h24, 32'hFFFF_FF08, 4'b0001);
+    rsv_refused_check(1'b1, "after a second refusal and an accepted write");
+    config_write(ADDR_RESERVE + 12'h24, 32'hFFFF_FF09, 4'b0001);
+    config_read_check(ADDR_RESERVE + 12'h24);
+    foreach (unmapped_addresses[i]) config_write(unmapped_addresses[i], 32'h0000_0040);
+    rsv_refused_check(1'b1, "after writes to unmapped addresses");
+    begin
+      logic [31:0] writes [5];
+      logic [3:0] strobes [5];
+      writes = '{32'hFFFF_FFBF, 32'hFFFF_FFFF, 32'h0000_0040, 32'h0000_0040, 32'h0000_0000};
+      strobes = '{4'hF, 4'hE, 4'h2, 4'h8, 4'hF};
+      foreach (writes[i]) begin
+        string where;
+        where = $sformatf("STATUS write 0x%08h strobe %b", writes[i], strobes[i]);
+        status_write(writes[i], strobes[i], where);
+        status_read_next(data);
+        check(data[STATUS_RSV_REFUSED] == 1'b1, $sformatf("%s: STATUS[6] cleared", where));
+      end
+    end
+    begin
+      logic [11:0] others [8];
+      others = '{ADDR_ID, ADDR_CONTROL, ADDR_EPOCH, ADDR_FLOOR, ADDR_RATIO + 12'h8, ADDR_WEIGHT + 12'h18, ADDR_POOL,
+                 ADDR_ACTIVE + 12'h18};
+      foreach (others[i]) begin
+        logic [31:0] kept;
+        kept = model.registers.exists(others[i]) ? model.registers[others[i]] : 32'h0;
+        config_write(others[i], kept | 32'h0000_0040);
+        rsv_refused_check(1'b1, $sformatf("after a write of bit 6 to 0x%03h", others[i]));
+        if (model.registers.exists(others[i])) config_write(others[i], kept);
+      end
+    end
+
+    // Held in traffic and across the other domains' resets
+    traffic_on = 1'b1;
+    link_cycles(200);
+    rsv_refused_check(1'b1, "in traffic");
+    reset_fab(32.0);
+    link_cycles(100);
+    rsv_refused_check(1'b1, "after rst_fab_n alone in traffic");
+    reset_link(32.0, -1);
+    link_cycles(100);
+    rsv_refused_check(1'b1, "after rst_link_n alone in traffic");
+    reset_block(32.0);
+    link_cycles(100);
+    rsv_refused_check(1'b1, "after a block reset in traffic");
+    drain(5000);
+    check_quiescent("STATUS[6] held in traffic", -1);
+
+    // Clears: lane 0 alone, every bit, bit 6 alone
+    status_write(32'h0000_0040, 4'h1, "STATUS write 0x00000040 strobe 0001");
+    status_read_next(data);
+    check(data[STATUS_RSV_REFUSED] == 1'b0, "STATUS write 0x00000040 strobe 0001: STATUS[6] not cleared");
+    refuse_reserve(0, "refusal before a clear of every bit");
+    status_write(32'hFFFF_FFFF, 4'hF, "STATUS write 0xFFFFFFFF strobe 1111");
+    status_read_next(data);
+    check(data[STATUS_RSV_REFUSED] == 1'b0, "STATUS write 0xFFFFFFFF strobe 1111: STATUS[6] not cleared");
+    refuse_reserve(0, "refusal before a clear");
+    rsv_refused_clear("clear of STATUS[6]");
+    rsv_refused_check(1'b0, "after a clear");
+    config_write(ADDR_RESERVE + 12'h3C, 32'h0000_00FF);
+    rsv_refused_check(1'b1, "after a RESERVE write of 255, to a pending sum of 375");
+    rsv_refused_clear("clear after a RESERVE write of 255");
+
+    // A STATUS read against a refused write: the old value up to the edge after H, 1 from H + 2
+    for (int old = 0; old < 2; old++) begin
+      for (int apart = -3; apart <= 4; apart++) begin
+        longint measured;
+        bit expected;
+        string where;
+        where = $sformatf("STATUS read at H%s%0d of a refused RESERVE write, STATUS[6] %0d before", apart < 0 ? "" : "+", apart, old);
+        if (old) refuse_reserve(1, where);
+        status_read_against_write(ADDR_RESERVE + 12'h4, refused_value(1), apart, data, measured);
+        check(measured == apart, $sformatf("bench: %s: read taken at H%s%0d", where, measured < 0 ? "" : "+", measured));
+        expected = measured >= 2 ? 1'b1 : old[0];
+        check(data[STATUS_RSV_REFUSED] == expected,
+              $sformatf("%s: STATUS[6] reads %b, expected %b", where, data[STATUS_RSV_REFUSED], expected));
+        rsv_refused_clear(where);
+      end
+    end
+
+    // A read whose valid is first high in the cycle in which cfg_bvalid rises
+    begin
+      logic [1:0] response;
+      @(negedge clk_cfg_out);
+      fork
+        config_write(ADDR_RESERVE + 12'h4, refused_value(1));
+        begin
+          do @(negedge clk_cfg_out); while (cfg_bvalid !== 1'b1);
+          cfg_araddr = ADDR_STATUS;
+          cfg_arvalid = 1'b1;
+          axi_read(ADDR_STATUS, data, response);
+        end
+      join
+      check(data[STATUS_RSV_REFUSED] == 1'b1, "STATUS read with its valid from the cycle in which the refusal's cfg_bvalid rose: STATUS[6] clear");
+      rsv_refused_clear("clear after the read from cfg_bvalid");
+    end
+
+    // A STATUS read against a clear of bit 6: the old value up to the edge after H, 0 from H + 2
+    for (int apart = -1; apart <= 4; apart++) begin
+      longint measured;
+      string where;
+      where = $sformatf("STATUS read at H%s%0d of a STATUS[6] clear", apart < 0 ? "" : "+", apart);
+      refuse_reserve(2, where);
+      status_read_against_write(ADDR_STATUS, 32'h0000_0040, apart, data, measured);
+      check(measured == apart, $sformatf("bench: %s: read taken at H%s%0d", where, measured < 0 ? "" : "+", measured));
+      check(data[STATUS_RSV_REFUSED] == (measured < 2), $sformatf("%s: STATUS[6] reads %b", where, data[STATUS_RSV_REFUSED]));
+    end
+    rsv_refused_check(1'b0, "after the clears");
+
+    // Configuration reset alone in mid-traffic clears it. A refused write and a STATUS read at the
+    // pins from the release are both taken at E5, so the read still returns the reset value.
+    refuse_reserve(5, "refusal before a configuration reset");
+    traffic_on = 1'b1;
+    link_cycles(200);
+    away_from_edges();
+    rst_cfg_n = 1'b0;
+    #(32.0);
+    away_from_edges();
+    rst_cfg_n = 1'b1;
+    model.config_reset();
+    begin
+      longint release_cycle;
+      logic [31:0] first_read;
+      release_cycle = cfg_cycle;
+      cfg_awaddr = ADDR_RESERVE;
+      cfg_wdata = refused_value(0);
+      cfg_wstrb = 4'hF;
+      cfg_awvalid = 1'b1;
+      cfg_wvalid = 1'b1;
+      cfg_araddr = ADDR_STATUS;
+      cfg_arvalid = 1'b1;
+      fork
+        refuse_reserve(0, "refusal from the release of rst_cfg_n");
+        begin
+          logic [1:0] response;
+          axi_read(ADDR_STATUS, first_read, response);
+        end
+      join
+      check(read_handshake_cycle - release_cycle == 4 && write_handshake_cycle - release_cycle == 4,
+            $sformatf("read and write at the pins from the release of rst_cfg_n taken at clk_cfg edges %0d and %0d after it, expected E5",
+                      read_handshake_cycle - release_cycle + 1, write_handshake_cycle - release_cycle + 1));
+      check(first_read[STATUS_RSV_REFUSED] == 1'b0, "STATUS read in the first cycle after rst_cfg_n: STATUS[6] not cleared by the reset");
+      rsv_refused_check(1'b1, "after a refusal in the first cycle after rst_cfg_n");
+    end
+
+    // Configuration reset in each cycle of a refused write, which may be cut: STATUS[6] reads 0 after it
+    for (int step = 0; step < 6; step++) begin
+      logic [31:0] first_read;
+      logic [1:0] response;
+      string where;
+      where = $sformatf("configuration reset in cycle n+%0d of a refused RESERVE write", step);
+      @(negedge clk_cfg_out);
+      cfg_awaddr = ADDR_RESERVE + 12'h8;
+      cfg_wdata = refused_value(2);
+      cfg_wstrb = 4'hF;
+      cfg_awvalid = 1'b1;
+      cfg_wvalid = 1'b1;
+      cfg_bready = 1'b1;
+      rsv_refused_writes_open++;
+      for (int cycle = 0; cycle < step; cycle++) begin
+        @(negedge clk_cfg_out);
+        if (cycle == 2) begin
+          cfg_awvalid = 1'b0;
+          cfg_wvalid = 1'b0;
+        end
+      end
+      away_from_edges();
+      rst_cfg_n = 1'b0;
+      cfg_awvalid = 1'b0;
+      cfg_wvalid = 1'b0;
+      cfg_bready = 1'b0;
+      #(32.0);
+      away_from_edges();
+      rst_cfg_n = 1'b1;
+      model.config_reset();
+      rsv_refused_writes_open--;
+      cfg_araddr = ADDR_STATUS;
+      cfg_arvalid = 1'b1;
+      axi_read(ADDR_STATUS, first_read, response);
+      check(first_read[STATUS_RSV_REFUSED] == 1'b0, $sformatf("%s: STATUS[6] reads 1 after the reset", where));
+    end
+
+    // The other resets keep it, and a refused write in the first cycle after each sets it
+    rsv_refused_check(1'b0, "before the other resets");
+    refusal_after_reset("fab", "refusal from the release of rst_fab_n");
+    rsv_refused_clear("clear after rst_fab_n");
+    refusal_after_reset("link", "refusal from the release of rst_link_n");
+    rsv_refused_clear("clear after rst_link_n");
+    refusal_after_reset("block", "refusal from the release of a block reset");
+    for (int step = 0; step < 5; step++) begin
+      realtime offset;
+      string where;
+      offset = -28.0 + 8.0 * step;
+      where = $sformatf("refused RESERVE write with a block reset from %0.1f ns", offset);
+      rsv_refused_clear(where);
+      refusal_across_reset("block", offset, where);
+    end
+    for (int v = 0; v < NUM_VC; v++) reserves[v] = QUEUE_ENTRIES / NUM_VC;
+    install_map(reserves);
+    drain(5000);
+    check_quiescent("refused RESERVE writes and resets", -1);
+
     // Configuration reset alone in mid-traffic, then an access in its first cycle
     config_write(ADDR_RESERVE + 12'h4, 32'd1);
     for (int v = 4; v < 8; v++) config_write(ADDR_WEIGHT + 12'(4 * v), 32'd77);
@@ -2687,6 +3028,8 @@ module trv_tb;
     gpu_check_per_vc = 1'b0;
     traffic_defaults();
     power_up();
+    // STATUS[6] stays set through every fabric reset, and each STATUS read below judges it
+    refuse_reserve(0, "refusal before the fabric resets");
     traffic_on = 1'b1;
     link_cycles(random_range(100, 900));
     probe_fab = 1'b1;
@@ -2728,6 +3071,7 @@ module trv_tb;
     report_clear_latencies("clears across fabric resets");
     drain(10000);
     check_quiescent("clears across fabric resets", 0);
+    rsv_refused_check(1'b1, "after the fabric resets");
   endtask
 
   task automatic test_reset_link();
@@ -2735,6 +3079,7 @@ module trv_tb;
     gpu_check_per_vc = 1'b0;
     traffic_defaults();
     power_up();
+    refuse_reserve(0, "refusal before the link resets");
     gpu_start = 1;
     traffic_on = 1'b1;
     link_cycles(random_range(100, 900));
@@ -2770,6 +3115,7 @@ module trv_tb;
     report_clear_latencies("clears across link resets");
     drain(10000);
     check_quiescent("clears across link resets", -1);
+    rsv_refused_check(1'b1, "after the link resets");
   endtask
 
   // Writable registers away from their reset values
@@ -2821,6 +3167,7 @@ module trv_tb;
     gpu_check_per_vc = 1'b0;
     traffic_defaults();
     power_up();
+    refuse_reserve(0, "refusal before the block resets");
     traffic_on = 1'b1;
 
     // Both resets at their minimum length over a pointer transfer
@@ -2929,7 +3276,8 @@ module trv_tb;
       end
     end
 
-    // Every reset together
+    // Every reset together, which clears STATUS[6] with the configuration reset
+    rsv_refused_check(1'b1, "after block resets and near misses");
     link_cycles(300);
     away_from_edges();
     rst_cfg_n = 1'b0;
@@ -2945,6 +3293,8 @@ module trv_tb;
     link_cycles(100);
     drain(5000);
     check_quiescent("all resets", 0);
+    rsv_refused_check(1'b0, "after every reset together");
+    refuse_reserve(0, "refusal after every reset together");
 
     // Block resets starting on and between every clk_link edge of a clk_cfg period
     // The second pin falls the given time after a clk_cfg_out rising edge, in both orders, while a
@@ -3127,6 +3477,8 @@ module trv_tb;
     error_clear_stream(16, "ERR_CREDIT clears among random errors at 0.8 GHz");
     queued_write(ADDR_STATUS, 32'h0000_0006, "second clear during a clear at 0.8 GHz");
     set_fab_period(909);
+    // Set only after the sweeps, which depend on the clk_fab phase at which they start
+    refuse_reserve(0, "refusal after the ERR_CREDIT sweeps");
     check(error_cleared_last == error_cut - 1,
           $sformatf("bench: the sweeps leave the cut between clk_fab edges %0d and %0d", error_cleared_last, error_cut));
     status_write(32'h0000_0004, 4'hF, "last clear");
@@ -3136,6 +3488,7 @@ module trv_tb;
     check_quiescent("error clears", 0);
     config_read(ADDR_STATUS, data);
     check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT set with no error after the last clear");
+    rsv_refused_check(1'b1, "after the error clears");
   endtask
 
   // Watchdog
@@ -3193,6 +3546,8 @@ module trv_tb;
     gpu_credit = '0;
     probe_credit = '0;
     axi_timeout = 400;
+    rsv_refused_writes_open = 0;
+    status_reads_judged = 0;
     bready_delay_max = 0;
     rready_delay_max = 0;
     since_link_release = 0;
@@ -3272,6 +3627,7 @@ module trv_tb;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    $display("NOTE %0d STATUS reads judged against the model's STATUS[6]", status_reads_judged);
     $display("NOTE %0d checks, %0d failed, %0d flits out, %0d link cycles", checks, failures, flits_out, link_cycle);
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
diff --git a/tests/fourstate_tb.sv b/tests/fourstate_tb.sv
index ddd5f81..45c863e 100644
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -91,7 +91,7 @@ module fourstate_tb;
   // A netlist with a changed revision byte gives its own ID.
   logic [31:0] expected_id;
   initial begin
-    if (!$value$plusargs("expected_id=%h", expected_id)) expected_id = 32'h5456_0102;
+    if (!$value$plusargs("expected_id=%h", expected_id)) expected_id = 32'h5456_0103;
   end
 
   int unknown_count;
