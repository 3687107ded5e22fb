// TX path from the grant to the PHY port.
// A queued flit reaches the TX register from the queue read data two cycles after its grant. A
// bypassed flit is taken from the FIFO head at its grant and passes two bypass registers, so both
// paths arrive with the same latency and in grant order. The wide registers load only when they
// carry a flit, through clock gates, and the flit bits hold while phy_tx_valid is low.
module trv_tx_format (
  input  logic         clk_link,
  input  logic         link_reset_n,
  input  logic         link_port_reset_n,
  input  logic         link_block_clear,
  input  logic         scan_mode,

  // Grant
  input  logic         bypass_grant,
  input  logic [511:0] head_flit,
  input  logic [3:0]   head_vc,
  input  logic         grant_valid,
  input  logic         grant_bypass,

  // Queue read data, the VC from the stored header
  input  logic [511:0] queue_read_flit,
  input  logic [3:0]   queue_read_vc,

  // PHY port
  output logic [511:0] phy_tx_flit,
  output logic [3:0]   phy_tx_vc,
  output logic         phy_tx_valid,

  output logic [15:0]  lost
);

  logic         read_valid;
  logic         tx_valid;
  logic         tx_valid_last;
  logic         link_reset_last;
  logic         tx_load;
  logic         read_bypass;
  logic         bypass_shift;
  logic [515:0] bypass_first;
  logic [515:0] bypass_second;
  logic         bypass_first_clock;
  logic         bypass_second_clock;
  logic         tx_clock;

  assign bypass_shift = grant_valid && grant_bypass;

  // Clock gates
  trv_clock_gate u_gate_bypass_first (
    .clk       (clk_link),
    .enable    (bypass_grant),
    .scan_mode (scan_mode),
    .gated_clk (bypass_first_clock)
  );

  trv_clock_gate u_gate_bypass_second (
    .clk       (clk_link),
    .enable    (bypass_shift),
    .scan_mode (scan_mode),
    .gated_clk (bypass_second_clock)
  );

  // The gate takes the port copy of the reset, so the flit bits hold from the fall of the pin
  assign tx_load = read_valid && link_port_reset_n;

  trv_clock_gate u_gate_tx (
    .clk       (clk_link),
    .enable    (tx_load),
    .scan_mode (scan_mode),
    .gated_clk (tx_clock)
  );

  // Bypass registers
  always_ff @(posedge bypass_first_clock) begin
    bypass_first <= {head_vc, head_flit};
  end

  always_ff @(posedge bypass_second_clock) begin
    bypass_second <= bypass_first;
  end

  // Read stage, while the queue macros deliver the data
  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk_link) begin
    if (grant_valid) begin
      read_bypass <= grant_bypass;
    end
  end

  // TX register
  always_ff @(posedge tx_clock) begin
    phy_tx_flit <= read_bypass ? bypass_second[511:0] : queue_read_flit;
    phy_tx_vc   <= read_bypass ? bypass_second[515:512] : queue_read_vc;
  end

  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= read_valid;
    end
  end

  // Port valid clears asynchronously, so the port stops as soon as the reset asserts
  always_ff @(posedge clk_link or negedge link_port_reset_n) begin
    if (!link_port_reset_n) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= read_valid;
    end
  end

  // Lost flits
  // The logic runs one edge past the fall of the pin, so the count is taken once, at the first edge
  // of the reset. It covers the flit that was on the port when its valid fell (tx_valid_last) and
  // every flit granted up to the edge before.
  always_ff @(posedge clk_link) begin
    tx_valid_last   <= tx_valid;
    link_reset_last <= link_reset_n;
  end

  always_ff @(posedge clk_link) begin
    if (link_block_clear) begin
      lost <= '0;
    end else if (!link_reset_n && link_reset_last) begin
      lost <= lost + 16'(grant_valid) + 16'(read_valid) + 16'(tx_valid) + 16'(tx_valid_last);
    end
  end

endmodule
