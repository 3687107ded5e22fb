// Reset synchronizer with a port copy and a logic copy of the reset.
// The port copy clears asynchronously with the pin, and only synchronizers, the port handshake
// registers and the enable of the TX register's clock gate use it. The logic copy's last register
// has no asynchronous clear, so it falls only at a clock edge, and every register that keeps state
// through the reset sees the reset arrive at one edge. On the release both copies rise at the
// second edge after the pin rises.
module trv_reset_sync #(
  parameter bit STOPPING_CLOCK = 1'b0
) (
  input  logic clk,
  input  logic logic_clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic port_reset_n,
  output logic logic_reset_n
);

  logic stage1;
  logic stage2;
  logic logic_stage1;
  logic aligned;
  logic scan_off;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Logic copy
  // A chain of its own, whose second register has no asynchronous clear. Each first stage then
  // feeds one register, as a synchronizer must. The second register samples a stage that falls
  // asynchronously, so it can go metastable when the pin falls close to an edge, and the logic
  // then takes the reset one edge later. Where the domain's clock stops during a reset (clk_cfg),
  // logic_clk is the undivided clock and the register takes the port copy's last stage instead,
  // so the copy is known and asserted while the divided clock is stopped and still rises before
  // the divided clock's third edge. Elsewhere logic_clk is the domain's clock.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      logic_stage1 <= 1'b0;
    end else begin
      logic_stage1 <= 1'b1;
    end
  end

  always_ff @(posedge logic_clk) begin
    aligned <= STOPPING_CLOCK ? stage2 : logic_stage1;
  end

  assign scan_off = !scan_mode;

  // The tester drives the reset pin directly in scan mode. Each select is one kit cell so that
  // synthesis cannot fold the raw pin into the functional reset logic.
  AO22x2_ASAP7_75t_R u_reset_select (
    .A1 (reset_in_n),
    .A2 (scan_mode),
    .B1 (stage2),
    .B2 (scan_off),
    .Y  (port_reset_n)
  );

  AO22x2_ASAP7_75t_R u_logic_reset_select (
    .A1 (reset_in_n),
    .A2 (scan_mode),
    .B1 (aligned),
    .B2 (scan_off),
    .Y  (logic_reset_n)
  );

endmodule
