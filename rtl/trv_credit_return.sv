// Gray-coded counts of freed queue entries, one per reserve VC and one for the pool
// Each count and its Gray copy load through a clock gate that opens only at a clear or at a free of
// that count's kind, so the Gray register still changes by one bit at a time on clk_link edges.
module trv_credit_return #(
  parameter int NUM_VC = 16
) (
  input  logic             clk_link,
  input  logic             link_block_clear,
  input  logic             scan_mode,
  input  logic             free_valid,
  input  logic [3:0]       free_vc,
  input  logic             free_kind,
  output logic [15:0][7:0] return_gray,
  output logic [7:0]       pool_return_gray
);

  logic [7:0] pool_count;
  logic [7:0] pool_next;
  logic       pool_load;
  logic       pool_clock;

  assign pool_next = pool_count + 8'd1;
  assign pool_load = link_block_clear || (free_valid && free_kind);

  // Release 2.0 sign-off power, per-instance table, u_credit_return count 128 flops, return_gray 128 flops
  trv_clock_gate u_gate_pool (
    .clk       (clk_link),
    .enable    (pool_load),
    .scan_mode (scan_mode),
    .gated_clk (pool_clock)
  );

  always_ff @(posedge pool_clock) begin
    if (link_block_clear) begin
      pool_count <= 8'd0;
      pool_return_gray <= 8'd0;
    end else begin
      pool_count <= pool_next;
      pool_return_gray <= pool_next ^ (pool_next >> 1);
    end
  end

  for (genvar vc = 0; vc < 16; vc++) begin : g_reserve
    if (vc < NUM_VC) begin : g_used
      logic [7:0] count;
      logic [7:0] count_next;
      logic       count_load;
      logic       count_clock;

      assign count_next = count + 8'd1;
      assign count_load = link_block_clear || (free_valid && !free_kind && free_vc == vc);

      trv_clock_gate u_gate_count (
        .clk       (clk_link),
        .enable    (count_load),
        .scan_mode (scan_mode),
        .gated_clk (count_clock)
      );

      always_ff @(posedge count_clock) begin
        if (link_block_clear) begin
          count <= 8'd0;
          return_gray[vc] <= 8'd0;
        end else begin
          count <= count_next;
          return_gray[vc] <= count_next ^ (count_next >> 1);
        end
      end
    end else begin : g_unused
      assign return_gray[vc] = 8'd0;
    end
  end

endmodule
