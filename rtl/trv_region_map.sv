// Active reserve map in the link domain, copied from the pending map during a block reset
module trv_region_map (
  input  logic             clk_link,
  input  logic             scan_mode,
  input  logic             map_load,
  input  logic [15:0][7:0] pending_map,
  output logic [15:0][7:0] active_map,
  output logic [7:0]       pool_size
);

  logic [11:0] pending_sum;
  logic [3:0]  map_clock;

  always_comb begin
    pending_sum = 12'd0;
    for (int vc = 0; vc < 16; vc++) begin
      pending_sum = pending_sum + 12'(pending_map[vc]);
    end
  end

  // Map clock gates, four VCs a gate
  for (genvar g = 0; g < 4; g++) begin : g_map
    // Release 2.0 sign-off power, per-instance table, u_region_map.active_map 128 flops
    trv_clock_gate u_gate_map (
      .clk       (clk_link),
      .enable    (map_load),
      .scan_mode (scan_mode),
      .gated_clk (map_clock[g])
    );

    always_ff @(posedge map_clock[g]) begin
      active_map[4*g+:4] <= pending_map[4*g+:4];
    end
  end

  // Map and pool size load on the same edges, so the fab side never sees one without the other
  always_ff @(posedge map_clock[3]) begin
    pool_size <= 8'(12'd128 - pending_sum);
  end

endmodule
