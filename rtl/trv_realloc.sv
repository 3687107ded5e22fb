// Choice of the VCs for one idle-credit move.
// On a start pulse the queueing delays and the donor flags are captured, weighted by each VC's ratio,
// and reduced to the VC with the largest weighted delay (receiver) and the donor-capable VC with the
// smallest one, lowest index on ties. The reduction is pipelined over four cycles and ends in a
// one-cycle choice pulse, raised only when the receiver's delay is positive and the donor's is smaller.
// Every stage loads through clock gates that its own valid opens.
module trv_realloc #(
  parameter int NUM_VC = 16
) (
  input  logic                    clk_link,
  input  logic                    link_reset_n,
  input  logic                    scan_mode,
  input  logic                    start,
  input  logic [NUM_VC-1:0][11:0] delay,
  input  logic [NUM_VC-1:0][3:0]  scale,
  input  logic [NUM_VC-1:0]       spare,
  output logic                    choice_valid,
  output logic [3:0]              receiver,
  output logic [3:0]              donor
);

  localparam int PAIRS = (NUM_VC + 1) / 2;

  typedef struct packed {
    logic        valid;
    logic [11:0] value;
    logic [3:0]  index;
  } candidate_t;

  logic [2:0]        stage_valid;
  logic [NUM_VC-1:0][11:0] delay_snapshot;
  logic [NUM_VC-1:0] spare_snapshot;
  logic [NUM_VC-1:0][11:0] weighted;
  logic [NUM_VC-1:0] spare_weighted;
  candidate_t [3:0]  group_high;
  candidate_t [3:0]  group_low;
  logic [PAIRS-1:0]  snapshot_clock;
  logic [PAIRS-1:0]  weight_clock;
  logic              choice_clock;

  // Larger value wins, the lower index on a tie
  function automatic candidate_t pick_high(input candidate_t lower, input candidate_t upper);
    pick_high = (!upper.valid || (lower.valid && lower.value >= upper.value)) ? lower : upper;
  endfunction

  // Smaller value wins, the lower index on a tie
  function automatic candidate_t pick_low(input candidate_t lower, input candidate_t upper);
    pick_low = (!upper.valid || (lower.valid && lower.value <= upper.value)) ? lower : upper;
  endfunction

  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], start};
    end
  end

  // Stage clock gates, two VCs a gate
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    // Release 2.0 sign-off power, per-instance table, u_credit_mgr.u_realloc delay_snapshot 192 flops
    trv_clock_gate u_gate_snapshot (
      .clk       (clk_link),
      .enable    (start),
      .scan_mode (scan_mode),
      .gated_clk (snapshot_clock[p])
    );

    // Release 2.0 sign-off power, per-instance table, u_credit_mgr.u_realloc weighted 192 flops
    trv_clock_gate u_gate_weight (
      .clk       (clk_link),
      .enable    (stage_valid[0]),
      .scan_mode (scan_mode),
      .gated_clk (weight_clock[p])
    );
  end

  // Snapshot, and the weighted delay saturating at 4095
  for (genvar v = 0; v < NUM_VC; v++) begin : g_weight
    logic [15:0] product;

    assign product = delay_snapshot[v] * scale[v];

    always_ff @(posedge snapshot_clock[v/2]) begin
      delay_snapshot[v] <= delay[v];
      spare_snapshot[v] <= spare[v];
    end

    always_ff @(posedge weight_clock[v/2]) begin
      weighted[v]       <= |product[15:14] ? 12'hfff : product[13:2];
      spare_weighted[v] <= spare_snapshot[v];
    end
  end

  // First reduction, groups of four
  for (genvar g = 0; g < 4; g++) begin : g_group
    candidate_t member_high [4];
    candidate_t member_low  [4];

    for (genvar i = 0; i < 4; i++) begin : g_member
      if (4 * g + i < NUM_VC) begin : g_used
        assign member_high[i] = '{valid: 1'b1, value: weighted[4*g+i], index: 4'(4 * g + i)};
        assign member_low[i]  = '{valid: spare_weighted[4*g+i], value: weighted[4*g+i], index: 4'(4 * g + i)};
      end else begin : g_unused
        assign member_high[i] = '0;
        assign member_low[i]  = '0;
      end
    end

    logic group_clock;

    // Release 2.0 sign-off power, per-instance table, u_credit_mgr.u_realloc group_high and group_low
    trv_clock_gate u_gate_group (
      .clk       (clk_link),
      .enable    (stage_valid[1]),
      .scan_mode (scan_mode),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_high[g] <= pick_high(pick_high(member_high[0], member_high[1]), pick_high(member_high[2], member_high[3]));
      group_low[g]  <= pick_low(pick_low(member_low[0], member_low[1]), pick_low(member_low[2], member_low[3]));
    end
  end

  // Final reduction
  candidate_t best_high;
  candidate_t best_low;

  assign best_high = pick_high(pick_high(group_high[0], group_high[1]), pick_high(group_high[2], group_high[3]));
  assign best_low  = pick_low(pick_low(group_low[0], group_low[1]), pick_low(group_low[2], group_low[3]));

  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= stage_valid[2] && |best_high.value && best_low.valid && best_low.value < best_high.value;
    end
  end

  trv_clock_gate u_gate_choice (
    .clk       (clk_link),
    .enable    (stage_valid[2]),
    .scan_mode (scan_mode),
    .gated_clk (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    receiver <= best_high.index;
    donor    <= best_low.index;
  end

endmodule
