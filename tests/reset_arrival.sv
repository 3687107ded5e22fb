// Unknown arrival of the synchronized resets, bound beside the self-checking testbench
`timescale 1ns / 1ps

module reset_arrival;

  localparam int WIDTH = 2048;

  // Armed once the power-up reset is over
  bit armed;
  int forced;
  realtime link_edge;
  realtime fab_edge;

  always @(posedge trv_tb.clk_link) link_edge = $realtime;
  always @(posedge trv_tb.clk_fab) fab_edge = $realtime;

  initial begin
    armed = 1'b0;
    forced = 0;
    @(posedge trv_tb.started);
    @(posedge trv_tb.rst_cfg_n);
    repeat (50) @(posedge trv_tb.clk_link);
    armed = 1'b1;
    $display("reset arrival: armed at %0t", $realtime);
  end

  // A synchronized reset that changes between two edges of its clock reaches some registers before
  // the next edge and others after it. It is unknown from the change until just after that edge.
  // The release after it is itself a change, so each model waits past it before listening again.
  // A force needs the net's own name, so the model is a macro rather than a task.
`define RESET_ARRIVAL_MODEL(NET, NAME, EDGE, CLOCK, CLOCK_NAME) \
  initial forever begin \
    @(NET); \
    #(0.001); \
    if (armed && $realtime - EDGE > 0.0015) begin \
      forced++; \
      $display("reset arrival: %s changed to %b at %0t, between %s edges", NAME, NET, $realtime - 0.001, \
               CLOCK_NAME); \
      force NET = 1'bx; \
      @(posedge CLOCK); \
      #(0.001); \
      release NET; \
      #(0.002); \
    end \
  end

  `RESET_ARRIVAL_MODEL(trv_tb.dut.link_reset_n, "link_reset_n", link_edge, trv_tb.clk_link, "clk_link")
  `RESET_ARRIVAL_MODEL(trv_tb.dut.u_reset_ctrl.fab_reset_in_link_n, "fab_reset_in_link_n", link_edge,
                       trv_tb.clk_link, "clk_link")
  `RESET_ARRIVAL_MODEL(trv_tb.dut.fab_reset_n, "fab_reset_n", fab_edge, trv_tb.clk_fab, "clk_fab")

  // clk_cfg is divided from clk_link, so a change at any clk_link edge is a timed one
  `RESET_ARRIVAL_MODEL(trv_tb.dut.cfg_reset_n, "cfg_reset_n", link_edge, trv_tb.clk_link, "clk_link")

`undef RESET_ARRIVAL_MODEL

  // State that a single reset keeps
  logic [15:0][15:0] reserve_counts;
  logic [15:0][8:0] deficits;

  for (genvar v = 0; v < 16; v++) begin : g_vc
    assign reserve_counts[v] = {trv_tb.dut.u_fab_credit.g_reserve[v].g_used.owed, trv_tb.dut.u_fab_credit.g_reserve[v].g_used.held};
    assign deficits[v] = trv_tb.dut.u_arbiter.g_deficit[v].deficit;
  end

  localparam int KEPT = 36;
  string names [KEPT];
  bit [WIDTH-1:0] known [KEPT];
  bit reported [KEPT];

  // Bits of a register known once must stay known. Entry flops that no flit has written yet start
  // unknown, so a whole register is not required to be known.
  task automatic judge(int index, string name, logic [WIDTH-1:0] value);
    bit [WIDTH-1:0] known_now;
    known_now = ~(value ^ value);
    names[index] = name;
    if ((known[index] & ~known_now) != '0 && !reported[index]) begin
      reported[index] = 1'b1;
      trv_tb.fail($sformatf("reset arrival: %s unknown after a single reset", name));
    end
    known[index] |= known_now;
  endtask

  always @(posedge trv_tb.clk_link) begin
    if (armed && trv_tb.link_cycle % 8 == 0) begin
      judge(0, "u_enqueue.occupancy", WIDTH'(trv_tb.dut.u_enqueue.occupancy));
      judge(1, "u_enqueue.occupied", WIDTH'(trv_tb.dut.u_enqueue.occupied));
      judge(2, "u_enqueue.head_entry", WIDTH'(trv_tb.dut.u_enqueue.head_entry));
      judge(3, "u_enqueue.second_entry", WIDTH'(trv_tb.dut.u_enqueue.second_entry));
      judge(4, "u_enqueue.tail_entry", WIDTH'(trv_tb.dut.u_enqueue.tail_entry));
      judge(5, "u_enqueue.next_entry", WIDTH'(trv_tb.dut.u_enqueue.next_entry));
      judge(6, "u_enqueue.free_map", WIDTH'(trv_tb.dut.u_enqueue.free_map));
      judge(7, "u_enqueue.allocate_entry", WIDTH'(trv_tb.dut.u_enqueue.allocate_entry));
      judge(8, "u_enqueue.grant_issued", WIDTH'(trv_tb.dut.u_enqueue.grant_issued));
      judge(9, "u_enqueue.grant_vc", WIDTH'(trv_tb.dut.u_enqueue.grant_vc));
      judge(10, "u_enqueue.grant_entry", WIDTH'(trv_tb.dut.u_enqueue.grant_entry));
      judge(11, "u_enqueue.free_entry", WIDTH'(trv_tb.dut.u_enqueue.free_entry));
      judge(12, "u_enqueue.free_valid", WIDTH'(trv_tb.dut.u_enqueue.free_valid));
      judge(13, "u_enqueue.needs_fetch", WIDTH'(trv_tb.dut.u_enqueue.needs_fetch));
      judge(14, "u_enqueue.entry_first", WIDTH'(trv_tb.dut.u_enqueue.entry_first));
      judge(15, "u_enqueue.entry_length", WIDTH'(trv_tb.dut.u_enqueue.entry_length));
      judge(16, "u_enqueue.entry_kind", WIDTH'(trv_tb.dut.u_enqueue.entry_kind));
      judge(17, "u_enqueue.now", WIDTH'(trv_tb.dut.u_enqueue.now));
      judge(18, "u_ingress_fifo.read_binary", WIDTH'(trv_tb.dut.u_ingress_fifo.read_binary));
      judge(19, "u_ingress_fifo.read_gray", WIDTH'(trv_tb.dut.u_ingress_fifo.read_gray));
      judge(20, "u_ingress_fifo.write_pointer_link", WIDTH'(trv_tb.dut.u_ingress_fifo.write_pointer_link));
      judge(21, "u_ingress_fifo.data_valid", WIDTH'(trv_tb.dut.u_ingress_fifo.data_valid));
      judge(22, "u_ingress_fifo.write_binary", WIDTH'(trv_tb.dut.u_ingress_fifo.write_binary));
      judge(23, "u_ingress_fifo.write_gray", WIDTH'(trv_tb.dut.u_ingress_fifo.write_gray));
      judge(24, "u_credit_return.return_gray", WIDTH'(trv_tb.dut.u_credit_return.return_gray));
      judge(25, "u_credit_return.pool_return_gray", WIDTH'(trv_tb.dut.u_credit_return.pool_return_gray));
      judge(26, "u_region_map.active_map", WIDTH'(trv_tb.dut.u_region_map.active_map));
      judge(27, "u_region_map.pool_size", WIDTH'(trv_tb.dut.u_region_map.pool_size));
      judge(28, "u_fab_credit.slot_owed and slot_held", WIDTH'({trv_tb.dut.u_fab_credit.slot_owed, trv_tb.dut.u_fab_credit.slot_held}));
      judge(29, "u_fab_credit.pool_owed and pool_held", WIDTH'({trv_tb.dut.u_fab_credit.pool_owed, trv_tb.dut.u_fab_credit.pool_held}));
      judge(30, "u_fab_credit reserve owed and held", WIDTH'(reserve_counts));
      judge(31, "u_fab_credit.error_sticky", WIDTH'(trv_tb.dut.u_fab_credit.error_sticky));
      judge(32, "u_arbiter deficits", WIDTH'(deficits));
      judge(33, "u_arbiter.quantum", WIDTH'(trv_tb.dut.u_arbiter.quantum));
      judge(34, "u_credit_mgr.idle", WIDTH'(trv_tb.dut.u_credit_mgr.idle));
      judge(35, "u_credit_mgr.inflight", WIDTH'(trv_tb.dut.u_credit_mgr.inflight));
    end
  end

  final begin
    $display("reset arrival: %0d registers judged, %0d changes between edges made unknown", KEPT, forced);
  end

endmodule
