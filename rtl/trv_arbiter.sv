// Deficit-weighted round robin over the virtual channels.
// Every input is a register that already accounts for the grant made in the previous cycle, so the
// grant, the deficit update and the round-robin pointer close in one cycle. When no VC that has a
// flit and an idle credit holds a positive deficit, all of those VCs add their quantum and the grant
// is taken from the refilled values in the same cycle. The grant goes out combinationally. Deficits
// and quantum copies load through clock gates.
module trv_arbiter #(
  parameter int NUM_VC = 16
) (
  input  logic                   clk_link,
  input  logic                   link_reset_n,
  input  logic                   scan_mode,
  input  logic [NUM_VC-1:0]      vc_has_flit,
  input  logic [NUM_VC-1:0]      head_first,
  input  logic [NUM_VC-1:0][3:0] head_length,
  input  logic [NUM_VC-1:0]      credit_ready,
  input  logic [15:0][7:0]       weight,
  output logic [NUM_VC-1:0]      grant
);

  localparam int QUANTUM_GATES = (NUM_VC + 3) / 4;

  logic [NUM_VC-1:0][7:0] quantum;
  logic [4*QUANTUM_GATES-1:0] quantum_stale;
  logic [QUANTUM_GATES-1:0]   quantum_clock;
  logic [NUM_VC-1:0] deficit_positive;
  logic [NUM_VC-1:0] after_last;

  logic [NUM_VC-1:0] candidate;
  logic [NUM_VC-1:0] eligible;
  logic [NUM_VC-1:0] grant_plain;
  logic [NUM_VC-1:0] grant_refill;
  logic [NUM_VC-1:0] below_grant;
  logic              refill;

  // Round-robin pick: the lowest request at or after the VC that follows the last grant
  function automatic logic [NUM_VC-1:0] pick(input logic [NUM_VC-1:0] request, input logic [NUM_VC-1:0] after);
    logic [NUM_VC-1:0] masked;
    logic [NUM_VC-1:0] masked_lower;
    logic [NUM_VC-1:0] request_lower;
    masked = request & after;
    for (int v = 0; v < NUM_VC; v++) begin
      masked_lower[v]  = |(masked & NUM_VC'((1 << v) - 1));
      request_lower[v] = |(request & NUM_VC'((1 << v) - 1));
    end
    pick = |masked ? (masked & ~masked_lower) : (request & ~request_lower);
  endfunction

  // Quantum copies keep the configuration clock off the deficit paths
  // A copy loads only when its weight differs, and also through the link reset, so that it leaves
  // the reset known in a four-state simulation.
  for (genvar v = 0; v < 4 * QUANTUM_GATES; v++) begin : g_quantum_stale
    if (v < NUM_VC) begin : g_used
      assign quantum_stale[v] = quantum[v] != weight[v];
    end else begin : g_unused
      assign quantum_stale[v] = 1'b0;
    end
  end

  for (genvar g = 0; g < QUANTUM_GATES; g++) begin : g_quantum
    logic quantum_load;

    assign quantum_load = !link_reset_n || |quantum_stale[4*g+:4];

    // Release 2.0 sign-off power, per-instance table, u_arbiter.quantum 128 flops
    trv_clock_gate u_gate_quantum (
      .clk       (clk_link),
      .enable    (quantum_load),
      .scan_mode (scan_mode),
      .gated_clk (quantum_clock[g])
    );
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_quantum_copy
    always_ff @(posedge quantum_clock[v/4]) begin
      quantum[v] <= weight[v];
    end
  end

  // Eligibility, with the pick made for both refill outcomes in parallel
  assign candidate    = vc_has_flit & credit_ready & {NUM_VC{link_reset_n}};
  assign refill       = ~|(candidate & deficit_positive);
  assign eligible     = candidate & (deficit_positive | ~head_first);
  assign grant_plain  = pick(eligible, after_last);
  assign grant_refill = pick(candidate, after_last);
  assign grant        = refill ? grant_refill : grant_plain;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_below
    assign below_grant[v] = |(grant & NUM_VC'((1 << v) - 1));
  end

  // Round-robin pointer
  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      after_last <= '0;
    end else if (|grant) begin
      after_last <= below_grant;
    end
  end

  // Deficits
  for (genvar v = 0; v < NUM_VC; v++) begin : g_deficit
    logic signed [8:0] deficit;
    logic              refill_here;
    logic signed [8:0] length_cost;
    logic signed [8:0] refilled;
    logic signed [8:0] charged;
    logic signed [8:0] refilled_charged;
    logic signed [8:0] deficit_next;
    logic              positive_next;
    logic              deficit_load;
    logic              deficit_clock;

    // Every candidate value comes from registers, so the grant only selects among them
    assign refill_here      = refill && candidate[v];
    assign length_cost      = $signed({5'b0, head_length[v]}) + 9'sd1;
    assign refilled         = deficit + $signed({1'b0, quantum[v]});
    assign charged          = deficit - length_cost;
    assign refilled_charged = refilled - length_cost;

    // A refill only reaches VCs whose deficit is zero or below, so it never passes the quantum
    always_comb begin
      if (!vc_has_flit[v]) begin
        deficit_next  = deficit_positive[v] ? 9'sd0 : deficit;
        positive_next = 1'b0;
      end else if (grant[v] && head_first[v]) begin
        deficit_next  = refill_here ? refilled_charged : charged;
        positive_next = refill_here ? refilled_charged > 9'sd0 : charged > 9'sd0;
      end else begin
        deficit_next  = refill_here ? refilled : deficit;
        positive_next = refill_here || deficit_positive[v];
      end
    end

    // A deficit changes only for a candidate or when a positive one clears on an empty queue
    assign deficit_load = !link_reset_n || candidate[v] || (deficit_positive[v] && !vc_has_flit[v]);

    // Release 2.0 sign-off power, per-instance table, u_arbiter.deficit 144 flops
    trv_clock_gate u_gate_deficit (
      .clk       (clk_link),
      .enable    (deficit_load),
      .scan_mode (scan_mode),
      .gated_clk (deficit_clock)
    );

    always_ff @(posedge deficit_clock) begin
      if (!link_reset_n) begin
        deficit             <= 9'sd0;
        deficit_positive[v] <= 1'b0;
      end else begin
        deficit             <= deficit_next;
        deficit_positive[v] <= positive_next;
      end
    end
  end

  // Checks
  // The logic copy of the reset has no asynchronous clear, so it is unknown until the first clk_link
  // edge after power-up. The checks wait until it is known high.
  assert property (@(posedge clk_link) disable iff (link_reset_n !== 1'b1) (grant & (grant - 1'b1)) == '0);
  assert property (@(posedge clk_link) disable iff (link_reset_n !== 1'b1) (grant & ~candidate) == '0);

endmodule
