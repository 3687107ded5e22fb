// Power-up in four states: control outputs must be known once reset has been released
`timescale 1ns/1ps

module fourstate_tb;

  localparam int FabPeriodPs = 909;
  localparam realtime ResetTime = 32ns;
  localparam realtime SettleTime = 4ns;
  localparam int CheckCycles = 400;

  logic         clk_fab;
  logic         clk_link;
  logic         rst_fab_n;
  logic         rst_link_n;
  logic         rst_cfg_n;
  logic [511:0] fab_flit;
  logic [31:0]  fab_hdr;
  logic         fab_valid;
  logic         fab_credit;
  logic [15:0]  fab_vc_credit;
  logic         fab_pool_credit;
  logic [511:0] phy_tx_flit;
  logic [3:0]   phy_tx_vc;
  logic         phy_tx_valid;
  logic [15:0]  phy_credit;
  logic         clk_cfg_out;
  logic [11:0]  cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [11:0]  cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;
  logic         scan_mode;

  trevally_vcs dut (.*);

  // Clocks from time zero
  // The link period is the speed grade's (+link_period_ps, 909 by default). Both halves of each
  // clock are whole picoseconds, so that an odd period is not rounded up by the time precision.
  int link_period_ps;
  initial begin
    if (!$value$plusargs("link_period_ps=%d", link_period_ps)) link_period_ps = 909;
    $display("fourstate: clk_link period %0d ps, clk_fab period %0d ps", link_period_ps, FabPeriodPs);
    clk_link = 1'b0;
    forever begin
      #((link_period_ps - link_period_ps / 2) * 1ps);
      clk_link = 1'b1;
      #((link_period_ps / 2) * 1ps);
      clk_link = 1'b0;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #0.2ns;
    forever begin
      #((FabPeriodPs - FabPeriodPs / 2) * 1ps);
      clk_fab = 1'b1;
      #((FabPeriodPs / 2) * 1ps);
      clk_fab = 1'b0;
    end
  end

  // Data inputs stay unknown while their valids are low.
  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fab_flit = 'x;
    fab_hdr = 'x;
    fab_valid = 1'b0;
    phy_credit = '0;
    cfg_awaddr = 'x;
    cfg_awvalid = 1'b0;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = 'x;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  end

  // Assertions judge nothing before reset has acted.
  initial $assertoff(0, dut);

  logic [24:0] control;
  assign control = {phy_tx_valid, fab_credit, fab_vc_credit, fab_pool_credit,
                    cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid};

  // A netlist with a changed revision byte gives its own ID.
  logic [31:0] expected_id;
  initial begin
    if (!$value$plusargs("expected_id=%h", expected_id)) expected_id = 32'h5456_0200;
  end

  int unknown_count;
  realtime first_unknown;
  logic clk_cfg_seen_high;
  logic clk_cfg_seen_low;

  task automatic check_outputs(string where);
    if ($isunknown(control) || $isunknown(cfg_bresp) || $isunknown(cfg_rresp)
        || $isunknown(clk_cfg_out)) begin
      if (unknown_count == 0) begin
        first_unknown = $realtime;
        $display("fourstate: unknown at %0t after %s: phy_tx_valid %b fab_credit %b fab_vc_credit %b fab_pool_credit %b",
                 $realtime, where, phy_tx_valid, fab_credit, fab_vc_credit, fab_pool_credit);
        $display("fourstate:   cfg_awready %b cfg_wready %b cfg_arready %b cfg_bvalid %b cfg_rvalid %b cfg_bresp %b cfg_rresp %b clk_cfg_out %b",
                 cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_bresp,
                 cfg_rresp, clk_cfg_out);
      end
      unknown_count++;
    end
  endtask

  task automatic register_read(logic [11:0] address, logic [31:0] expected, string name);
    @(negedge clk_cfg_out);
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    fork
      begin
        do begin
          @(posedge clk_cfg_out);
          #0.1ns;
          check_outputs({"the ", name, " read address"});
        end while (cfg_arready !== 1'b1);
        @(negedge clk_cfg_out);
        cfg_arvalid = 1'b0;
        cfg_araddr = 'x;
        do begin
          @(posedge clk_cfg_out);
          #0.1ns;
          check_outputs({"the ", name, " read data"});
        end while (cfg_rvalid !== 1'b1);
        $display("fourstate: %s read %h, response %b, expected %h", name, cfg_rdata, cfg_rresp, expected);
        if (cfg_rdata !== expected || cfg_rresp !== 2'b00) unknown_count++;
        repeat (8) begin
          @(posedge clk_cfg_out);
          #0.1ns;
          check_outputs({"the ", name, " read"});
        end
      end
      begin
        #200ns;
        $display("fourstate: the %s read did not complete", name);
        unknown_count++;
      end
    join_any
    disable fork;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    unknown_count = 0;
    clk_cfg_seen_high = 1'b0;
    clk_cfg_seen_low = 1'b0;

    // Power-up: all three resets low together for the minimum time
    rst_fab_n = 1'b0;
    rst_link_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(ResetTime);
    rst_fab_n = 1'b1;
    rst_link_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("fourstate: resets released at %0t", $realtime);
    fork
      begin
        #(SettleTime);
        $asserton(0, dut);
      end
    join_none

    // Idle: every edge of each clock
    fork
      begin
        repeat (CheckCycles) begin
          @(posedge clk_link);
          #0.1ns;
          check_outputs("a clk_link edge");
          if (clk_cfg_out === 1'b1) clk_cfg_seen_high = 1'b1;
          if (clk_cfg_out === 1'b0) clk_cfg_seen_low = 1'b1;
        end
      end
      begin
        repeat (CheckCycles) begin
          @(posedge clk_fab);
          #0.1ns;
          check_outputs("a clk_fab edge");
        end
      end
    join

    // Reads of ID and of STATUS, which is 0 after power-up with RSV_REFUSED (bit 6) cleared by
    // rst_cfg_n: handshakes, responses and data stay known
    register_read(12'h000, expected_id, "ID");
    register_read(12'h008, 32'h0000_0000, "STATUS");

    // One clear of the error bits: the clear handshake's synchronizers have no reset
    @(negedge clk_cfg_out);
    cfg_awaddr = 12'h008;
    cfg_wdata = 32'h0000_000E;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    fork
      begin
        do begin
          @(posedge clk_cfg_out);
          #0.1ns;
          check_outputs("the clear's address");
        end while (cfg_awready !== 1'b1);
        @(posedge clk_cfg_out);
        @(negedge clk_cfg_out);
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_awaddr = 'x;
        cfg_wdata = 'x;
        cfg_wstrb = 'x;
        do begin
          @(posedge clk_cfg_out);
          #0.1ns;
          check_outputs("the clear");
        end while (cfg_bvalid !== 1'b1);
        if (cfg_bresp !== 2'b00) begin
          $display("fourstate: clear response %b", cfg_bresp);
          unknown_count++;
        end
        repeat (8) begin
          @(posedge clk_cfg_out);
          #0.1ns;
          check_outputs("the clear's response");
        end
      end
      begin
        #200ns;
        $display("fourstate: the clear did not complete");
        unknown_count++;
      end
    join_any
    disable fork;

    if (!clk_cfg_seen_high || !clk_cfg_seen_low) begin
      $display("fourstate: clk_cfg_out does not toggle");
      unknown_count++;
    end
    if (unknown_count != 0) begin
      $display("fourstate: %0d checks failed", unknown_count);
      $error("fourstate: control outputs unknown after reset");
      $display("FOURSTATE FAIL");
    end else begin
      $display("fourstate: control outputs known on every edge from the release at %0t", ResetTime);
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  initial begin
    #5us;
    $display("fourstate: time-out");
    $error("fourstate: time-out");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
