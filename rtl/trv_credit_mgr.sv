// GPU credits per VC: idle and in-flight counts, the advertised total, queueing delay, idle-credit
// moves and the round-trip estimate.
// A returned credit moves from in flight to idle, and a pulse on a VC with nothing in flight is a new
// advertisement. Every EPOCH cycles a move is chosen over four cycles from a delay snapshot, its
// spare count is prepared in the next cycle, and the move is applied together with that cycle's
// grant and returns, so idle plus in-flight credits always equal the advertised total. Settings
// copies, per-VC counts and the prepared move load through clock gates.
module trv_credit_mgr #(
  parameter int NUM_VC = 16
) (
  input  logic                    clk_link,
  input  logic                    link_reset_n,
  input  logic                    scan_mode,

  // PHY credit return
  input  logic [15:0]             phy_credit,

  // Arbiter
  input  logic [NUM_VC-1:0]       vc_has_flit,
  input  logic [NUM_VC-1:0]       grant,
  output logic [NUM_VC-1:0]       credit_ready,

  // Queue state for the queueing delay
  input  logic [11:0]             timestamp,
  input  logic [NUM_VC-1:0]       vc_occupied,
  input  logic [NUM_VC-1:0][11:0] head_timestamp,
  input  logic [NUM_VC-1:0][1:0]  head_wrap,

  // Flit on the PHY port
  input  logic                    tx_valid,
  input  logic [3:0]              tx_vc,

  // Configuration
  input  logic                    realloc_enable,
  input  logic [15:0]             epoch,
  input  logic [2:0]              gain,
  input  logic [7:0]              floor,
  input  logic [7:0][7:0]         ratio,

  // Status
  output logic                    credit_overflow,
  input  logic                    overflow_clear,
  output logic [11:0]             rtt,
  output logic [15:0]             moves,
  output logic [8:0]              advertised,
  output logic [15:0][7:0]        vc_idle,
  output logic [15:0][7:0]        vc_inflight,
  output logic [15:0][11:0]       vc_delay
);

  // Configuration copies
  logic                     overflow_clear_last;
  logic              enable_setting;
  logic [15:0]       epoch_setting;
  logic [2:0]        gain_setting;
  logic [7:0]        floor_setting;
  logic [7:0][7:0]   ratio_setting;
  logic              control_load;
  logic              ratio_low_load;
  logic              ratio_high_load;
  logic              control_clock;
  logic              ratio_low_clock;
  logic              ratio_high_clock;
  logic              choice_clock;

  logic [15:0]       credit_in;
  logic [NUM_VC-1:0][7:0] idle;
  logic [NUM_VC-1:0][7:0] inflight;
  logic [NUM_VC-1:0] pulse;
  logic [NUM_VC-1:0] returning;
  logic [NUM_VC-1:0] announcing;
  logic [NUM_VC-1:0] saturated;
  logic [NUM_VC-1:0] accepted;
  logic [4:0]        announce_count;
  logic [12:0]       advertised_total;

  // Idle-credit move
  logic [15:0]              epoch_timer;
  logic [15:0]              epoch_last;
  logic                     epoch_tick;
  logic [NUM_VC-1:0][11:0]  delay;
  logic [NUM_VC-1:0][3:0]   scale;
  logic [NUM_VC-1:0]        above_floor;
  logic                     choice_valid;
  logic [3:0]               choice_receiver;
  logic [3:0]               choice_donor;
  logic                     move_armed;
  logic [3:0]               move_receiver;
  logic [3:0]               move_donor;
  logic signed [9:0]        spare;
  logic signed [9:0]        spare_less;
  logic signed [9:0]        spare_base;
  logic signed [9:0]        choice_spare;
  logic signed [9:0]        choice_spare_less;
  logic                     donor_grant;
  logic                     move;
  logic                     move_free;
  logic                     move_granted;
  logic [7:0]               amount_free;
  logic [7:0]               amount_granted;
  logic [7:0]               donor_next_free;
  logic [7:0]               donor_next_granted;
  logic [7:0]               receiver_with_free;
  logic [7:0]               receiver_with_granted;

  // Round trip
  logic              sample_open;
  logic [3:0]        sample_vc;
  logic [11:0]       sample_age;
  logic signed [12:0] rtt_error;

  // Idle count after a return and a grant, as a mux of precomputed neighbours
  function automatic logic [7:0] step_count(input logic [7:0] count, input logic up, input logic down);
    if (up && !down) begin
      step_count = count + 8'd1;
    end else if (down && !up) begin
      step_count = count - 8'd1;
    end else begin
      step_count = count;
    end
  endfunction

  function automatic logic signed [9:0] step_spare(input logic signed [9:0] spare_count, input logic up, input logic down);
    if (up && !down) begin
      step_spare = spare_count + 10'sd1;
    end else if (down && !up) begin
      step_spare = spare_count - 10'sd1;
    end else begin
      step_spare = spare_count;
    end
  endfunction

  function automatic logic [7:0] move_amount(input logic [7:0] spare_count, input logic [2:0] shift);
    logic [7:0] shifted;
    shifted     = spare_count >> shift;
    move_amount = (shifted == 8'd0) ? 8'd1 : shifted;
  endfunction

  // Settings copies
  // A group loads only when its source differs, and also through the link reset, so that it leaves
  // the reset known in a four-state simulation.
  assign control_load    = !link_reset_n || {realloc_enable, epoch, gain, floor} !=
                           {enable_setting, epoch_setting, gain_setting, floor_setting};
  assign ratio_low_load  = !link_reset_n || ratio[3:0] != ratio_setting[3:0];
  assign ratio_high_load = !link_reset_n || ratio[7:4] != ratio_setting[7:4];

  // Release 2.0 sign-off power, per-instance table, u_credit_mgr configuration copies
  trv_clock_gate u_gate_control (
    .clk       (clk_link),
    .enable    (control_load),
    .scan_mode (scan_mode),
    .gated_clk (control_clock)
  );

  // Release 2.0 sign-off power, per-instance table, u_credit_mgr.ratio_setting 64 flops
  trv_clock_gate u_gate_ratio_low (
    .clk       (clk_link),
    .enable    (ratio_low_load),
    .scan_mode (scan_mode),
    .gated_clk (ratio_low_clock)
  );

  trv_clock_gate u_gate_ratio_high (
    .clk       (clk_link),
    .enable    (ratio_high_load),
    .scan_mode (scan_mode),
    .gated_clk (ratio_high_clock)
  );

  always_ff @(posedge control_clock) begin
    enable_setting <= realloc_enable;
    epoch_setting  <= epoch;
    gain_setting   <= gain;
    floor_setting  <= floor;
  end

  always_ff @(posedge ratio_low_clock) begin
    ratio_setting[3:0] <= ratio[3:0];
  end

  always_ff @(posedge ratio_high_clock) begin
    ratio_setting[7:4] <= ratio[7:4];
  end

  // Credit input register, straight from the port
  always_ff @(posedge clk_link) begin
    credit_in <= phy_credit;
  end

  // Returns and advertisements. A pulse on a VC whose idle count is saturated is dropped and flagged.
  always_comb begin
    announce_count = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      pulse[v]       = credit_in[v] && link_reset_n;
      saturated[v]   = &idle[v];
      accepted[v]    = pulse[v] && !saturated[v];
      returning[v]   = accepted[v] && |inflight[v];
      announcing[v]  = accepted[v] && inflight[v] == 8'd0;
      announce_count = announce_count + 5'(announcing[v]);
    end
  end

  // The clear from clk_cfg lasts two link cycles, and only its first one counts, so an overflow in
  // the second is kept. An overflow at the clearing edge wins.
  always_ff @(posedge clk_link) begin
    overflow_clear_last <= overflow_clear;
  end

  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      advertised_total <= '0;
      credit_overflow  <= 1'b0;
    end else begin
      advertised_total <= advertised_total + 13'(announce_count);
      if (|(pulse & saturated)) begin
        credit_overflow <= 1'b1;
      end else if (overflow_clear && !overflow_clear_last) begin
        credit_overflow <= 1'b0;
      end
    end
  end

  assign advertised = |advertised_total[12:9] ? 9'h1ff : advertised_total[8:0];

  // Epoch timer. An epoch of one runs as two, so that no move is applied while the next is prepared.
  assign epoch_last = (epoch_setting == 16'd1) ? 16'd1 : epoch_setting - 16'd1;
  assign epoch_tick = enable_setting && epoch_setting != 16'd0 && epoch_timer >= epoch_last;

  always_ff @(posedge clk_link) begin
    if (!link_reset_n || !enable_setting || epoch_setting == 16'd0 || epoch_tick) begin
      epoch_timer <= '0;
    end else begin
      epoch_timer <= epoch_timer + 16'd1;
    end
  end

  // Queueing delay of each head flit, saturating at 4095
  for (genvar v = 0; v < NUM_VC; v++) begin : g_delay
    logic [11:0] age;

    assign age         = timestamp - head_timestamp[v];
    assign above_floor[v] = idle[v] > floor_setting;
    assign scale[v]    = v[0] ? ratio_setting[v/2][7:4] : ratio_setting[v/2][3:0];

    always_comb begin
      if (!vc_occupied[v]) begin
        delay[v] = '0;
      end else if (head_wrap[v] == 2'd0 || (head_wrap[v] == 2'd1 && timestamp < head_timestamp[v])) begin
        delay[v] = age;
      end else begin
        delay[v] = 12'hfff;
      end
    end
  end

  trv_realloc #(
    .NUM_VC (NUM_VC)
  ) u_realloc (
    .clk_link     (clk_link),
    .link_reset_n (link_reset_n),
    .scan_mode    (scan_mode),
    .start        (epoch_tick),
    .delay        (delay),
    .scale        (scale),
    .spare        (above_floor),
    .choice_valid (choice_valid),
    .receiver     (choice_receiver),
    .donor        (choice_donor)
  );

  // Prepare: the donor's spare count as it will stand at the start of the apply cycle
  assign spare_base        = $signed({2'b0, idle[choice_donor]}) - $signed({2'b0, floor_setting});
  assign choice_spare      = step_spare(spare_base, accepted[choice_donor], grant[choice_donor]);
  assign choice_spare_less = step_spare(spare_base - 10'sd1, accepted[choice_donor], grant[choice_donor]);

  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      move_armed <= 1'b0;
    end else begin
      move_armed <= choice_valid && enable_setting;
    end
  end

  // Release 2.0 sign-off power, per-instance table, u_credit_mgr prepared move
  trv_clock_gate u_gate_choice (
    .clk       (clk_link),
    .enable    (choice_valid),
    .scan_mode (scan_mode),
    .gated_clk (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    move_receiver <= choice_receiver;
    move_donor    <= choice_donor;
    spare         <= choice_spare;
    spare_less    <= choice_spare_less;
  end

  // Apply: a donor granted in this cycle spares one credit less. Both outcomes are prepared, so
  // the grant only selects between them at the end of the cycle.
  assign donor_grant    = grant[move_donor];
  assign amount_free    = move_amount(spare[7:0], gain_setting);
  assign amount_granted = move_amount(spare_less[7:0], gain_setting);
  assign move_free      = move_armed && spare > 10'sd0;
  assign move_granted   = move_armed && spare_less > 10'sd0;
  assign move           = donor_grant ? move_granted : move_free;

  assign donor_next_free       = step_count(idle[move_donor] - amount_free, accepted[move_donor], 1'b0);
  assign donor_next_granted    = step_count(idle[move_donor] - amount_granted, accepted[move_donor], 1'b1);
  assign receiver_with_free    = step_count(idle[move_receiver] + amount_free, accepted[move_receiver], grant[move_receiver]);
  assign receiver_with_granted = step_count(idle[move_receiver] + amount_granted, accepted[move_receiver], grant[move_receiver]);

  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      moves <= '0;
    end else if (move) begin
      moves <= moves + 16'd1;
    end
  end

  // Idle and in-flight counts
  for (genvar v = 0; v < NUM_VC; v++) begin : g_count
    logic       is_donor;
    logic       is_receiver;
    logic [7:0] idle_step;
    logic       ready_step;
    logic       count_load;
    logic       count_clock;

    assign is_donor    = move_donor == 4'(v);
    assign is_receiver = move_receiver == 4'(v);
    assign idle_step   = step_count(idle[v], accepted[v], grant[v]);
    assign ready_step  = accepted[v] || (grant[v] ? |idle[v][7:1] : credit_ready[v]);

    // The grant comes too late for a gate, so the gate opens wherever a grant is possible
    assign count_load = !link_reset_n || credit_in[v] || (vc_has_flit[v] && credit_ready[v]) ||
                        (move_armed && (is_donor || is_receiver));

    // Release 2.0 sign-off power, per-instance table, u_credit_mgr idle 128 flops and inflight 128 flops
    trv_clock_gate u_gate_count (
      .clk       (clk_link),
      .enable    (count_load),
      .scan_mode (scan_mode),
      .gated_clk (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!link_reset_n) begin
        idle[v]         <= '0;
        inflight[v]     <= '0;
        credit_ready[v] <= 1'b0;
      end else begin
        inflight[v] <= step_count(inflight[v], grant[v], returning[v]);
        // A move leaves both of its VCs with at least one idle credit
        if (is_donor && (grant[v] ? move_granted : move_free)) begin
          idle[v]         <= grant[v] ? donor_next_granted : donor_next_free;
          credit_ready[v] <= 1'b1;
        end else if (is_receiver && (donor_grant ? move_granted : move_free)) begin
          idle[v]         <= donor_grant ? receiver_with_granted : receiver_with_free;
          credit_ready[v] <= 1'b1;
        end else begin
          idle[v]         <= idle_step;
          credit_ready[v] <= ready_step;
        end
      end
    end
  end

  // Round-trip estimate
  assign rtt_error = $signed({1'b0, sample_age}) - $signed({1'b0, rtt});

  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      sample_open <= 1'b0;
      rtt         <= '0;
    end else if (sample_open) begin
      if (pulse[sample_vc]) begin
        sample_open <= 1'b0;
        rtt         <= rtt + 12'(rtt_error >>> 3);
      end
    end else if (tx_valid) begin
      sample_open <= 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (!sample_open) begin
      sample_vc  <= tx_vc;
      sample_age <= '0;
    end else if (sample_age != 12'hfff) begin
      sample_age <= sample_age + 12'd1;
    end
  end

  // Status
  always_comb begin
    vc_idle     = '0;
    vc_inflight = '0;
    vc_delay    = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      vc_idle[v]     = idle[v];
      vc_inflight[v] = inflight[v];
      vc_delay[v]    = delay[v];
    end
  end

  // Credit invariant
  logic [12:0]       credit_sum;
  logic [NUM_VC-1:0] credit_nonzero;

  always_comb begin
    credit_sum = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      credit_sum        = credit_sum + 13'(idle[v]) + 13'(inflight[v]);
      credit_nonzero[v] = idle[v] != 8'd0;
    end
  end

  assert property (@(posedge clk_link) disable iff (!link_reset_n) credit_sum == advertised_total);
  assert property (@(posedge clk_link) disable iff (!link_reset_n) credit_ready == credit_nonzero);
  assert property (@(posedge clk_link) disable iff (!link_reset_n) (grant & ~credit_ready) == '0);

endmodule
