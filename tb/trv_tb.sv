// Self-checking testbench of trevally_vcs
`timescale 1ns / 1ps

module trv_tb;
  import trv_ref_model_pkg::*;

  // Clocks and resets
  logic clk_link;
  logic clk_fab;
  logic rst_link_n;
  logic rst_fab_n;
  logic rst_cfg_n;

  // Fabric port
  logic [511:0] fab_flit;
  logic [31:0] fab_hdr;
  logic fab_valid;
  logic fab_credit;
  logic [15:0] fab_vc_credit;
  logic fab_pool_credit;

  // PHY port
  logic [511:0] phy_tx_flit;
  logic [3:0] phy_tx_vc;
  logic phy_tx_valid;
  logic [15:0] phy_credit;

  // Configuration port
  logic clk_cfg_out;
  logic [11:0] cfg_awaddr;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [11:0] cfg_araddr;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready;

  // Scan port
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_en;
  logic scan_mode;

  trevally_vcs dut (
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .fab_flit(fab_flit),
    .fab_hdr(fab_hdr),
    .fab_valid(fab_valid),
    .fab_credit(fab_credit),
    .fab_vc_credit(fab_vc_credit),
    .fab_pool_credit(fab_pool_credit),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .phy_tx_flit(phy_tx_flit),
    .phy_tx_vc(phy_tx_vc),
    .phy_tx_valid(phy_tx_valid),
    .phy_credit(phy_credit),
    .clk_cfg_out(clk_cfg_out),
    .rst_cfg_n(rst_cfg_n),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  trv_model model;
  string test_name;
  int seed;
  int failures;
  int checks;
  real link_period;
  int link_high_ps;
  int link_low_ps;
  int fab_high_ps;
  int fab_low_ps;
  int fab_phase_ps;
  bit started;

  // Random numbers (own generator, so every simulator draws the same stream)
  logic [31:0] random_state;

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low) return low;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    return 32'(random_range(0, 32'h7FFF_FFFF)) ^ (32'(random_range(0, 1)) << 31);
  endfunction

  // Only the first failures are printed, so a broken run stays readable
  task automatic fail(string message);
    failures++;
    if (failures <= 40) $display("ERROR %0t [%s] %s", $realtime, test_name, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    assert (condition) else fail(message);
  endtask

  // Clock generation
  // Both clocks have whole-picosecond phases, so the period in use is exactly the one that
  // link_period holds. Half of 909 ps as a real would round to 455 ps each way and run clk_link at
  // 910 ps, one picosecond a cycle slower than clk_fab.
  initial begin
    clk_link = 1'b0;
    #(0.25);
    forever begin
      #(link_low_ps / 1000.0);
      clk_link = 1'b1;
      #(link_high_ps / 1000.0);
      clk_link = 1'b0;
    end
  end

  // At equal periods the two clocks keep one phase for the whole run, so each run takes its own
  // clk_fab phase from its name (or +fab_phase_ps), and the runs together cross at many phases.
  initial begin
    clk_fab = 1'b0;
    #(0.137);
    #(fab_phase_ps / 1000.0);
    forever begin
      #(fab_low_ps / 1000.0);
      clk_fab = 1'b1;
      #(fab_high_ps / 1000.0);
      clk_fab = 1'b0;
    end
  end

  // Cycle counts and edge times
  longint link_cycle;
  longint fab_cycle;
  longint cfg_cycle;
  realtime last_link_edge;
  realtime last_fab_edge;
  realtime last_cfg_edge;

  always @(posedge clk_link) begin
    link_cycle <= link_cycle + 1;
    last_link_edge = $realtime;
  end

  always @(posedge clk_fab) begin
    fab_cycle <= fab_cycle + 1;
    last_fab_edge = $realtime;
  end

  always @(posedge clk_cfg_out) begin
    cfg_cycle <= cfg_cycle + 1;
    last_cfg_edge = $realtime;
  end

  // Reset synchronizers as specified: two flops, asserted at once, released on the second edge
  logic link_sync_first;
  logic link_sync;
  logic fab_in_link_first;
  logic fab_in_link;
  logic fab_sync_first;
  logic fab_sync;
  logic cfg_sync_first;
  logic cfg_sync;
  logic link_sync_previous;
  logic fab_sync_previous;
  logic cfg_sync_previous;
  logic link_logic;
  logic fab_in_link_logic;

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_sync_first <= 1'b0;
      link_sync <= 1'b0;
    end else begin
      link_sync_first <= 1'b1;
      link_sync <= link_sync_first;
    end
  end

  always @(posedge clk_link or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_in_link_first <= 1'b0;
      fab_in_link <= 1'b0;
    end else begin
      fab_in_link_first <= 1'b1;
      fab_in_link <= fab_in_link_first;
    end
  end

  always @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_sync_first <= 1'b0;
      fab_sync <= 1'b0;
    end else begin
      fab_sync_first <= 1'b1;
      fab_sync <= fab_sync_first;
    end
  end

  always @(posedge clk_cfg_out or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_sync_first <= 1'b0;
      cfg_sync <= 1'b0;
    end else begin
      cfg_sync_first <= 1'b1;
      cfg_sync <= cfg_sync_first;
    end
  end

  // The logic's copies fall only at an edge, so the logic takes a reset at the second edge after
  // the fall, and rise with the port copies
  always @(posedge clk_link) begin
    link_logic <= link_sync_first;
    fab_in_link_logic <= fab_in_link_first;
  end

  // Block reset: both domain resets seen asserted at one link edge
  int block_resets;
  int link_resets;
  longint block_reset_fab_cycle;
  longint block_reset_link_cycle;
  realtime block_reset_edge;
  int block_reset_edges;
  realtime block_reset_cfg_edge;
  int same_edge_reads;

  always @(posedge clk_link) link_sync_previous <= link_sync;

  // Link edge on which the link reset's synchronizer releases
  realtime link_release_edge;

  always @(posedge clk_link) begin
    if (rst_link_n && link_sync_first && !link_sync) link_release_edge = $realtime;
  end

  always @(posedge clk_fab) fab_sync_previous <= fab_sync;

  always @(posedge clk_cfg_out) cfg_sync_previous <= cfg_sync;

  // Fabric driver
  // It sends a flit only while it holds a FIFO slot credit and a credit of the kind in hdr[9].
  // A flit still on the pins when rst_fab_n falls is not taken, so it is sent again later.
  bit traffic_on;
  bit vc_active [NUM_VC];
  int vc_cap [NUM_VC];
  int vc_budget [NUM_VC];
  int length_min [NUM_VC];
  int length_max [NUM_VC];
  int length_script [NUM_VC][$];
  int send_percent;
  bit allow_pool;
  bit prefer_pool;
  int held_slot;
  int held_reserve [NUM_VC];
  int held_pool;
  int message_left [NUM_VC];
  int message_length [NUM_VC];
  int round_robin_next;
  bit presented;
  int presented_vc;
  bit inject_error;
  int inject_vc;
  bit inject_pool;
  logic error_on_pins;
  bit probe_fab;
  bit fab_manual;
  bit fab_pin_previous;
  int flits_in;

  // Queue write cycle of each flit from the fabric port timing (Trevally-VCS interface, section
  // Fabric port): a flit sampled at clk_fab edge F is written into the FIFO at F + 1, and into the
  // queue at the INGRESS_LINK_EDGES-th clk_link edge after that or one link cycle after the flit
  // before it, whichever is later. A link edge within 2 ps of the FIFO write leaves the order to the
  // simulator, so each flit has an early and a late cycle, which differ only then.
  localparam int INGRESS_LINK_EDGES = 5;
  bit ingress_presented;
  int ingress_presented_key;
  bit ingress_sampled;
  int ingress_sampled_key;
  longint ingress_early [int];
  longint ingress_late [int];
  longint ingress_last_early;
  longint ingress_last_late;

  function automatic int flit_key(int vc, int sequence_number);
    return vc * 65536 + sequence_number;
  endfunction

  task automatic ingress_written(int key);
    real position;
    real nearest;
    longint first_after;
    longint last_taken;
    position = ($realtime - 0.25 - link_low_ps / 1000.0) / link_period;
    nearest = $floor(position + 0.5);
    first_after = longint'($floor(position)) + 2;
    last_taken = first_after;
    if ((position - nearest) * link_period < 0.002 && (nearest - position) * link_period < 0.002) begin
      first_after = longint'(nearest) + 1;
      last_taken = longint'(nearest) + 2;
    end
    ingress_early[key] = first_after + INGRESS_LINK_EDGES - 1;
    ingress_late[key] = last_taken + INGRESS_LINK_EDGES - 1;
    if (ingress_early[key] <= ingress_last_early) ingress_early[key] = ingress_last_early + 1;
    if (ingress_late[key] <= ingress_last_late) ingress_late[key] = ingress_last_late + 1;
    ingress_last_early = ingress_early[key];
    ingress_last_late = ingress_late[key];
  endtask

  task automatic unsend(int vc);
    model.drop_last(vc);
    message_left[vc]++;
    if (vc_budget[vc] >= 0) vc_budget[vc]++;
  endtask

  // The fabric domain takes its reset at the second clk_fab edge after rst_fab_n falls, so a flit
  // sampled at the first one still goes in.
  always @(posedge clk_fab) begin
    bit taken;
    taken = rst_fab_n || fab_pin_previous;
    fab_pin_previous = rst_fab_n;
    if (ingress_sampled) ingress_written(ingress_sampled_key);
    ingress_sampled = ingress_presented && taken;
    ingress_sampled_key = ingress_presented_key;
    ingress_presented = 1'b0;
    if (!rst_fab_n) begin
      if (presented && !taken) unsend(presented_vc);
      presented = 1'b0;
      fab_valid <= 1'b0;
      error_on_pins <= 1'b0;
      held_slot = 0;
      held_pool = 0;
      for (int v = 0; v < NUM_VC; v++) held_reserve[v] = 0;
    end else if (started) begin
      int chosen;
      presented = 1'b0;
      error_on_pins <= 1'b0;
      // A block reset clears the FIFO while the fabric may still be sending
      if (fab_block_window()) begin
        for (int v = 0; v < NUM_VC; v++) model.mark_optional(v, model.outstanding(v));
      end
      held_slot += int'(fab_credit);
      held_pool += int'(fab_pool_credit);
      for (int v = 0; v < NUM_VC; v++) held_reserve[v] += int'(fab_vc_credit[v]);
      chosen = -1;
      // A flit without credit still takes a FIFO slot, which comes back at once. Without one it
      // could spend a slot that pulses in its own cycle, which the driver cannot count yet.
      if (inject_error && held_slot > 0) begin
        chosen = -2;
        inject_error = 1'b0;
        held_slot--;
        fab_hdr <= make_header(inject_vc, 1, 1'b1, inject_pool, 22'h0);
        fab_flit <= make_payload(inject_vc, 0);
        fab_valid <= 1'b1;
        error_on_pins <= 1'b1;
      end else if (traffic_on && held_slot > 0 && random_range(1, 100) <= send_percent) begin
        for (int k = 0; k < NUM_VC; k++) begin
          int v;
          v = (round_robin_next + k) % NUM_VC;
          if (chosen < 0 && vc_active[v] && vc_budget[v] != 0 && model.outstanding(v) < vc_cap[v]
              && (held_reserve[v] > 0 || (allow_pool && held_pool > 0))) begin
            chosen = v;
          end
        end
      end
      if (chosen >= 0) begin
        bit use_pool;
        bit first;
        int sequence_number;
        if (message_left[chosen] == 0) begin
          if (length_script[chosen].size() > 0) message_length[chosen] = length_script[chosen].pop_front();
          else message_length[chosen] = random_range(length_min[chosen], length_max[chosen]);
          message_left[chosen] = message_length[chosen];
        end
        first = (message_left[chosen] == message_length[chosen]);
        use_pool = allow_pool && held_pool > 0 && (prefer_pool || held_reserve[chosen] == 0);
        if (use_pool) held_pool--;
        else held_reserve[chosen]--;
        held_slot--;
        message_left[chosen]--;
        if (vc_budget[chosen] > 0) vc_budget[chosen]--;
        sequence_number = model.new_flit(chosen, link_cycle, first, message_length[chosen]);
        fab_hdr <= make_header(chosen, message_length[chosen], first, use_pool, 22'(random_word()));
        fab_flit <= make_payload(chosen, sequence_number);
        fab_valid <= 1'b1;
        presented = 1'b1;
        presented_vc = chosen;
        ingress_presented = 1'b1;
        flits_in++;
        ingress_presented_key = flit_key(chosen, sequence_number);
        round_robin_next = (chosen + 1) % NUM_VC;
      end else if (chosen == -1 && !fab_manual) begin
        fab_valid <= 1'b0;
        fab_hdr <= random_word();
        fab_flit <= {16{random_word()}};
      end
    end
  end

  function automatic bit fab_block_window();
    return block_resets > 0 && fab_cycle <= block_reset_fab_cycle + 12;
  endfunction

  // Credits must not pulse while the fabric side is in reset
  always @(posedge clk_fab) begin
    if (started && !fab_sync_previous) begin
      check(!(fab_credit || fab_pool_credit || fab_vc_credit != '0),
            "fabric credit pulse while the fabric side is in reset");
    end
  end

  // GPU model with a shared receive buffer
  int gpu_advertise [NUM_VC];
  int gpu_advertise_left [NUM_VC];
  int gpu_start;
  int gpu_delay_min;
  int gpu_delay_max;
  bit gpu_hold [NUM_VC];
  longint gpu_return_due [NUM_VC][$];
  int gpu_given [NUM_VC];
  int gpu_received [NUM_VC];
  int gpu_given_total;
  int gpu_received_total;
  int gpu_advertised_total;
  int gpu_manual [NUM_VC];
  int gpu_manual_total;
  bit gpu_check_per_vc;
  longint since_link_release;
  logic [15:0] gpu_credit;
  logic [15:0] probe_credit;
  longint credit_edge [NUM_VC];
  longint flit_edge [NUM_VC];
  int flits_out;
  int flits_out_vc [NUM_VC];
  int release_trigger_vc;
  int release_vc;
  int release_after_sequence;
  int release_amount;

  assign phy_credit = gpu_credit | probe_credit;

  // Round-robin order: consecutive flits from VC v and then a VC other than the next active one
  function automatic int next_active_vc(int vc);
    for (int k = 1; k <= NUM_VC; k++) begin
      if (vc_active[(vc + k) % NUM_VC]) return (vc + k) % NUM_VC;
    end
    return vc;
  endfunction

  bit order_check_on;
  int order_pairs;
  int order_misses;
  int previous_vc;
  longint previous_flit_cycle;

  always @(posedge clk_link) begin
    if (started && phy_tx_valid === 1'b1) begin
      if (order_check_on && previous_flit_cycle == link_cycle - 1) begin
        order_pairs++;
        if (int'(phy_tx_vc) != next_active_vc(previous_vc)) order_misses++;
      end
      previous_vc = int'(phy_tx_vc);
      previous_flit_cycle = link_cycle;
    end
  end

  // Hook for the deficit check
  bit deficit_check_on;
  int burst_vc;
  int busy_vc;
  trv_deficit_model deficit_model;

  always @(posedge clk_link) begin
    if (started) begin
      // PHY monitor
      if (!link_sync_previous) begin
        check(phy_tx_valid == 1'b0, "phy_tx_valid high while the link side is in reset");
      end
      if (phy_tx_valid) begin
        int vc;
        bit received;
        vc = int'(phy_tx_vc);
        check(phy_tx_vc < NUM_VC, $sformatf("phy_tx_vc %0d at or above NUM_VC", phy_tx_vc));
        received = model.receive(vc, phy_tx_flit);
        if (!received) fail(model.last_error);
        flits_out++;
        flits_out_vc[vc]++;
        flit_edge[vc] = link_cycle;
        if (received && deficit_check_on && (vc == burst_vc || vc == busy_vc)) begin
          bit waiting;
          bit surely;
          waiting = model.outstanding(burst_vc) > 0 || vc == burst_vc;
          surely = model.outstanding(burst_vc) > 0 && link_cycle - model.oldest_time(burst_vc) > 80;
          if (!deficit_model.grant(vc == burst_vc, model.received_first, model.received_length, waiting, surely)) begin
            fail(deficit_model.last_error);
          end
          if (vc == burst_vc && model.outstanding(burst_vc) == 0) deficit_model.burst_empty();
        end
        // GPU receive buffer
        if (rst_link_n) begin
          check(gpu_given_total - gpu_received_total > 0,
                $sformatf("flit on VC %0d with no GPU credit left (given %0d, received %0d)",
                          vc, gpu_given_total, gpu_received_total));
          if (gpu_check_per_vc) begin
            check(gpu_given[vc] - gpu_received[vc] > 0,
                  $sformatf("flit on VC %0d beyond the credits advertised on it (given %0d, received %0d)",
                            vc, gpu_given[vc], gpu_received[vc]));
          end
          gpu_received[vc]++;
          gpu_received_total++;
          gpu_return_due[vc].push_back(link_cycle + longint'(random_range(gpu_delay_min, gpu_delay_max)));
          if (vc == release_trigger_vc && payload_sequence(phy_tx_flit) >= release_after_sequence) begin
            gpu_advertise_left[release_vc] += release_amount;
            release_trigger_vc = -1;
          end
        end
      end

      // Block reset, after the flit that the TX register still showed
      if (!link_logic && !fab_in_link_logic) begin
        if (block_resets == 0 || link_cycle > block_reset_link_cycle + 1) begin
          block_resets++;
          block_reset_edge = $realtime;
          block_reset_edges = 0;
          block_reset_cfg_edge = 0;
          model.flush_all();
          model.lost_seen = 0;
          model.lost_allowance = 0;
          model.block_reset();
        end
        block_reset_link_cycle = link_cycle;
        block_reset_fab_cycle = fab_cycle;
        block_reset_edges++;
      end

      // Credits
      if (!rst_link_n) begin
        since_link_release = 0;
        gpu_credit <= '0;
        for (int v = 0; v < NUM_VC; v++) begin
          gpu_return_due[v].delete();
          gpu_given[v] = 0;
          gpu_received[v] = 0;
          gpu_advertise_left[v] = gpu_advertise[v];
        end
        gpu_given_total = 0;
        gpu_received_total = 0;
        gpu_advertised_total = 0;
        gpu_manual_total = 0;
      end else begin
        logic [15:0] pulses;
        since_link_release++;
        pulses = '0;
        for (int v = 0; v < NUM_VC; v++) begin
          if (gpu_manual[v] > 0) begin
            pulses[v] = 1'b1;
            gpu_manual[v]--;
            gpu_manual_total++;
            credit_edge[v] = link_cycle + 1;
          end else if (since_link_release >= gpu_start && gpu_advertise_left[v] > 0) begin
            pulses[v] = 1'b1;
            gpu_advertise_left[v]--;
            gpu_advertised_total++;
          end else if (!gpu_hold[v] && gpu_return_due[v].size() > 0 && gpu_return_due[v][0] <= link_cycle) begin
            pulses[v] = 1'b1;
            void'(gpu_return_due[v].pop_front());
          end
          if (pulses[v]) begin
            gpu_given[v]++;
            gpu_given_total++;
          end
        end
        gpu_credit <= pulses;
      end
    end
  end

  // Idle credits and spare count of one VC, from its ports
  // A pulse on phy_credit in cycle c counts in the update of c+1, and a flit on phy_tx in cycle t was
  // granted in t-3. Moves are not followed, so the count is right only up to the first move.
  int tracked_vc;
  int tracked_floor;
  int tracked_idle;
  longint tracked_next;
  bit tracked_accept [longint];
  bit tracked_grant [longint];
  int tracked_spare [longint];
  int tracked_receiver;
  longint receiver_first_grant;

  always @(posedge clk_link) begin
    if (started && tracked_vc >= 0) begin
      if (!link_sync) begin
        tracked_idle = 0;
        tracked_next = link_cycle + 1;
        tracked_accept.delete();
        tracked_grant.delete();
        tracked_accept[link_cycle + 1] = phy_credit[tracked_vc];
      end else begin
        tracked_accept[link_cycle + 1] = phy_credit[tracked_vc];
        if (link_cycle - 3 >= tracked_next) tracked_grant[link_cycle - 3] = phy_tx_valid && int'(phy_tx_vc) == tracked_vc;
        while (tracked_next <= link_cycle - 3) begin
          bit granted;
          bit accepted;
          granted = tracked_grant.exists(tracked_next) && tracked_grant[tracked_next];
          accepted = tracked_accept.exists(tracked_next) && tracked_accept[tracked_next];
          tracked_spare[tracked_next] = tracked_idle - tracked_floor - int'(granted);
          tracked_idle += int'(accepted) - int'(granted);
          if (tracked_grant.exists(tracked_next)) tracked_grant.delete(tracked_next);
          if (tracked_accept.exists(tracked_next)) tracked_accept.delete(tracked_next);
          tracked_next++;
        end
      end
      if (phy_tx_valid && int'(phy_tx_vc) == tracked_receiver && receiver_first_grant < 0) receiver_first_grant = link_cycle - 3;
    end
  end

  // Unknown outputs after reset
  always @(posedge clk_link) begin
    if (started && link_sync_previous) begin
      check(!$isunknown(phy_tx_valid), "phy_tx_valid unknown");
      if (phy_tx_valid === 1'b1) begin
        check(!$isunknown(phy_tx_vc), "phy_tx_vc unknown while valid");
        check(!$isunknown(phy_tx_flit), "phy_tx_flit unknown while valid");
      end
    end
  end

  always @(posedge clk_fab) begin
    if (started && fab_sync_previous) begin
      check(!$isunknown({fab_credit, fab_vc_credit, fab_pool_credit}), "fabric credit outputs unknown");
    end
  end

  always @(posedge clk_cfg_out) begin
    if (started && cfg_sync_previous) begin
      check(!$isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}), "AXI handshake outputs unknown");
      if (cfg_bvalid === 1'b1) check(!$isunknown(cfg_bresp), "cfg_bresp unknown while valid");
      if (cfg_rvalid === 1'b1) check(!$isunknown({cfg_rresp, cfg_rdata}), "cfg_rdata or cfg_rresp unknown while valid");
    end
    if (started && !cfg_sync_previous) begin
      check({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid} == '0,
            "AXI handshake output high while the configuration side is in reset");
    end
  end

  always @(posedge clk_link) begin
    if (started) check(!$isunknown(clk_cfg_out), "clk_cfg_out unknown");
    // The RTL ties scan_out low, but a stitched netlist ends its chains there
    if (started) check(!$isunknown(scan_out), "scan_out unknown");
  end

  // clk_cfg_out phases
  // Every high and low phase lasts a link period, to within half a simulator step. Test mode forwards
  // clk_link itself, so the check starts again whenever scan_mode changes.
  realtime cfg_phase_start;
  bit cfg_phase_known;
  int cfg_phases;

  always @(clk_cfg_out) begin
    if (started && scan_mode === 1'b0 && !$isunknown(clk_cfg_out)) begin
      if (cfg_phase_known) begin
        cfg_phases++;
        check($realtime - cfg_phase_start >= link_period - 0.0005,
              $sformatf("clk_cfg_out %s phase of %0.3f ns, shorter than one clk_link period", clk_cfg_out ? "low" : "high",
                        $realtime - cfg_phase_start));
      end
      cfg_phase_start = $realtime;
      cfg_phase_known = 1'b1;
    end else begin
      cfg_phase_known = 1'b0;
    end
  end

  always @(scan_mode) cfg_phase_known = 1'b0;

  // The slave takes a read's snapshot at the clk_cfg edge that ends its arready cycle
  realtime read_snapshot_time;

  always @(posedge clk_cfg_out) begin
    if (cfg_arready === 1'b1) read_snapshot_time = $realtime;
    if (block_resets > 0 && block_reset_cfg_edge == 0 && $realtime > block_reset_edge) block_reset_cfg_edge = $realtime;
  end

  function automatic longint link_cycle_at(realtime when);
    return longint'($floor((when - 0.25) / link_period)) + 1;
  endfunction

  // AXI4-Lite master
  int axi_timeout;
  int bready_delay_max;
  int rready_delay_max;
  longint write_handshake_cycle;
  longint read_handshake_cycle;
  realtime write_handshake_edge;
  longint write_response_cycle;
  realtime write_response_edge;

  // Every STATUS read is judged against the model's RSV_REFUSED, except while a write that can
  // change it is open, because the model takes a write only once its response is accepted.
  int rsv_refused_writes_open;
  int status_reads_judged;

  function automatic bit changes_rsv_refused(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address >= ADDR_RESERVE && address < ADDR_RESERVE + 12'h040) return 1'b1;
    return address == ADDR_STATUS && strobe[0] && data[STATUS_RSV_REFUSED];
  endfunction

  // Inputs change and outputs are sampled at the falling edge, half a cycle from the
  // rising edge on which the slave acts, so no simulator orders them against each other.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    int waited;
    int delay;
    bit accepted;
    bit hold_check;
    logic [1:0] held_response;
    bit response_seen;
    if (!(cfg_awvalid === 1'b1 && cfg_wvalid === 1'b1 && cfg_awaddr === address)) begin
      @(negedge clk_cfg_out);
      cfg_awaddr = address;
      cfg_awvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = strobe;
      cfg_wvalid = 1'b1;
    end
    waited = 0;
    accepted = 1'b0;
    while (!accepted && waited < axi_timeout) begin
      @(negedge clk_cfg_out);
      waited++;
      if (cfg_awready !== cfg_wready) fail("awready and wready not raised together");
      accepted = (cfg_awready === 1'b1 && cfg_wready === 1'b1);
    end
    if (!accepted) fail($sformatf("AXI write to 0x%03h not accepted", address));
    write_handshake_cycle = cfg_cycle;
    @(negedge clk_cfg_out);
    write_handshake_edge = last_cfg_edge;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 12'(random_word());
    cfg_wdata = random_word();
    delay = random_range(0, bready_delay_max);
    cfg_bready = 1'b0;
    waited = 0;
    accepted = 1'b0;
    hold_check = 1'b0;
    response_seen = 1'b0;
    while (!accepted && waited < axi_timeout) begin
      @(negedge clk_cfg_out);
      waited++;
      if (hold_check) check(cfg_bvalid === 1'b1 && cfg_bresp === held_response, "B response not held until accepted");
      hold_check = 1'b0;
      if (cfg_bvalid === 1'b1 && !response_seen) begin
        write_response_cycle = cfg_cycle;
        write_response_edge = last_cfg_edge;
        response_seen = 1'b1;
      end
      if (cfg_bvalid === 1'b1) begin
        if (delay <= 0) begin
          cfg_bready = 1'b1;
          response = cfg_bresp;
          accepted = 1'b1;
        end else begin
          delay--;
          held_response = cfg_bresp;
          hold_check = 1'b1;
        end
      end
    end
    if (!accepted) fail($sformatf("AXI write to 0x%03h got no response", address));
    @(negedge clk_cfg_out);
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int delay;
    bit accepted;
    bit hold_check;
    logic [31:0] held_data;
    logic [1:0] held_response;
    bit judged;
    logic [31:0] expected;
    logic [31:0] compare;
    if (!(cfg_arvalid === 1'b1 && cfg_araddr === address)) begin
      @(negedge clk_cfg_out);
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
    end
    waited = 0;
    accepted = 1'b0;
    while (!accepted && waited < axi_timeout) begin
      @(negedge clk_cfg_out);
      waited++;
      accepted = (cfg_arready === 1'b1);
    end
    if (!accepted) fail($sformatf("AXI read of 0x%03h not accepted", address));
    read_handshake_cycle = cfg_cycle;
    judged = accepted && address == ADDR_STATUS && rsv_refused_writes_open == 0;
    if (judged) void'(model.read(ADDR_STATUS, expected, compare));
    @(negedge clk_cfg_out);
    cfg_arvalid = 1'b0;
    cfg_araddr = 12'(random_word());
    delay = random_range(0, rready_delay_max);
    cfg_rready = 1'b0;
    waited = 0;
    accepted = 1'b0;
    hold_check = 1'b0;
    while (!accepted && waited < axi_timeout) begin
      @(negedge clk_cfg_out);
      waited++;
      if (hold_check) begin
        check(cfg_rvalid === 1'b1 && cfg_rdata === held_data && cfg_rresp === held_response,
              "R response not held until accepted");
      end
      hold_check = 1'b0;
      if (cfg_rvalid === 1'b1) begin
        if (delay <= 0) begin
          cfg_rready = 1'b1;
          data = cfg_rdata;
          response = cfg_rresp;
          accepted = 1'b1;
        end else begin
          delay--;
          held_data = cfg_rdata;
          held_response = cfg_rresp;
          hold_check = 1'b1;
        end
      end
    end
    if (!accepted) fail($sformatf("AXI read of 0x%03h got no data", address));
    if (judged && accepted) begin
      status_reads_judged++;
      check((data & compare) === (expected & compare),
            $sformatf("STATUS read 0x%08h: STATUS[6] RSV_REFUSED %b and bits [31:7] %h, expected %b and 0", data,
                      data[STATUS_RSV_REFUSED], data[31:7], expected[STATUS_RSV_REFUSED]));
    end
    @(negedge clk_cfg_out);
    cfg_rready = 1'b0;
  endtask

  task automatic config_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] expected;
    bit open;
    open = changes_rsv_refused(address, data, strobe);
    if (open) rsv_refused_writes_open++;
    axi_write(address, data, strobe, response);
    expected = model.write(address, data, strobe);
    if (open) rsv_refused_writes_open--;
    check(response === expected, $sformatf("write 0x%03h = 0x%08h strobe %b: response %0d, expected %0d",
                                           address, data, strobe, response, expected));
  endtask

  task automatic config_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response === RESP_OKAY, $sformatf("read 0x%03h: response %0d", address, response));
  endtask

  task automatic config_read_check(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] compare;
    logic [1:0] response;
    logic [1:0] expected_response;
    axi_read(address, data, response);
    expected_response = model.read(address, expected, compare);
    check(response === expected_response, $sformatf("read 0x%03h: response %0d, expected %0d",
                                                     address, response, expected_response));
    check((data & compare) === (expected & compare),
          $sformatf("read 0x%03h: 0x%08h, expected 0x%08h (bits 0x%08h)", address, data, expected, compare));
  endtask

  // Waits
  task automatic link_cycles(int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // Step away from both clock edges, so a reset never changes on an edge
  task automatic away_from_edges();
    realtime margin;
    margin = 0.04;
    for (int i = 0; i < 100; i++) begin
      realtime now;
      realtime link_next;
      realtime fab_next;
      now = $realtime;
      link_next = last_link_edge + link_period;
      fab_next = last_fab_edge + (fab_high_ps + fab_low_ps) / 1000.0;
      if (now - last_link_edge > margin && link_next - now > margin
          && now - last_fab_edge > margin && fab_next - now > margin) break;
      #(0.013);
    end
  endtask

  // Traffic settings
  task automatic traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) begin
      vc_active[v] = 1'b1;
      vc_cap[v] = 8;
      vc_budget[v] = -1;
      length_min[v] = 1;
      length_max[v] = 16;
      length_script[v].delete();
    end
    send_percent = 100;
    allow_pool = 1'b1;
    prefer_pool = 1'b0;
  endtask

  task automatic gpu_defaults(int credits, int delay_min, int delay_max);
    for (int v = 0; v < NUM_VC; v++) begin
      gpu_advertise[v] = credits;
      gpu_hold[v] = 1'b0;
      gpu_manual[v] = 0;
    end
    gpu_delay_min = delay_min;
    gpu_delay_max = delay_max;
    gpu_start = 4;
  endtask

  // Power-up: every reset low together for 40 ns
  // The resets start high and fall after 0.1 ns, so the falling edge is an event in every simulator.
  task automatic power_up();
    #(0.1);
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(8.0);
    started = 1'b1;
    #(32.0);
    away_from_edges();
    rst_link_n = 1'b1;
    #(random_range(1, 9) * 0.111);
    away_from_edges();
    rst_fab_n = 1'b1;
    #(random_range(1, 9) * 0.111);
    away_from_edges();
    rst_cfg_n = 1'b1;
    link_cycles(40);
  endtask

  // Stop the fabric and wait until every flit has left and every credit is back
  task automatic drain(int limit);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (model.outstanding_total() > 0 && waited < limit) begin
      link_cycles(16);
      waited += 16;
    end
    link_cycles(gpu_delay_max + 200);
  endtask

  task automatic check_quiescent(string where, int expected_lost);
    logic [31:0] data;
    int idle_sum;
    int flight_sum;
    int tail;
    int lost_register;
    tail = model.settle_tail();
    if (tail > 0) $display("NOTE %0t [%s] %0d flits never seen after %s", $realtime, test_name, tail, where);
    check(model.lost_seen <= model.lost_allowance,
          $sformatf("%s: %0d flits missing, at most %0d may be lost to link resets", where, model.lost_seen,
                    model.lost_allowance));
    if (expected_lost >= 0) check(model.lost_seen == expected_lost,
                                  $sformatf("%s: %0d flits lost, expected %0d", where, model.lost_seen, expected_lost));
    check(held_slot == FIFO_SLOTS, $sformatf("%s: fabric holds %0d slot credits, expected %0d", where, held_slot, FIFO_SLOTS));
    check(held_pool == model.active_pool(), $sformatf("%s: fabric holds %0d pool credits, expected %0d", where, held_pool,
                                                       model.active_pool()));
    for (int v = 0; v < NUM_VC; v++) begin
      check(held_reserve[v] == model.active_reserve[v],
            $sformatf("%s: fabric holds %0d reserve credits of VC %0d, expected %0d", where, held_reserve[v], v,
                      model.active_reserve[v]));
    end
    config_read(ADDR_LOST, data);
    lost_register = int'(data[15:0]);
    check(lost_register == model.lost_seen, $sformatf("%s: LOST reads %0d, %0d flits were lost", where, lost_register,
                                                      model.lost_seen));
    idle_sum = 0;
    flight_sum = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      config_read(ADDR_VCSTAT + 12'(4 * v), data);
      idle_sum += int'(data[7:0]);
      flight_sum += int'(data[15:8]);
      check(data[15:8] == 8'd0, $sformatf("%s: VC %0d has %0d credits in flight with nothing sent", where, v, data[15:8]));
      check(data[27:16] == 12'd0, $sformatf("%s: VC %0d empty but queueing delay %0d", where, v, data[27:16]));
      if (gpu_check_per_vc) begin
        check(int'(data[7:0]) == gpu_given[v] - gpu_received[v],
              $sformatf("%s: VC %0d holds %0d idle credits, the GPU gave %0d", where, v, data[7:0],
                        gpu_given[v] - gpu_received[v]));
      end
    end
    config_read(ADDR_ADV, data);
    check(int'(data[8:0]) == gpu_advertised_total + gpu_manual_total,
          $sformatf("%s: ADV reads %0d, the GPU advertised %0d", where, data[8:0], gpu_advertised_total + gpu_manual_total));
    check(idle_sum + flight_sum == int'(data[8:0]),
          $sformatf("%s: idle %0d plus in flight %0d differs from ADV %0d", where, idle_sum, flight_sum, data[8:0]));
    check(idle_sum == gpu_given_total - gpu_received_total,
          $sformatf("%s: bridge holds %0d credits, the GPU gave %0d", where, idle_sum,
                    gpu_given_total - gpu_received_total));
  endtask

  // Throughput over a window of link cycles, in flits per 1000 cycles
  task automatic measure(int window, output int per_kcycle, output int counts [NUM_VC]);
    int start_total;
    int start_vc [NUM_VC];
    start_total = flits_out;
    for (int v = 0; v < NUM_VC; v++) start_vc[v] = flits_out_vc[v];
    link_cycles(window);
    per_kcycle = int'((longint'(flits_out - start_total) * 1000) / window);
    for (int v = 0; v < NUM_VC; v++) counts[v] = flits_out_vc[v] - start_vc[v];
  endtask

  // Resets
  // One pin asserted, with the bench's count of link resets and the model's loss window
  task automatic assert_reset_pin(bit link);
    if (link) begin
      rst_link_n = 1'b0;
      link_resets++;
      model.link_reset();
    end else begin
      rst_fab_n = 1'b0;
    end
  endtask

  task automatic reset_fab(realtime length);
    away_from_edges();
    rst_fab_n = 1'b0;
    #(length);
    away_from_edges();
    rst_fab_n = 1'b1;
    if (probe_fab) begin
      // A flit in the first cycle after release comes while the side is still in reset
      fab_hdr = make_header(5, 1, 1'b1, 1'b1, 22'h0);
      fab_flit = make_payload(5, 0);
      fab_valid = 1'b1;
      @(posedge clk_fab);
      #(0.1);
      fab_valid = 1'b0;
    end
  endtask

  task automatic reset_link(realtime length, int probe_vc);
    away_from_edges();
    assert_reset_pin(1'b1);
    #(length);
    away_from_edges();
    rst_link_n = 1'b1;
    if (probe_vc >= 0) begin
      probe_credit[probe_vc] = 1'b1;
      @(posedge clk_link);
      #(0.1);
      probe_credit = '0;
    end
  endtask

  task automatic reset_block(realtime length);
    away_from_edges();
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    #(length);
    away_from_edges();
    rst_link_n = 1'b1;
    rst_fab_n = 1'b1;
  endtask

  // STATUS error bits
  // Response latency is counted from the write's handshake cycle (n+2) to its first cycle with
  // cfg_bvalid high: n+4 for any write that clears no ERR bit. An ERR clear sets cfg_bvalid at the
  // k-th clk_cfg edge after the handshake and responds in n+3+k, with k within the 9th to 14th
  // edge at a fixed clk_fab period and by the 16th across a block reset.
  localparam int WRITE_LATENCY = 2;
  localparam int CLEAR_EDGES_FIXED_MIN = 9;
  localparam int CLEAR_EDGES_FIXED_MAX = 14;
  localparam int CLEAR_EDGES_MAX = 16;
  int clear_latencies [int];

  // Edges of an ERR clear without metastability, from both periods. The request rises at the 2nd
  // clk_cfg edge after the handshake. Each half of the handshake then takes three clk_fab edges,
  // which end 2 to 3 clk_fab periods after the clk_cfg edge that starts them, and three clk_cfg
  // edges after that, so it spans floor(x / T_cfg) + 3 clk_cfg edges for an x in that range.
  function automatic int clear_edges_min();
    real fab_period;
    int half;
    fab_period = (fab_high_ps + fab_low_ps) / 1000.0;
    half = $rtoi($floor(2.0 * fab_period / (2.0 * link_period))) + 3;
    return 2 + 2 * half > CLEAR_EDGES_FIXED_MIN ? 2 + 2 * half : CLEAR_EDGES_FIXED_MIN;
  endfunction

  function automatic int clear_edges_max();
    real fab_period;
    int half;
    fab_period = (fab_high_ps + fab_low_ps) / 1000.0;
    half = $rtoi($floor(3.0 * fab_period / (2.0 * link_period))) + 3;
    return 2 + 2 * half < CLEAR_EDGES_FIXED_MAX ? 2 + 2 * half : CLEAR_EDGES_FIXED_MAX;
  endfunction

  // While a block reset stops clk_cfg, clk_fab runs on, so only the upper bound in running clk_cfg
  // edges holds then.
  task automatic status_write(logic [31:0] data, logic [3:0] strobe, string where);
    int latency;
    int latency_min;
    int latency_max;
    latency_min = clear_edges_min() + 1;
    latency_max = clear_edges_max() + 1;
    config_write(ADDR_STATUS, data, strobe);
    latency = int'(write_response_cycle - write_handshake_cycle);
    if (write_response_edge - write_handshake_edge > (latency - 1) * 2.0 * link_period + 0.01) begin
      latency_min = WRITE_LATENCY;
      latency_max = CLEAR_EDGES_MAX + 1;
    end
    if (strobe[0] && data[2:1] != 2'b00) begin
      clear_latencies[latency] = clear_latencies.exists(latency) ? clear_latencies[latency] + 1 : 1;
      check(latency >= latency_min && latency <= latency_max,
            $sformatf("%s: ERR clear 0x%08h responded in cycle n+%0d, expected n+%0d to n+%0d", where, data, latency + 2,
                      latency_min + 2, latency_max + 2));
    end else begin
      check(latency == WRITE_LATENCY, $sformatf("%s: STATUS write 0x%08h strobe %b responded in cycle n+%0d, expected n+%0d",
                                                where, data, strobe, latency + 2, WRITE_LATENCY + 2));
    end
  endtask

  task automatic report_clear_latencies(string label);
    string counts;
    counts = "";
    foreach (clear_latencies[latency]) counts = {counts, $sformatf(" n+%0d:%0d", latency + 2, clear_latencies[latency])};
    $display("NOTE %s: ERR clear responses by first cycle of cfg_bvalid:%s", label, counts);
    clear_latencies.delete();
  endtask

  // A STATUS read whose cfg_arvalid is first high in the cycle after a write's response was accepted
  task automatic status_read_next(output logic [31:0] data);
    logic [1:0] response;
    cfg_araddr = ADDR_STATUS;
    cfg_arvalid = 1'b1;
    axi_read(ADDR_STATUS, data, response);
    check(response === RESP_OKAY, $sformatf("STATUS read after a write: response %0d", response));
  endtask

  // VC 15 without a reserve, so a reserve flit on it always lacks its credit
  task automatic error_source_map();
    int reserves [NUM_VC];
    for (int v = 0; v < NUM_VC; v++) reserves[v] = 4;
    reserves[15] = 0;
    install_map(reserves);
    inject_vc = 15;
    inject_pool = 1'b0;
  endtask

  task automatic raise_credit_error(string where);
    logic [31:0] data;
    inject_error = 1'b1;
    fab_cycles(4);
    link_cycles(16);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b1, $sformatf("%s: ERR_CREDIT not set by a flit without credit", where));
  endtask

  // Pulses on a VC without traffic, past its 255 idle credits
  task automatic raise_credit_overflow(int vc, string where);
    logic [31:0] data;
    gpu_manual[vc] = 256;
    while (gpu_manual[vc] > 0) @(posedge clk_link);
    link_cycles(8);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_CREDIT_OVF] == 1'b1, $sformatf("%s: CREDIT_OVF not set by 256 pulses on VC %0d", where, vc));
  endtask

  // One pulse on phy_credit[vc], in the cycle after the next link edge; returns its sampling edge
  task automatic credit_pulse(int vc, output realtime sampled);
    @(posedge clk_link);
    #(0.1);
    probe_credit[vc] = 1'b1;
    @(posedge clk_link);
    sampled = $realtime;
    #(0.1);
    probe_credit[vc] = 1'b0;
  endtask

  // clk_fab period in ps, from its next low phase
  task automatic set_fab_period(int period_ps);
    @(posedge clk_fab);
    fab_high_ps = period_ps / 2;
    fab_low_ps = period_ps - period_ps / 2;
    fab_cycles(4);
  endtask

  // Edge logs while clears cross: clk_fab edges by number, clk_cfg edges, and the clk_fab edges that
  // sampled a flit without credit
  bit edge_log_on;
  realtime fab_edge_log [longint];
  realtime cfg_edge_log [$];
  longint error_log [$];

  always @(posedge clk_fab) begin
    if (edge_log_on) begin
      fab_edge_log[fab_cycle] = $realtime;
      if (error_on_pins === 1'b1 && rst_fab_n) error_log.push_back(fab_cycle);
    end
  end

  always @(posedge clk_cfg_out) begin
    if (edge_log_on) cfg_edge_log.push_back($realtime);
  end

  task automatic edge_log_start();
    fab_edge_log.delete();
    cfg_edge_log.delete();
    error_log.delete();
    edge_log_on = 1'b1;
  endtask

  // Clear edge of an ERR clear without metastability: the third clk_fab edge after the clk_cfg edge
  // that raises the request, which is the second after the handshake. A clk_fab edge within 2 ps of
  // that clk_cfg edge leaves the order to the simulator, and then the answer is -1.
  function automatic longint predicted_clear_edge(realtime handshake);
    realtime request;
    int count;
    request = -1.0;
    count = 0;
    foreach (cfg_edge_log[i]) begin
      if (request < 0 && cfg_edge_log[i] > handshake + 0.001) begin
        count++;
        if (count == 2) request = cfg_edge_log[i];
      end
    end
    if (request < 0) return -1;
    count = 0;
    foreach (fab_edge_log[index]) begin
      if (fab_edge_log[index] > request - 0.002 && fab_edge_log[index] < request + 0.002) return -1;
      if (fab_edge_log[index] > request) begin
        count++;
        if (count == 3) return index;
      end
    end
    return -1;
  endfunction

  // ERR_CREDIT clears, each against one new error swept over the crossing
  // The sweep finds the cut: the first pin edge, counted from the clear edge, whose error is kept. It
  // must be the same in every trial and at both ends of the clk_fab range, and lie between the
  // handshake and the response. An error is taken one clk_fab edge after the edge that samples its
  // flit (Trevally-VCS interface, section Errors), so the cut is the edge just before the clear edge: -1.
  int error_cut;
  bit error_cut_known;
  int error_cleared_last;

  // One trial: a new error at the given clk_fab edge into the write. Gives the error's pin edge
  // counted from the predicted clear edge, or 1000 when the edge is left to the simulator.
  task automatic error_clear_trial(int trial, string label, inout int kept_first, inout int cleared_last,
                                   output int relative);
    logic [31:0] first_read;
    logic [31:0] settled;
    longint clear_edge;
    realtime error_time;
    bit kept;
    string where;
    relative = 1000;
    where = $sformatf("%s, error %0d clk_fab edges into the write", label, trial);
    raise_credit_error(where);
    @(negedge clk_cfg_out);
    edge_log_start();
    fork
      begin
        status_write(32'h0000_0004, 4'hF, where);
        status_read_next(first_read);
      end
      begin
        @(negedge clk_cfg_out);
        repeat (trial) @(posedge clk_fab);
        #(0.05);
        inject_error = 1'b1;
      end
    join
    link_cycles(24);
    config_read(ADDR_STATUS, settled);
    edge_log_on = 1'b0;
    if (error_log.size() != 1) begin
      fail($sformatf("bench: %s: %0d flits without credit seen", where, error_log.size()));
      return;
    end
    kept = settled[STATUS_ERR_CREDIT];
    error_time = fab_edge_log[error_log[0]];
    if (error_time < write_handshake_edge) check(!kept, $sformatf("%s: error sampled before the handshake survived the clear", where));
    if (error_time > write_response_edge) check(kept, $sformatf("%s: error sampled after cfg_bvalid rose was cleared", where));
    if (!kept) begin
      check(first_read[STATUS_ERR_CREDIT] == 1'b0,
            $sformatf("%s: first read after the response shows ERR_CREDIT, which settles clear", where));
    end
    clear_edge = predicted_clear_edge(write_handshake_edge);
    if (clear_edge < 0) return;
    relative = int'(error_log[0] - clear_edge);
    if (kept && relative < kept_first) kept_first = relative;
    else if (!kept && relative > cleared_last) cleared_last = relative;
  endtask

  task automatic error_clear_sweep(int trials, string label);
    int kept_first;
    int cleared_last;
    int ambiguous;
    int trial_at [int];
    kept_first = 1000;
    cleared_last = -1000;
    ambiguous = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int relative;
      error_clear_trial(trial, label, kept_first, cleared_last, relative);
      if (relative == 1000) ambiguous++;
      else trial_at[relative] = trial;
    end
    // With clk_link unlike clk_fab the clear edge drifts against the write's start from trial to
    // trial, so a sweep can step over the two edges next to the cut. Trials then repeat next to it,
    // each from another phase, until both have been seen or 30 more have run. Edge -1 must be seen
    // in each sweep, and edge -2 in one of the two (full_queue checks that).
    for (int extra = 0; extra < 30 && !(trial_at.exists(-1) && trial_at.exists(-2)); extra++) begin
      int relative;
      int base;
      base = trial_at.exists(0) ? trial_at[0] - 1 : (trial_at.exists(-3) ? trial_at[-3] + 2 : trials / 2);
      error_clear_trial(base + extra % 3 - 1, label, kept_first, cleared_last, relative);
      if (relative == 1000) ambiguous++;
      else trial_at[relative] = base + extra % 3 - 1;
    end
    $display("NOTE %s: errors sampled from clk_fab edge %0d after the clear edge on are kept, up to edge %0d cleared (%0d trials left out)",
             label, kept_first, cleared_last, ambiguous);
    report_clear_latencies(label);
    check(trial_at.exists(-1), $sformatf("bench: %s: no trial sampled its error at the clk_fab edge before the clear edge", label));
    check(kept_first < 1000 && cleared_last > -1000, $sformatf("bench: %s: the sweep did not reach both sides of the cut", label));
    check(cleared_last < kept_first, $sformatf("%s: no single cut: an error at clk_fab edge %0d from the clear edge was kept and one at %0d cleared",
                                               label, kept_first, cleared_last));
    if (error_cut_known) begin
      check(kept_first == error_cut, $sformatf("%s: cut at clk_fab edge %0d from the clear edge, %0d at the other clk_fab period",
                                               label, kept_first, error_cut));
    end else begin
      error_cut = kept_first;
      error_cut_known = 1'b1;
    end
    check(kept_first == -1, $sformatf("%s: errors are kept from clk_fab edge %0d after the clear edge on, not from the edge just before it",
                                      label, kept_first));
    if (cleared_last > error_cleared_last) error_cleared_last = cleared_last;
  endtask

  // ERR_CREDIT clears back to back while flits without credit come at random gaps
  // A read in the first cycle after each response must be clear when no error came at or after the
  // clear edge, and set when one was taken at least four clk_cfg cycles before the read.
  task automatic error_clear_stream(int clears, string label);
    bit streaming;
    int clear_reads;
    int set_reads;
    streaming = 1'b1;
    clear_reads = 0;
    set_reads = 0;
    edge_log_start();
    fork
      begin
        while (streaming) begin
          repeat (random_range(1, 60)) @(posedge clk_fab);
          #(0.05);
          if (streaming) inject_error = 1'b1;
        end
      end
      begin
        for (int i = 0; i < clears; i++) begin
          logic [31:0] first_read;
          longint clear_edge;
          bit must_clear;
          bit must_keep;
          string where;
          where = $sformatf("%s, clear %0d", label, i);
          status_write(32'h0000_0004, 4'hF, where);
          status_read_next(first_read);
          clear_edge = predicted_clear_edge(write_handshake_edge);
          if (clear_edge >= 0 && error_cut_known) begin
            must_clear = 1'b1;
            must_keep = 1'b0;
            foreach (error_log[e]) begin
              longint taken;
              taken = error_log[e] - error_cut;
              if (error_log[e] >= clear_edge + error_cut) begin
                if (fab_edge_log[error_log[e]] < read_snapshot_time) must_clear = 1'b0;
                if (fab_edge_log.exists(taken) && fab_edge_log[taken] + 8.0 * link_period <= read_snapshot_time) must_keep = 1'b1;
              end
            end
            if (must_clear) begin
              clear_reads++;
              check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT read set with no error at or after the clear edge", where));
            end
            if (must_keep) begin
              set_reads++;
              check(first_read[STATUS_ERR_CREDIT] == 1'b1,
                    $sformatf("%s: ERR_CREDIT read clear, though an error after the clear edge was taken before the read", where));
            end
          end
          link_cycles(random_range(0, 20));
        end
        streaming = 1'b0;
      end
    join
    edge_log_on = 1'b0;
    $display("NOTE %s: %0d first reads judged clear and %0d set, among %0d errors", label, clear_reads, set_reads, error_log.size());
    report_clear_latencies(label);
    check(clear_reads > 0 && set_reads > 0, $sformatf("bench: %s: first reads not judged both ways", label));
  endtask

  // A second write presented in the cycle after an ERR clear's handshake is taken in cycle n+2,
  // n being the cycle in which the clear's response is accepted
  task automatic queued_write(logic [11:0] address, logic [31:0] data, string where);
    longint first_handshake;
    longint accepted;
    longint second_handshake;
    longint second_response;
    logic [1:0] expected;
    int waited;
    @(negedge clk_cfg_out);
    cfg_awaddr = ADDR_STATUS;
    cfg_wdata = 32'h0000_0004;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    first_handshake = -1;
    for (waited = 0; waited < axi_timeout && first_handshake < 0; waited++) begin
      @(negedge clk_cfg_out);
      if (cfg_awready === 1'b1 && cfg_wready === 1'b1) first_handshake = cfg_cycle;
    end
    void'(model.write(ADDR_STATUS, 32'h0000_0004, 4'hF));
    @(negedge clk_cfg_out);
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_bready = 1'b1;
    accepted = -1;
    second_handshake = -1;
    for (waited = 0; waited < axi_timeout && second_handshake < 0; waited++) begin
      @(negedge clk_cfg_out);
      if (accepted < 0 && cfg_bvalid === 1'b1) begin
        accepted = cfg_cycle;
        check(cfg_bresp === RESP_OKAY, $sformatf("%s: clear response %0d", where, cfg_bresp));
      end
      if (cfg_awready === 1'b1 && cfg_wready === 1'b1) second_handshake = cfg_cycle;
    end
    @(negedge clk_cfg_out);
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    expected = model.write(address, data, 4'hF);
    second_response = -1;
    for (waited = 0; waited < axi_timeout && second_response < 0; waited++) begin
      if (cfg_bvalid === 1'b1) begin
        second_response = cfg_cycle;
        check(cfg_bresp === expected, $sformatf("%s: second response %0d, expected %0d", where, cfg_bresp, expected));
      end else begin
        @(negedge clk_cfg_out);
      end
    end
    @(negedge clk_cfg_out);
    cfg_bready = 1'b0;
    check(first_handshake >= 0 && accepted >= 0 && second_handshake >= 0 && second_response >= 0,
          $sformatf("%s: a write got no handshake or no response", where));
    check(accepted - first_handshake >= clear_edges_min() + 1 && accepted - first_handshake <= clear_edges_max() + 1,
          $sformatf("%s: clear responded in cycle n+%0d", where, accepted - first_handshake + 2));
    check(second_handshake == accepted + 2,
          $sformatf("%s: second write taken %0d cycles after the clear's response was accepted, expected 2", where,
                    second_handshake - accepted));
    if (address == ADDR_STATUS && data[2:1] != 2'b00) begin
      check(second_response - second_handshake >= clear_edges_min() + 1 && second_response - second_handshake <= clear_edges_max() + 1,
            $sformatf("%s: second clear responded in cycle n+%0d", where, second_response - second_handshake + 2));
    end else begin
      check(second_response - second_handshake == WRITE_LATENCY,
            $sformatf("%s: second write responded in cycle n+%0d", where, second_response - second_handshake + 2));
    end
  endtask

  // CREDIT_OVF clears, each against one pulse past 255 swept over the write
  // The clear acts at the link edge in the middle of cycle n+4 (three link edges after the handshake),
  // and a pulse counts at the link edge after the one that samples it. So pulses sampled from the
  // edge that ends n+3 on keep the bit, and earlier ones are cleared with it.
  task automatic overflow_clear_sweep(int vc, string label);
    int kept_first;
    int cleared_last;
    kept_first = 1000;
    cleared_last = -1000;
    for (int trial = 0; trial < 14; trial++) begin
      logic [31:0] first_read;
      logic [31:0] settled;
      realtime sampled;
      int offset;
      string where;
      where = $sformatf("%s, pulse %0d link cycles into the write", label, trial);
      credit_pulse(vc, sampled);
      link_cycles(4);
      config_read(ADDR_STATUS, settled);
      check(settled[STATUS_CREDIT_OVF] == 1'b1, $sformatf("bench: %s: CREDIT_OVF not set by a pulse past 255", where));
      @(negedge clk_cfg_out);
      fork
        begin
          status_write(32'h0000_0008, 4'hF, where);
          status_read_next(first_read);
        end
        begin
          @(negedge clk_cfg_out);
          repeat (trial) @(posedge clk_link);
          credit_pulse(vc, sampled);
        end
      join
      link_cycles(8);
      config_read(ADDR_STATUS, settled);
      offset = int'($floor((sampled - write_handshake_edge) / link_period + 0.5));
      if (settled[STATUS_CREDIT_OVF]) begin
        if (offset < kept_first) kept_first = offset;
      end else begin
        if (offset > cleared_last) cleared_last = offset;
        check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: first read after the response shows CREDIT_OVF, which settles clear", where));
      end
    end
    $display("NOTE %s: pulses sampled from link edge %0d after the handshake on keep CREDIT_OVF, up to edge %0d are cleared",
             label, kept_first, cleared_last);
    check(cleared_last < kept_first,
          $sformatf("%s: no single cut: a pulse %0d link edges after the handshake kept the bit and one at %0d was cleared",
                    label, kept_first, cleared_last));
    check(kept_first == 2 && cleared_last == 1,
          $sformatf("%s: pulses from link edge %0d after the handshake keep CREDIT_OVF, expected from edge 2, the end of n+3", label, kept_first));
  endtask

  // CREDIT_OVF clears back to back while pulses past 255 come at random gaps
  // A pulse sampled at or after the edge that ends n+3 counts at or after the clear edge.
  task automatic overflow_clear_stream(int vc, int clears, string label);
    bit streaming;
    realtime pulses [$];
    int clear_reads;
    int set_reads;
    streaming = 1'b1;
    clear_reads = 0;
    set_reads = 0;
    fork
      begin
        while (streaming) begin
          realtime sampled;
          link_cycles(random_range(0, 24));
          credit_pulse(vc, sampled);
          pulses.push_back(sampled);
        end
      end
      begin
        for (int i = 0; i < clears; i++) begin
          logic [31:0] first_read;
          realtime cut;
          bit must_clear;
          bit must_keep;
          string where;
          where = $sformatf("%s, clear %0d", label, i);
          status_write(32'h0000_0008, 4'hF, where);
          status_read_next(first_read);
          cut = write_handshake_edge + 2.0 * link_period - 0.001;
          must_clear = 1'b1;
          must_keep = 1'b0;
          foreach (pulses[p]) begin
            if (pulses[p] >= cut && pulses[p] < read_snapshot_time) must_clear = 1'b0;
            if (pulses[p] >= cut && pulses[p] + 3.0 * link_period <= read_snapshot_time + 0.001) must_keep = 1'b1;
          end
          if (must_clear) begin
            clear_reads++;
            check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: CREDIT_OVF read set with no pulse at or after the clear edge", where));
          end
          if (must_keep) begin
            set_reads++;
            check(first_read[STATUS_CREDIT_OVF] == 1'b1, $sformatf("%s: CREDIT_OVF read clear after a pulse past the clear edge", where));
          end
          link_cycles(random_range(0, 12));
        end
        streaming = 1'b0;
      end
    join
    $display("NOTE %s: %0d first reads judged clear and %0d set, among %0d pulses", label, clear_reads, set_reads, pulses.size());
    check(clear_reads > 0 && set_reads > 0, $sformatf("bench: %s: first reads not judged both ways", label));
  endtask

  // An ERR clear with a reset asserted for 32 ns at an offset from the write's start (negative: the
  // reset comes first). The write must respond within its bound, counted in running clk_cfg cycles,
  // and a read in the first cycle after the response finds the cleared bits clear.
  task automatic clear_across_reset(string kind, realtime offset, logic [31:0] data, string where);
    logic [31:0] first_read;
    fork
      begin
        if (offset < 0) #(-offset);
        status_write(data, 4'hF, where);
        status_read_next(first_read);
      end
      begin
        if (offset > 0) #(offset);
        if (kind == "fab") reset_fab(32.0);
        else if (kind == "link") reset_link(32.0, -1);
        else reset_block(32.0);
      end
    join
    check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT set after the clear responded", where));
    if (data[STATUS_CREDIT_OVF]) check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: CREDIT_OVF set after the clear responded", where));
  endtask

  // An ERR clear at the pins from the moment a reset pin rises
  task automatic clear_after_reset(string kind, logic [31:0] data, string where);
    logic [31:0] first_read;
    if (kind == "fab") reset_fab(32.0);
    else if (kind == "link") reset_link(32.0, -1);
    else reset_block(32.0);
    cfg_awaddr = ADDR_STATUS;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    status_write(data, 4'hF, where);
    status_read_next(first_read);
    check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT set after the clear responded", where));
    if (data[STATUS_CREDIT_OVF]) check(first_read[STATUS_CREDIT_OVF] == 1'b0, $sformatf("%s: CREDIT_OVF set after the clear responded", where));
  endtask

  // Refused RESERVE writes
  // The RESERVE[vc] value that makes the pending sum exactly 129. Its write answers SLVERR in n+4.
  function automatic logic [31:0] refused_value(int vc);
    int others;
    others = model.pending_reserve_sum() - int'(model.registers[ADDR_RESERVE + 12'(4 * vc)][7:0]);
    return 32'(QUEUE_ENTRIES + 1 - others);
  endfunction

  task automatic refuse_reserve(int vc, string where);
    config_write(ADDR_RESERVE + 12'(4 * vc), refused_value(vc));
    check(model.rsv_refused, $sformatf("bench: %s: the model took a RESERVE write to a sum of 129", where));
    check(write_response_cycle - write_handshake_cycle == WRITE_LATENCY,
          $sformatf("%s: refused RESERVE write responded in cycle n+%0d, expected n+%0d", where,
                    write_response_cycle - write_handshake_cycle + 2, WRITE_LATENCY + 2));
  endtask

  task automatic rsv_refused_check(bit expected, string where);
    logic [31:0] data;
    check(model.rsv_refused == expected, $sformatf("bench: %s: the model holds STATUS[6] %b", where, model.rsv_refused));
    config_read(ADDR_STATUS, data);
    check(data[STATUS_RSV_REFUSED] == expected,
          $sformatf("%s: STATUS[6] reads %b, expected %b", where, data[STATUS_RSV_REFUSED], expected));
  endtask

  task automatic rsv_refused_clear(string where);
    logic [31:0] data;
    status_write(32'h0000_0040, 4'hF, where);
    status_read_next(data);
    check(data[STATUS_RSV_REFUSED] == 1'b0, $sformatf("%s: STATUS[6] still set after a write of 1", where));
  endtask

  // A STATUS read and a write whose handshakes lie apart clk_cfg edges, the read's at R = H + apart.
  // With apart of -1 or more the read's valid goes up apart + 1 cycles after the write's, and
  // earlier reads delay the write instead. Returns the measured distance.
  task automatic status_read_against_write(logic [11:0] address, logic [31:0] value, int apart,
                                           output logic [31:0] data, output longint measured);
    int write_lead;
    int read_lead;
    write_lead = apart < -1 ? -1 - apart : 0;
    read_lead = apart < -1 ? 0 : apart + 1;
    @(negedge clk_cfg_out);
    fork
      begin
        repeat (write_lead) @(negedge clk_cfg_out);
        config_write(address, value);
      end
      begin
        logic [1:0] response;
        repeat (read_lead) @(negedge clk_cfg_out);
        cfg_araddr = ADDR_STATUS;
        cfg_arvalid = 1'b1;
        axi_read(ADDR_STATUS, data, response);
        check(response === RESP_OKAY, $sformatf("STATUS read against a write: response %0d", response));
      end
    join
    measured = read_handshake_cycle - write_handshake_cycle;
  endtask

  // A refused RESERVE write at the pins from the moment a reset pin rises
  task automatic refusal_after_reset(string kind, string where);
    if (kind == "fab") reset_fab(32.0);
    else if (kind == "link") reset_link(32.0, -1);
    else reset_block(32.0);
    cfg_awaddr = ADDR_RESERVE;
    cfg_wdata = refused_value(0);
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    refuse_reserve(0, where);
    rsv_refused_check(1'b1, where);
  endtask

  // A refused RESERVE write with a reset asserted for 32 ns at an offset from the write's start
  // (negative: the reset comes first)
  task automatic refusal_across_reset(string kind, realtime offset, string where);
    fork
      begin
        if (offset < 0) #(-offset);
        config_write(ADDR_RESERVE, refused_value(0));
      end
      begin
        if (offset > 0) #(offset);
        if (kind == "fab") reset_fab(32.0);
        else if (kind == "link") reset_link(32.0, -1);
        else reset_block(32.0);
      end
    join
    rsv_refused_check(1'b1, where);
  endtask

  // Tests
  task automatic test_workload();
    int figure;
    int counts [NUM_VC];
    int flits_in_start;
    int ingress;
    gpu_defaults(15, 8, 24);
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    power_up();
    traffic_on = 1'b1;
    link_cycles(2000);
    flits_in_start = flits_in;
    measure(20000, figure, counts);
    $display("FIGURE tx_flits_per_kcycle %0d", figure);
    check(figure >= 1000, $sformatf("workload: %0d flits per 1000 link cycles, expected 1000", figure));

    // The fabric port takes a flit in every link cycle when clk_fab is at least as fast. Its count
    // runs on clk_fab edges, so a window of link cycles may cut one flit at each end.
    ingress = flits_in - flits_in_start;
    $display("NOTE workload: fabric port took %0d flits in 20000 link cycles with clk_fab at %0d ps", ingress,
             fab_high_ps + fab_low_ps);
    if (fab_high_ps + fab_low_ps <= link_high_ps + link_low_ps) begin
      check(ingress >= 20000 - 2, $sformatf("workload: fabric port took %0d flits in 20000 link cycles, expected 20000", ingress));
    end
    // Reallocation may shift shares, but no VC may starve
    for (int v = 0; v < NUM_VC; v++) begin
      check(counts[v] >= 20000 / NUM_VC / 4,
            $sformatf("workload: VC %0d sent %0d flits, equal weights give %0d", v, counts[v], 20000 / NUM_VC));
    end
    drain(20000);
    check_quiescent("workload", 0);
  endtask

  // Credit return to the first flit that it releases
  task automatic credit_latency(int vc, output int cycles);
    int count_before;
    count_before = flits_out_vc[vc];
    gpu_manual[vc] = 1;
    for (int i = 0; i < 40 && flits_out_vc[vc] == count_before; i++) @(posedge clk_link);
    #(0.001);
    cycles = int'(flit_edge[vc] - credit_edge[vc]) + 1;
    if (flits_out_vc[vc] == count_before) cycles = 99;
  endtask

  task automatic test_credit();
    int cycles;
    int worst;
    logic [31:0] data;
    gpu_defaults(0, 4, 8);
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);
    worst = 0;

    // Returns are held, so every flit waits for the one credit given to it
    for (int v = 0; v < NUM_VC; v++) gpu_hold[v] = 1'b1;

    // Credit to flit, first flit and continuation of a two-flit message
    for (int v = 0; v < NUM_VC; v++) begin
      for (int u = 0; u < NUM_VC; u++) vc_active[u] = (u == v);
      vc_budget[v] = 2;
      length_min[v] = 2;
      length_max[v] = 2;
      traffic_on = 1'b1;
      link_cycles(60);
      for (int k = 0; k < 2; k++) begin
        credit_latency(v, cycles);
        if (cycles > worst) worst = cycles;
        check(cycles <= 6, $sformatf("credit on VC %0d released its flit after %0d link cycles, at most 6", v, cycles));
        link_cycles(10);
      end
    end
    $display("FIGURE credit_to_flit_cycles %0d", worst);

    // A bypass right after the VC's last queued flit
    for (int offset = 0; offset < 16; offset++) begin
      int v;
      v = (offset * 5) % NUM_VC;
      for (int u = 0; u < NUM_VC; u++) vc_active[u] = (u == v);
      length_min[v] = 1;
      length_max[v] = 1;
      vc_budget[v] = 3;
      link_cycles(60);
      gpu_manual[v] = 4;
      link_cycles(offset / 2);
      if (offset % 2 == 1) #(link_period / 2.0);
      vc_budget[v] = 1;
      link_cycles(80);
      check(model.outstanding(v) == 0, $sformatf("bypass after queue on VC %0d: %0d flits left", v, model.outstanding(v)));
    end

    // Round-trip estimate from single flits, each alone on the link. The average moves by an
    // eighth of the difference, rounded down, so it may settle up to 7 cycles below the sample.
    for (int v = 0; v < NUM_VC; v++) gpu_hold[v] = 1'b0;
    gpu_delay_min = 30;
    gpu_delay_max = 30;
    for (int u = 0; u < NUM_VC; u++) vc_active[u] = (u == 9);
    length_min[9] = 1;
    length_max[9] = 1;
    gpu_manual[9] = 2;
    for (int i = 0; i < 40; i++) begin
      vc_budget[9] = 1;
      link_cycles(100);
    end
    config_read(ADDR_RTT, data);
    $display("NOTE round-trip estimate %0d cycles with the GPU returning after %0d", data[11:0], gpu_delay_max);
    check(data[11:0] >= 12'(gpu_delay_max - 8) && data[11:0] <= 12'(gpu_delay_max + 4),
          $sformatf("RTT reads %0d with every credit returned %0d cycles after its flit", data[11:0], gpu_delay_max));

    // Idle credit counters saturate
    traffic_on = 1'b0;
    gpu_manual[0] = 260;
    for (int v = 1; v < NUM_VC; v++) gpu_manual[v] = 20;
    link_cycles(300);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_CREDIT_OVF] == 1'b1, "CREDIT_OVF not set after 260 credits on one VC");
    config_read(ADDR_VCSTAT, data);
    check(data[7:0] == 8'd255, $sformatf("VC 0 idle credits %0d after 260 pulses, expected saturation at 255", data[7:0]));

    // ADV reads 511 once the advertised total passes it. Nothing is in flight, so every pulse
    // above is an advertisement, at least 15 x 20 + 255 - 16 of them.
    config_read(ADDR_ADV, data);
    check(data[8:0] == 9'd511, $sformatf("ADV reads %0d with over 511 credits advertised", data[8:0]));
    reset_link(32.0, -1);
    link_cycles(100);
    drain(2000);
    check_quiescent("credit", 0);

    // CREDIT_OVF clears in traffic. VC 0 has no traffic and holds 255 idle credits, so every pulse
    // on it overflows, while the other VCs stream on returned credits.
    gpu_defaults(12, 8, 30);
    reset_link(32.0, -1);
    traffic_defaults();
    vc_active[0] = 1'b0;
    traffic_on = 1'b1;
    link_cycles(100);
    raise_credit_overflow(0, "credit overflow");
    overflow_clear_sweep(0, "CREDIT_OVF clear");

    // Reads around a clear: the old value up to the edge that ends n+3, the cleared one from n+4
    for (int lead = 0; lead < 6; lead++) begin
      realtime sampled;
      logic [1:0] response;
      longint apart;
      string where;
      where = $sformatf("STATUS read with its valid from cycle n+%0d of a CREDIT_OVF clear", lead - 1);
      credit_pulse(0, sampled);
      link_cycles(6);
      @(negedge clk_cfg_out);
      fork
        status_write(32'h0000_0008, 4'hF, where);
        begin
          repeat (lead) @(negedge clk_cfg_out);
          cfg_araddr = ADDR_STATUS;
          cfg_arvalid = 1'b1;
          axi_read(ADDR_STATUS, data, response);
        end
      join
      apart = read_handshake_cycle - write_handshake_cycle;
      check(data[STATUS_CREDIT_OVF] == (apart <= 1),
            $sformatf("%s: read handshaken at the end of n+%0d returns CREDIT_OVF %b", where, apart + 2, data[STATUS_CREDIT_OVF]));
    end

    // A pulse past 255 in every cycle meets every clear edge, so CREDIT_OVF reads set throughout
    gpu_manual[0] = 200;
    link_cycles(4);
    for (int lead = 0; lead < 6; lead++) begin
      logic [1:0] response;
      string where;
      where = $sformatf("STATUS read with its valid from cycle n+%0d of a CREDIT_OVF clear, with an overflow in every cycle", lead - 1);
      @(negedge clk_cfg_out);
      fork
        status_write(32'h0000_0008, 4'hF, where);
        begin
          repeat (lead) @(negedge clk_cfg_out);
          cfg_araddr = ADDR_STATUS;
          cfg_arvalid = 1'b1;
          axi_read(ADDR_STATUS, data, response);
        end
      join
      check(data[STATUS_CREDIT_OVF] == 1'b1, $sformatf("%s: read handshaken at the end of n+%0d returns CREDIT_OVF clear", where,
                                                      read_handshake_cycle - write_handshake_cycle + 2));
    end
    check(gpu_manual[0] > 0, "bench: the overflow pulses ended before the reads");
    while (gpu_manual[0] > 0) @(posedge clk_link);
    overflow_clear_stream(0, 12, "CREDIT_OVF clears among random overflows");

    // All three bits in one write: CREDIT_OVF is clear by the response of the ERR handshake
    begin
      realtime sampled;
      credit_pulse(0, sampled);
      link_cycles(6);
    end
    status_write(32'h0000_000E, 4'hF, "clear of all three error bits");
    status_read_next(data);
    check(data[STATUS_CREDIT_OVF:STATUS_ERR_VC] == 3'b000, $sformatf("error bits %b after a clear of all three", data[3:1]));
    report_clear_latencies("credit overflow clears");
    traffic_on = 1'b0;
    drain(5000);
    reset_link(32.0, -1);
    link_cycles(100);
    drain(2000);
    check_quiescent("credit overflow clears", 0);
  endtask

  // Fill the queues, then count consecutive grants that break the round-robin order
  task automatic measure_round_robin(string label, int cycles, int min_pairs);
    fill_then_release(600);
    link_cycles(100);
    order_pairs = 0;
    order_misses = 0;
    order_check_on = 1'b1;
    link_cycles(cycles);
    order_check_on = 1'b0;
    $display("NOTE %s: %0d of %0d consecutive grants out of order", label, order_misses, order_pairs);
    check(order_pairs >= min_pairs, $sformatf("%s: only %0d back-to-back flits", label, order_pairs));
    check(order_misses * 50 <= order_pairs, $sformatf("%s: %0d of %0d consecutive grants out of order",
                                                       label, order_misses, order_pairs));
    drain(5000);
    check_quiescent(label, 0);
  endtask

  task automatic test_single_vc();
    int figure;
    int counts [NUM_VC];
    logic [31:0] data;
    gpu_defaults(0, 16, 24);
    gpu_advertise[7] = 200;
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);

    // One busy VC reaches full rate through the shared pool
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == 7);
    vc_cap[7] = 128;
    traffic_on = 1'b1;
    link_cycles(1000);
    measure(5000, figure, counts);
    $display("FIGURE single_vc_flits_per_kcycle %0d", figure);
    check(figure >= 1000, $sformatf("single VC: %0d flits per 1000 link cycles, expected 1000", figure));
    drain(5000);
    check_quiescent("single VC", 0);

    // Minimum weights with 16-flit messages
    for (int v = 0; v < NUM_VC; v++) begin
      config_write(ADDR_WEIGHT + 12'(4 * v), 32'(v % 3 == 0 ? 1 : (v % 3 == 1 ? 0 : 15)));
      config_read_check(ADDR_WEIGHT + 12'(4 * v));
    end
    gpu_defaults(15, 16, 24);
    reset_link(32.0, -1);
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) begin
      length_min[v] = 16;
      length_max[v] = 16;
    end
    traffic_on = 1'b1;
    link_cycles(1000);
    measure(5000, figure, counts);
    $display("FIGURE minimum_weight_flits_per_kcycle %0d", figure);
    check(figure >= 1000, $sformatf("minimum weights, 16-flit messages: %0d flits per 1000 link cycles, expected 1000", figure));
    drain(5000);
    check_quiescent("minimum weights", 0);

    // Every VC backlogged with one-flit messages and a quantum of 255, so the deficits rarely stop
    // a VC and the grants follow the round robin: after VC v, VC v + 1. A few pairs break the
    // order where a queue runs dry for a cycle or a round of refills ends.
    for (int v = 0; v < NUM_VC; v++) config_write(ADDR_WEIGHT + 12'(4 * v), 32'd255);
    gpu_defaults(30, 8, 16);
    reset_link(32.0, -1);
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) length_max[v] = 1;
    measure_round_robin("round robin", 5000, 4000);

    // The same with a few VCs, so the search passes over idle ones
    for (int set = 0; set < 2; set++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        vc_active[v] = (set == 0) ? (v == 2 || v == 7 || v == 13 || v == 14) : (v == 0 || v == 5 || v == 11 || v == 15);
        vc_cap[v] = 24;
      end
      measure_round_robin("round robin over four VCs", 60, 50);
    end
  endtask

  task automatic test_withheld();
    int figure;
    int counts [NUM_VC];
    gpu_defaults(15, 8, 24);
    gpu_advertise[2] = 0;
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);

    // VC 2 has no GPU credits while the others stream
    vc_cap[2] = 20;
    traffic_on = 1'b1;
    link_cycles(1500);
    measure(5000, figure, counts);
    $display("FIGURE withheld_flits_per_kcycle %0d", figure);
    check(figure >= 1000, $sformatf("one VC withheld: %0d flits per 1000 link cycles, expected 1000", figure));
    check(counts[2] == 0, $sformatf("VC 2 sent %0d flits with no GPU credit", counts[2]));

    // The GPU frees VC 2 only after a VC 3 flit sent from now on arrives
    release_vc = 2;
    release_amount = 15;
    release_after_sequence = model.next_sequence[3];
    release_trigger_vc = 3;
    link_cycles(3000);
    check(release_trigger_vc < 0, "VC 3 flit that frees VC 2 never arrived");
    drain(20000);
    check_quiescent("withheld", 0);

    // Refill must not wait on a VC that holds a positive deficit and no credits
    gpu_defaults(0, 10, 20);
    gpu_advertise[0] = 64;
    gpu_advertise[1] = 2;
    gpu_hold[1] = 1'b1;
    reset_link(32.0, -1);
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v <= 1);
    length_min[0] = 16;
    length_max[0] = 16;
    length_min[1] = 1;
    length_max[1] = 1;
    vc_cap[0] = 60;
    vc_cap[1] = 6;
    traffic_on = 1'b1;
    link_cycles(1000);
    measure(3000, figure, counts);
    $display("FIGURE refill_flits_per_kcycle %0d", figure);
    check(figure >= 1000, $sformatf("VC 1 out of credits with a positive deficit: %0d flits per 1000 link cycles", figure));
    gpu_hold[1] = 1'b0;
    drain(20000);
    check_quiescent("refill", 0);
  endtask

  // Region map for one part of a test, installed by a block reset
  task automatic install_map(int reserves [NUM_VC]);
    for (int v = 0; v < NUM_VC; v++) config_write(ADDR_RESERVE + 12'(4 * v), 32'(0));
    for (int v = 0; v < NUM_VC; v++) config_write(ADDR_RESERVE + 12'(4 * v), 32'(reserves[v]));
    reset_block(32.0);
    link_cycles(100);
    for (int v = 0; v < NUM_VC; v++) config_read_check(ADDR_ACTIVE + 12'(4 * v));
  endtask

  // Fill the queue while the GPU holds its credits, so every VC stays backlogged afterwards
  task automatic fill_then_release(int cycles);
    for (int v = 0; v < NUM_VC; v++) gpu_hold[v] = 1'b1;
    traffic_on = 1'b1;
    link_cycles(cycles);
    for (int v = 0; v < NUM_VC; v++) gpu_hold[v] = 1'b0;
  endtask

  task automatic test_shares();
    int figure;
    int counts [NUM_VC];
    int weights [4];
    int weight_sum;
    int reserves [NUM_VC];
    int refills_before;
    gpu_defaults(0, 10, 20);
    for (int v = 0; v < 4; v++) gpu_advertise[v] = 40;
    gpu_advertise[4] = 40;
    gpu_advertise[5] = 40;
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);

    // Shares follow the weights
    weights = '{16, 32, 64, 128};
    weight_sum = 240;
    for (int v = 0; v < NUM_VC; v++) reserves[v] = 1;
    reserves[0] = 16;
    reserves[1] = 20;
    reserves[2] = 24;
    reserves[3] = 40;
    install_map(reserves);
    for (int v = 0; v < 4; v++) config_write(ADDR_WEIGHT + 12'(4 * v), 32'(weights[v]));
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v < 4);
    for (int v = 0; v < 4; v++) vc_cap[v] = reserves[v];
    allow_pool = 1'b0;
    fill_then_release(300);
    link_cycles(500);
    measure(8000, figure, counts);
    check(figure >= 1000, $sformatf("shares: %0d flits per 1000 link cycles, expected 1000", figure));
    for (int v = 0; v < 4; v++) begin
      int expected;
      expected = 8000 * weights[v] / weight_sum;
      $display("NOTE VC %0d weight %0d sent %0d flits, expected %0d", v, weights[v], counts[v], expected);
      check(counts[v] >= expected - weights[v] - 48 && counts[v] <= expected + weights[v] + 48,
            $sformatf("VC %0d weight %0d sent %0d flits of 8000, expected %0d", v, weights[v], counts[v], expected));
    end

    // The same shares after a link reset and a fabric reset in mid-message. Messages run to 16
    // flits and every VC is backlogged, so both resets cut messages. The credits re-issued after
    // the fabric reset leave a standing FIFO backlog that a saturated link never drains, so the
    // queue is filled again before the shares are measured.
    reset_link(32.0, -1);
    link_cycles(300);
    reset_fab(32.0);
    link_cycles(200);
    fill_then_release(300);
    link_cycles(500);
    measure(8000, figure, counts);
    check(figure >= 1000, $sformatf("shares after resets: %0d flits per 1000 link cycles, expected 1000", figure));
    for (int v = 0; v < 4; v++) begin
      int expected;
      expected = 8000 * weights[v] / weight_sum;
      $display("NOTE after resets VC %0d weight %0d sent %0d flits, expected %0d", v, weights[v], counts[v], expected);
      check(counts[v] >= expected - weights[v] - 48 && counts[v] <= expected + weights[v] + 48,
            $sformatf("after resets VC %0d weight %0d sent %0d flits of 8000, expected %0d", v, weights[v], counts[v], expected));
    end
    drain(5000);
    check_quiescent("shares", -1);

    // A debt is kept when the queue empties
    busy_vc = 5;
    burst_vc = 4;
    for (int v = 0; v < NUM_VC; v++) reserves[v] = 1;
    reserves[burst_vc] = 34;
    reserves[busy_vc] = 64;
    install_map(reserves);
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = 1'b0;
    vc_active[busy_vc] = 1'b1;
    length_min[busy_vc] = 1;
    length_max[busy_vc] = 1;
    vc_cap[busy_vc] = 64;
    vc_cap[burst_vc] = 34;
    // The busy VC's larger quantum lets the burst VC empty with its debt before a refill
    config_write(ADDR_WEIGHT + 12'(4 * busy_vc), 32'd64);
    fill_then_release(200);
    link_cycles(100);
    deficit_model = new(64, 16);
    deficit_check_on = 1'b1;
    for (int burst = 0; burst < 30; burst++) begin
      length_script[burst_vc].delete();
      for (int i = 0; i < 15; i++) length_script[burst_vc].push_back(1);
      length_script[burst_vc].push_back(16);
      vc_budget[burst_vc] = 31;
      vc_active[burst_vc] = 1'b1;
      while (vc_budget[burst_vc] > 0) @(posedge clk_fab);
      for (int i = 0; i < 2000 && model.outstanding(burst_vc) > 0; i++) @(posedge clk_link);
      vc_active[burst_vc] = 1'b0;
      if (burst == 0) deficit_model.align_done();
      check(model.outstanding(busy_vc) > 8, $sformatf("bench: busy VC ran low (%0d flits)", model.outstanding(busy_vc)));
    end
    // Charges after a link reset in mid-message (the link has sent part of the 16-flit message),
    // then after a fabric reset in mid-message (the fabric has sent part of it)
    for (int burst = 0; burst < 5; burst++) begin
      int delivered_start;
      int waited;
      length_script[burst_vc].delete();
      for (int i = 0; i < 15; i++) length_script[burst_vc].push_back(1);
      length_script[burst_vc].push_back(16);
      delivered_start = model.delivered[burst_vc];
      vc_budget[burst_vc] = 31;
      vc_active[burst_vc] = 1'b1;
      if (burst == 0) begin
        for (waited = 0; waited < 4000 && model.delivered[burst_vc] - delivered_start < 20; waited++) @(posedge clk_link);
        check(model.delivered[burst_vc] - delivered_start >= 20, "bench: the long message never started on the link");
        reset_link(32.0, -1);
        deficit_model.link_reset();
      end else if (burst == 2) begin
        for (waited = 0; waited < 4000 && !(message_length[burst_vc] == 16 && message_left[burst_vc] > 0
                                             && message_left[burst_vc] < 12); waited++) @(posedge clk_fab);
        check(message_left[burst_vc] > 0, "bench: the fabric was not in mid-message");
        // The busy VC's queue can run dry across the reset, which the model cannot follow, so
        // the check pauses until the queue is full again and the model has re-aligned
        deficit_check_on = 1'b0;
        reset_fab(32.0);
      end else if (burst == 3) begin
        refills_before = deficit_model.refills;
        deficit_model = new(64, 16);
        deficit_check_on = 1'b1;
      end
      while (vc_budget[burst_vc] > 0) @(posedge clk_fab);
      for (int i = 0; i < 4000 && model.outstanding(burst_vc) > 0; i++) @(posedge clk_link);
      vc_active[burst_vc] = 1'b0;
      if (burst == 2) begin
        fill_then_release(200);
        link_cycles(100);
      end
      if (burst == 3) deficit_model.align_done();
    end
    deficit_check_on = 1'b0;
    $display("NOTE deficit check over %0d refills", refills_before + deficit_model.refills);
    check(refills_before + deficit_model.refills > 10, "deficit check saw too few refills");
    drain(5000);
    check_quiescent("deficit debt", -1);
    allow_pool = 1'b1;
  endtask

  task automatic test_realloc();
    logic [31:0] data;
    int moves;
    int moves_before;
    gpu_defaults(0, 5, 40);
    for (int v = 0; v < 8; v++) gpu_advertise[v] = 8;
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    power_up();
    config_write(ADDR_FLOOR, 32'h0);
    config_read_check(ADDR_FLOOR);
    config_write(ADDR_GAIN, 32'h0);
    config_write(ADDR_EPOCH, 32'd2);

    // A class scaled to zero never receives credits, so VCs 8 to 15 stay without any. VCs 0 to 7
    // keep up with their traffic, so no VC has a weighted delay and no move is made.
    for (int c = 4; c < 8; c++) config_write(ADDR_RATIO + 12'(4 * c), 32'h0);
    config_write(ADDR_CONTROL, 32'h1);
    traffic_on = 1'b1;
    link_cycles(3000);
    for (int v = 8; v < NUM_VC; v++) begin
      check(flits_out_vc[v] == 0, $sformatf("VC %0d of a class scaled to zero sent %0d flits", v, flits_out_vc[v]));
    end
    config_read(ADDR_MOVES, data);
    moves = int'(data[15:0]);
    check(moves == 0, $sformatf("%0d idle-credit moves with no weighted queueing delay anywhere", moves));

    // Moves on short epochs, many of them in the cycle of a grant to the donor
    for (int c = 4; c < 8; c++) config_write(ADDR_RATIO + 12'(4 * c), 32'h44);
    for (int phase = 0; phase < 4; phase++) begin
      moves_before = moves;
      config_write(ADDR_EPOCH, 32'(phase == 3 ? 6 : phase + 1));
      link_cycles(2000);
      config_read(ADDR_MOVES, data);
      moves = int'(data[15:0]);
      $display("NOTE epoch %0d: %0d idle-credit moves", phase == 3 ? 6 : phase + 1, moves - moves_before);
      check(moves > moves_before, $sformatf("no idle-credit move with an epoch of %0d cycles", phase == 3 ? 6 : phase + 1));
    end
    for (int v = 8; v < NUM_VC; v++) begin
      check(flits_out_vc[v] > 0, $sformatf("VC %0d got no credit from the reallocation", v));
    end
    drain(40000);
    check(model.outstanding_total() == 0, "reallocation: VCs left with flits, a VC made no progress");
    config_write(ADDR_EPOCH, 32'h0);
    link_cycles(100);
    check_quiescent("reallocation", 0);

    // Moves in the cycle of a grant to a donor that holds FLOOR + 1 idle credits. VC 4 streams
    // alone, one flit per cycle, and the GPU pays every credit back after a fixed delay, so VC 4
    // is granted and paid in every cycle and holds the same idle count at the start of each. VC 9
    // waits with no credit of its own, and a scale of 0 keeps VC 4 from receiving. FLOOR is then set
    // one below VC 4's idle count, so every tick picks VC 4 as donor and its move falls in a cycle
    // of its grant, which leaves nothing to spare.
    config_write(ADDR_EPOCH, 32'h0);
    config_write(ADDR_GAIN, 32'd0);
    config_write(ADDR_RATIO + 12'h8, 32'h40);
    config_write(ADDR_RATIO + 12'h10, 32'hF4);
    gpu_defaults(0, 8, 8);
    gpu_advertise[4] = 24;
    gpu_hold[9] = 1'b1;
    reset_link(32.0, -1);
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == 4 || v == 9);
    length_max[4] = 1;
    length_max[9] = 1;
    vc_cap[4] = 60;
    vc_cap[9] = 8;
    vc_budget[9] = 8;
    traffic_on = 1'b1;
    link_cycles(500);
    begin
      longint window_start;
      int donor_start;
      int receiver_start;
      int donor_idle;
      config_read(ADDR_VCSTAT + 12'h10, data);
      donor_idle = int'(data[7:0]);
      check(donor_idle >= 3, $sformatf("bench: streaming VC 4 holds only %0d idle credits", donor_idle));
      config_write(ADDR_FLOOR, 32'(donor_idle - 1));
      config_read(ADDR_MOVES, data);
      moves_before = int'(data[15:0]);
      window_start = link_cycle;
      donor_start = flits_out_vc[4];
      receiver_start = flits_out_vc[9];
      config_write(ADDR_EPOCH, 32'd7);
      for (int k = 0; k < 8; k++) begin
        link_cycles(400);
        config_read(ADDR_VCSTAT + 12'h10, data);
        check(int'(data[7:0]) == donor_idle, $sformatf("streaming donor VC 4 holds %0d idle credits, expected FLOOR + 1 = %0d",
                                                       data[7:0], donor_idle));
      end
      config_read(ADDR_MOVES, data);
      check(int'(data[15:0]) == moves_before,
            $sformatf("%0d moves from a donor granted with FLOOR + 1 idle credits", int'(data[15:0]) - moves_before));
      check(flits_out_vc[9] == receiver_start, "receiver VC 9 sent a flit with no spare credit anywhere");
      check(flits_out_vc[4] - donor_start >= int'(link_cycle - window_start) - 4,
            $sformatf("donor VC 4 sent %0d flits in %0d cycles, not one per cycle", flits_out_vc[4] - donor_start,
                      link_cycle - window_start));
      check(model.outstanding(9) > 0, "bench: receiver VC 9 ran out of flits");
    end

    // With the floor one lower the same donor has a credit to spare, so moves resume
    config_write(ADDR_FLOOR, 32'(int'(model.registers[ADDR_FLOOR][7:0]) - 1));
    link_cycles(200);
    config_read(ADDR_MOVES, data);
    check(int'(data[15:0]) > moves_before, "no move after FLOOR was lowered below a streaming donor");
    gpu_hold[9] = 1'b0;
    config_write(ADDR_EPOCH, 32'h0);
    drain(20000);
    check_quiescent("donor granted at its floor", 0);

    // Donor paid in the cycle before the move and granted in the move's cycle
    // VCs 4 and 5 take turns, so VC 4 is granted in every other cycle, and with one of the two GPU
    // delays its returns fall between its grants. Each trial starts from a link reset at the same
    // clk_cfg phase and makes one move from VC 4 to VC 9, and four consecutive EPOCH values put it on
    // both phases of the grants. With GAIN 0 the amount is the spare count of the move's cycle.
    config_write(ADDR_CONTROL, 32'h1);
    config_write(ADDR_GAIN, 32'd0);
    config_write(ADDR_FLOOR, 32'd2);
    config_write(ADDR_RATIO + 12'h8, 32'h00);
    config_write(ADDR_RATIO + 12'h10, 32'hF0);
    tracked_vc = 4;
    tracked_floor = 2;
    tracked_receiver = 9;
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) begin
      vc_active[v] = (v == 4 || v == 5 || v == 9);
      length_max[v] = 1;
    end
    vc_cap[4] = 40;
    vc_cap[5] = 40;
    traffic_on = 1'b1;
    for (int return_delay = 8; return_delay < 10; return_delay++) begin
      for (int step = 0; step < 4; step++) begin
        longint window_start;
        int amount;
        int expected [$];
        string where;
        where = $sformatf("move with returns after %0d cycles, EPOCH %0d", return_delay, 200 + step);
        gpu_defaults(0, return_delay, return_delay);
        gpu_advertise[4] = 16;
        gpu_advertise[5] = 16;
        gpu_hold[9] = 1'b1;
        @(posedge clk_cfg_out);
        #(0.3);
        reset_link(32.0, -1);
        link_cycles(300);
        check(model.outstanding(4) > 8 && model.outstanding(5) > 8 && model.outstanding(9) > 0,
              $sformatf("bench: %s: queues not backlogged", where));
        tracked_spare.delete();
        receiver_first_grant = -1;
        window_start = link_cycle;
        config_write(ADDR_EPOCH, 32'(200 + step));
        moves = 0;
        for (int i = 0; i < 40 && moves == 0; i++) begin
          config_read(ADDR_MOVES, data);
          moves = int'(data[15:0]);
        end
        config_write(ADDR_EPOCH, 32'h0);
        link_cycles(20);
        config_read(ADDR_MOVES, data);
        check(data[15:0] == 16'd1, $sformatf("%s: MOVES reads %0d, expected 1", where, data[15:0]));
        config_read(ADDR_VCSTAT + 12'h24, data);
        amount = int'(data[7:0]) + int'(data[15:8]);
        check(receiver_first_grant > window_start, $sformatf("bench: %s: receiver VC 9 was not granted", where));
        for (longint m = window_start; m < receiver_first_grant; m++) begin
          if (tracked_spare.exists(m) && tracked_spare[m] >= 1) begin
            if (expected.size() == 0 || !(tracked_spare[m] inside {expected})) expected.push_back(tracked_spare[m]);
          end
        end
        $display("NOTE %s: %0d credits moved, spare count %p over the cycles in which the move can fall", where, amount,
                 expected);
        check(amount inside {expected}, $sformatf("%s: %0d credits moved to VC 9, the spare count was %p", where, amount,
                                                 expected));
      end
    end
    tracked_vc = -1;
    tracked_receiver = -1;
    gpu_hold[9] = 1'b0;
    drain(20000);
    check_quiescent("move after a return in the prepare cycle", -1);
  endtask

  task automatic delay_read(int vc, output int delay);
    logic [31:0] data;
    config_read(ADDR_VCSTAT + 12'(4 * vc), data);
    delay = int'(data[27:16]);
  endtask

  // Delay of the head flit at the snapshot, against the cycles since its queue write
  task automatic delay_expected(int vc, output int low, output int high);
    int key;
    longint snapshot;
    key = flit_key(vc, model.expected_sequence[vc][0]);
    snapshot = link_cycle_at(read_snapshot_time);
    low = expected_delay(snapshot - ingress_late[key]);
    high = expected_delay(snapshot - ingress_early[key]);
  endtask

  task automatic delay_check(int vc, string where);
    int delay;
    int low;
    int high;
    longint age;
    delay_read(vc, delay);
    delay_expected(vc, low, high);
    age = link_cycle_at(read_snapshot_time) - model.oldest_time(vc);
    $display("NOTE %s: head of VC %0d aged %0d cycles at the fabric port reads delay %0d, expected %0d%s", where, vc, age,
             delay, high, low == high ? "" : $sformatf(" or %0d", low));
    check(delay >= low && delay <= high,
          $sformatf("%s: head of VC %0d reads delay %0d, expected %0d%s from its queue write", where, vc, delay, high,
                    low == high ? "" : $sformatf(" or %0d", low)));
  endtask

  task automatic test_delay_wrap();
    int delay;
    longint sent;
    longint targets [7];
    logic [31:0] data;
    int rtt_before;
    int rtt_expected;
    int first_vc;
    int count_request;
    int count_response;
    gpu_defaults(0, 5, 10);
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == 3);
    length_min[3] = 1;
    length_max[3] = 1;
    length_min[2] = 1;
    length_max[2] = 1;

    // Head delays through every way into the head: an empty list, the second entry and the fetch
    // behind it. Returns on VC 3 are held, so each flit leaves on its own credit.
    for (int v = 0; v < NUM_VC; v++) begin
      int vc;
      vc = (v + 4) % NUM_VC;
      for (int u = 0; u < NUM_VC; u++) vc_active[u] = (u == vc);
      length_min[vc] = 1;
      length_max[vc] = 1;
      gpu_hold[vc] = 1'b1;
      vc_budget[vc] = 4;
      traffic_on = 1'b1;
      link_cycles(300);
      for (int k = 0; k < 4; k++) begin
        delay_check(vc, $sformatf("queued flit %0d", k));
        gpu_manual[vc] = 1;
        link_cycles(40);
        check(model.outstanding(vc) == 3 - k, $sformatf("VC %0d holds %0d flits after %0d credits", vc, model.outstanding(vc), k + 1));
      end
      // VC 3 comes last and keeps its returns held for what follows
      if (vc != 3) gpu_hold[vc] = 1'b0;
      link_cycles(20);
    end
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == 3);

    // Four more wait past the 12-bit timestamp, and the last two reach the head through the fetch.
    // The last flit above opened a round-trip sample that no credit closes during the wait.
    // VC 2 spends its four idle credits, and its fifth flit waits with VC 3's
    vc_budget[3] = 4;
    gpu_hold[2] = 1'b1;
    vc_active[2] = 1'b1;
    vc_budget[2] = 5;
    link_cycles(20);
    sent = model.oldest_time(3);
    targets = '{100, 2000, 4040, 4125, 4200, 8300, 12400};
    foreach (targets[i]) begin
      while (link_cycle < sent + targets[i]) @(posedge clk_link);
      delay_check(3, $sformatf("head flit %0d cycles after its presentation", targets[i]));
    end
    delay_read(5, delay);
    check(delay == 0, $sformatf("empty VC 5 reads delay %0d", delay));
    config_read(ADDR_RTT, data);
    rtt_before = int'(data[11:0]);
    for (int k = 0; k < 3; k++) begin
      delay_read(3, delay);
      check(delay == DELAY_MAX, $sformatf("flit %0d of VC 3 reaches the head after the wait with delay %0d, expected %0d",
                                          k, delay, DELAY_MAX));
      gpu_manual[3] = 1;
      link_cycles(40);
      if (k == 0) begin
        // The credit closed the sample opened before the wait, which saturates
        rtt_expected = rtt_before + ((DELAY_MAX - rtt_before) >>> 3);
        config_read(ADDR_RTT, data);
        check(int'(data[11:0]) == rtt_expected, $sformatf("RTT %0d after a sample over 4095 cycles from %0d, expected %0d",
                                                          data[11:0], rtt_before, rtt_expected));
      end
    end
    delay_read(3, delay);
    check(delay == DELAY_MAX, $sformatf("last flit of VC 3 reaches the head after the wait with delay %0d", delay));

    // The saturated VCs take idle credits from the others. The weighted delays of VC 2 (scale 15,
    // saturated) and VC 3 (scale 4) tie at 4095, so VC 2 receives first.
    gpu_advertise[0] = 10;
    gpu_advertise[1] = 10;
    gpu_check_per_vc = 1'b0;
    config_write(ADDR_RATIO + 12'h4, 32'h4F);
    reset_link(32.0, -1);
    gpu_hold[2] = 1'b0;
    gpu_hold[3] = 1'b0;
    link_cycles(50);
    count_request = flits_out_vc[2];
    count_response = flits_out_vc[3];
    config_write(ADDR_EPOCH, 32'd64);
    config_write(ADDR_CONTROL, 32'h1);
    first_vc = -1;
    for (int i = 0; i < 6000 && first_vc < 0; i++) begin
      @(posedge clk_link);
      if (flits_out_vc[2] > count_request) first_vc = 2;
      else if (flits_out_vc[3] > count_response) first_vc = 3;
    end
    check(first_vc == 2, $sformatf("VC %0d received the first move, expected VC 2 on a tie of saturated weighted delays", first_vc));
    for (int i = 0; i < 6000 && model.outstanding(3) > 0; i++) @(posedge clk_link);
    check(model.outstanding(3) == 0, "VC 3 never got an idle credit from the reallocation");
    config_write(ADDR_EPOCH, 32'h0);
    drain(2000);
    check_quiescent("delay wrap", link_resets > 0 ? -1 : 0);

    // Every entry through two rollovers while third or later in its VC
    // There only the entry's own wrap count keeps its age. Entries are taken lowest first, so VC 6
    // filling the queue leaves entries 0 and 1 as its head and second. The second round puts them at
    // the end of VC 6's list, behind two flits of VC 13 that leave first.
    begin
      int reserves [NUM_VC];
      longint written;
      for (int v = 0; v < NUM_VC; v++) reserves[v] = 0;
      gpu_defaults(0, 5, 10);
      gpu_check_per_vc = 1'b1;
      install_map(reserves);
      traffic_defaults();
      for (int v = 0; v < NUM_VC; v++) begin
        vc_active[v] = 1'b0;
        length_max[v] = 1;
        gpu_hold[v] = 1'b1;
      end
      vc_cap[6] = QUEUE_ENTRIES;
      traffic_on = 1'b1;
      for (int round = 0; round < 2; round++) begin
        int flits;
        if (round == 0) begin
          vc_active[6] = 1'b1;
          vc_budget[6] = QUEUE_ENTRIES;
          while (vc_budget[6] > 0) @(posedge clk_fab);
        end else begin
          vc_active[13] = 1'b1;
          vc_budget[13] = 2;
          while (vc_budget[13] > 0) @(posedge clk_fab);
          link_cycles(40);
          vc_active[6] = 1'b1;
          vc_budget[6] = 4;
          while (vc_budget[6] > 0) @(posedge clk_fab);
          link_cycles(40);
          gpu_manual[13] = 2;
          link_cycles(40);
          check(model.outstanding(13) == 0, "bench: VC 13 did not leave the queue");
          vc_budget[6] = 2;
          while (vc_budget[6] > 0) @(posedge clk_fab);
        end
        link_cycles(40);
        flits = model.outstanding(6);
        check(flits == (round == 0 ? QUEUE_ENTRIES : 6), $sformatf("bench: VC 6 holds %0d flits in round %0d", flits, round));
        written = link_cycle;
        while (link_cycle < written + 2 * 4096 + 64) @(posedge clk_link);
        for (int k = 0; k < flits; k++) begin
          delay_read(6, delay);
          check(delay == DELAY_MAX, $sformatf("round %0d: flit %0d of VC 6 reaches the head after two timestamp rollovers with delay %0d",
                                              round, k, delay));
          gpu_manual[6] = 1;
          link_cycles(12);
        end
        check(model.outstanding(6) == 0, $sformatf("bench: VC 6 still holds %0d flits after round %0d", model.outstanding(6), round));
      end
      gpu_defaults(4, 5, 10);
      reset_link(32.0, -1);
      drain(2000);
      check_quiescent("every entry through two rollovers", -1);
    end
  endtask

  int same_cycle_accesses;
  logic [11:0] unmapped_addresses [6];

  task automatic concurrent_access(logic [11:0] address, logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] compare;
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [1:0] expected;
    void'(model.read(address, old_value, compare));
    @(negedge clk_cfg_out);
    fork
      axi_write(address, value, 4'hF, write_response);
      axi_read(address, data, read_response);
    join
    expected = model.write(address, value, 4'hF);
    check(write_response === expected, $sformatf("same-cycle write 0x%03h: response %0d", address, write_response));
    if (read_handshake_cycle <= write_handshake_cycle) begin
      check((data & compare) === (old_value & compare),
            $sformatf("read 0x%03h in the write's cycle or count_before: 0x%08h, expected old 0x%08h", address, data, old_value));
    end else begin
      void'(model.read(address, old_value, compare));
      check((data & compare) === (old_value & compare),
            $sformatf("read 0x%03h after the write: 0x%08h, expected 0x%08h", address, data, old_value));
    end
    if (read_handshake_cycle == write_handshake_cycle) same_cycle_accesses++;
  endtask


  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;
    int reserve_sum;
    int reserves [NUM_VC];
    gpu_defaults(6, 8, 16);
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    unmapped_addresses = '{12'h02C, 12'h030, 12'h060, 12'h180, 12'h800, 12'hFFC};
    bready_delay_max = 3;
    rready_delay_max = 3;
    power_up();

    // Reset values and unmapped addresses
    for (int a = 0; a < 12'h200; a += 4) begin
      if (a != ADDR_STATUS && a != ADDR_ADV && !(a >= ADDR_VCSTAT && a < ADDR_VCSTAT + 12'h040)) config_read_check(12'(a));
    end
    config_read_check(12'hFFC);
    config_read_check(12'h800);
    config_read(ADDR_STATUS, data);
    check(data[6:0] == 7'b0, $sformatf("STATUS 0x%02h after power-up", data[6:0]));
    config_read(ADDR_ADV, data);
    check(data[8:0] == 9'(6 * NUM_VC), $sformatf("ADV %0d after advertisement of %0d", data[8:0], 6 * NUM_VC));

    // Writes: full, partial strobes, read-only, unmapped
    for (int i = 0; i < 60; i++) begin
      int pick;
      logic [3:0] strobe;
      pick = random_range(0, 5);
      case (pick)
        0: address = ADDR_EPOCH;
        1: address = ADDR_GAIN;
        2: address = ADDR_FLOOR;
        3: address = ADDR_RATIO + 12'(4 * random_range(0, 7));
        4: address = ADDR_WEIGHT + 12'(4 * random_range(0, 15));
        default: address = ADDR_CONTROL;
      endcase
      strobe = (i < 20) ? 4'hF : 4'(random_range(0, 15));
      data = random_word();
      if (random_range(0, 3) == 0) data[7:0] = 8'(random_range(0, 17));
      config_write(address, data, strobe);
      config_read_check(address);
    end
    config_write(ADDR_CONTROL, 32'h0);
    foreach (unmapped_addresses[i]) begin
      config_write(unmapped_addresses[i], 32'hFFFF_FFFF);
      config_read_check(unmapped_addresses[i]);
    end
    config_write(ADDR_ID, 32'h0);
    config_write(ADDR_POOL, 32'h0);
    config_write(ADDR_ACTIVE + 12'h8, 32'h0);
    config_write(ADDR_VCSTAT + 12'h4, 32'h0);
    for (int a = 0; a < 12'h180; a += 4) begin
      if (register_kind(12'(a)) == REG_READ_WRITE || a == ADDR_ID || a == ADDR_POOL || a >= ADDR_ACTIVE) config_read_check(12'(a));
    end

    // A read and a write of one register in the same cycle
    same_cycle_accesses = 0;
    for (int i = 0; i < 8; i++) begin
      concurrent_access(ADDR_WEIGHT + 12'(4 * i), 32'(20 + i));
      concurrent_access(ADDR_EPOCH, 32'(300 + i));
    end
    check(same_cycle_accesses > 0, "no read and write were accepted in the same cycle");
    config_write(ADDR_EPOCH, 32'h0);

    // Region writes wait for the next block reset
    traffic_on = 1'b1;
    link_cycles(200);
    config_write(ADDR_RESERVE, 32'd60);
    rsv_refused_check(1'b0, "after a RESERVE write to a pending sum of 120");
    config_write(ADDR_RESERVE + 12'h4, 32'd13);
    config_read_check(ADDR_RESERVE + 12'h4);
    rsv_refused_check(1'b1, "after a RESERVE write to a pending sum of 129");
    config_write(ADDR_RESERVE + 12'h4, 32'h0000_0C00, 4'b0010);
    config_write(ADDR_RESERVE + 12'h8, 32'd12, 4'b0001);
    reserve_sum = model.pending_reserve_sum();
    check(reserve_sum == 128, $sformatf("pending region map sums to %0d", reserve_sum));
    config_read(ADDR_STATUS, data);
    check(data[STATUS_MAP_PENDING] == 1'b1, "STATUS map pending not set after a region write");
    for (int v = 0; v < NUM_VC; v++) config_read_check(ADDR_ACTIVE + 12'(4 * v));
    config_read_check(ADDR_POOL);
    link_cycles(300);
    reset_fab(32.0);
    link_cycles(300);
    reset_link(32.0, -1);
    config_read(ADDR_STATUS, data);
    link_cycles(300);
    config_read_check(ADDR_POOL);
    config_read_check(ADDR_ACTIVE);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_MAP_PENDING] == 1'b1, "map pending lost after single-domain resets");
    drain(5000);
    check_quiescent("old region map", -1);
    reset_block(32.0);
    link_cycles(100);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_MAP_PENDING] == 1'b0, "map still pending after a block reset");
    for (int v = 0; v < NUM_VC; v++) config_read_check(ADDR_ACTIVE + 12'(4 * v));
    config_read_check(ADDR_POOL);
    vc_cap[0] = 70;
    traffic_on = 1'b1;
    link_cycles(2000);
    drain(5000);
    check_quiescent("new region map", 0);

    // One VC holding every entry, and then every VC holding 8. STATUS[0] stays low after each.
    for (int v = 0; v < NUM_VC; v++) reserves[v] = 0;
    reserves[0] = QUEUE_ENTRIES;
    install_map(reserves);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_MAP_PENDING] == 1'b0, "map pending after a block reset installed 128 entries on VC 0");
    config_read_check(ADDR_POOL);
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == 0);
    vc_cap[0] = QUEUE_ENTRIES;
    traffic_on = 1'b1;
    link_cycles(1500);
    drain(5000);
    check_quiescent("one VC holds every entry", 0);
    for (int v = 0; v < NUM_VC; v++) reserves[v] = QUEUE_ENTRIES / NUM_VC;
    install_map(reserves);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_MAP_PENDING] == 1'b0, "map pending after a block reset installed 8 entries on every VC");
    config_read_check(ADDR_POOL);
    traffic_defaults();
    traffic_on = 1'b1;
    link_cycles(1500);
    drain(5000);
    check_quiescent("8 entries on every VC", 0);
    traffic_defaults();

    // STATUS writes: [3:1] and [6] are write-one-to-clear, the other bits read-only. The pool is
    // empty now, so a pool flit always lacks its credit. RSV_REFUSED is still set from the region
    // writes above.
    check(held_pool == 0, $sformatf("bench: fabric holds %0d pool credits with an empty pool", held_pool));
    inject_vc = 3;
    inject_pool = 1'b1;
    raise_credit_error("STATUS writes");
    raise_credit_overflow(15, "STATUS writes");
    config_write(ADDR_RESERVE + 12'h8, 32'd7);
    config_read(ADDR_STATUS, data);
    check(data === 32'h0000_004D,
          $sformatf("STATUS 0x%08h with map pending, ERR_CREDIT, CREDIT_OVF and RSV_REFUSED, expected 0x0000004D", data));
    begin
      logic [31:0] writes [6];
      logic [3:0] strobes [6];
      logic [31:0] expected [6];
      writes = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFF1, 32'h0000_0002, 32'h0000_0008, 32'hFFFF_FFFF};
      strobes = '{4'hF, 4'hE, 4'hF, 4'hF, 4'h1, 4'hF};
      expected = '{32'h0000_004D, 32'h0000_004D, 32'h0000_000D, 32'h0000_000D, 32'h0000_0005, 32'h0000_0001};
      foreach (writes[i]) begin
        string where;
        where = $sformatf("STATUS write 0x%08h strobe %b", writes[i], strobes[i]);
        status_write(writes[i], strobes[i], where);
        status_read_next(data);
        check(data === expected[i], $sformatf("%s: STATUS then reads 0x%08h, expected 0x%08h", where, data, expected[i]));
      end
    end
    config_write(ADDR_RESERVE + 12'h8, 32'd8);
    config_read(ADDR_STATUS, data);
    check(data === 32'h0000_0000, $sformatf("STATUS 0x%08h after the error clears and the map restored", data));
    report_clear_latencies("STATUS writes");

    // Refused RESERVE writes. The pending map sums to 128 here, so a sum of exactly 128 is written
    // again, and every refusal below takes it to 129.
    rsv_refused_check(1'b0, "after the STATUS writes");
    config_write(ADDR_RESERVE + 12'hC, 32'd7);
    config_write(ADDR_RESERVE + 12'hC, 32'd8);
    check(model.pending_reserve_sum() == QUEUE_ENTRIES, $sformatf("bench: pending map sums to %0d", model.pending_reserve_sum()));
    rsv_refused_check(1'b0, "after a RESERVE write to a pending sum of exactly 128");
    foreach (unmapped_addresses[i]) config_write(unmapped_addresses[i], 32'hFFFF_FFFF);
    config_write(12'h07C, 32'h0000_0040);
    rsv_refused_check(1'b0, "after writes to unmapped addresses");
    refuse_reserve(3, "refusal");
    config_read_check(ADDR_RESERVE + 12'hC);
    rsv_refused_check(1'b1, "after a RESERVE write to a pending sum of 129");

    // Accepted writes, unmapped ones and STATUS writes without both strobe lane 0 and data bit 6 keep it
    config_write(ADDR_RESERVE + 12'hC, 32'd2);
    rsv_refused_check(1'b1, "after an accepted RESERVE write");
    config_write(ADDR_RESERVE + 12'hC, 32'h0000_4008);
    rsv_refused_check(1'b1, "after an accepted RESERVE write to a pending sum of exactly 128");
    refuse_reserve(9, "refusal while set");
    config_write(ADDR_RESERVE + 12'h24, 32'hFFFF_FF08, 4'b0001);
    rsv_refused_check(1'b1, "after a second refusal and an accepted write");
    config_write(ADDR_RESERVE + 12'h24, 32'hFFFF_FF09, 4'b0001);
    config_read_check(ADDR_RESERVE + 12'h24);
    foreach (unmapped_addresses[i]) config_write(unmapped_addresses[i], 32'h0000_0040);
    rsv_refused_check(1'b1, "after writes to unmapped addresses");
    begin
      logic [31:0] writes [5];
      logic [3:0] strobes [5];
      writes = '{32'hFFFF_FFBF, 32'hFFFF_FFFF, 32'h0000_0040, 32'h0000_0040, 32'h0000_0000};
      strobes = '{4'hF, 4'hE, 4'h2, 4'h8, 4'hF};
      foreach (writes[i]) begin
        string where;
        where = $sformatf("STATUS write 0x%08h strobe %b", writes[i], strobes[i]);
        status_write(writes[i], strobes[i], where);
        status_read_next(data);
        check(data[STATUS_RSV_REFUSED] == 1'b1, $sformatf("%s: STATUS[6] cleared", where));
      end
    end
    begin
      logic [11:0] others [8];
      others = '{ADDR_ID, ADDR_CONTROL, ADDR_EPOCH, ADDR_FLOOR, ADDR_RATIO + 12'h8, ADDR_WEIGHT + 12'h18, ADDR_POOL,
                 ADDR_ACTIVE + 12'h18};
      foreach (others[i]) begin
        logic [31:0] kept;
        kept = model.registers.exists(others[i]) ? model.registers[others[i]] : 32'h0;
        config_write(others[i], kept | 32'h0000_0040);
        rsv_refused_check(1'b1, $sformatf("after a write of bit 6 to 0x%03h", others[i]));
        if (model.registers.exists(others[i])) config_write(others[i], kept);
      end
    end

    // Held in traffic and across the other domains' resets
    traffic_on = 1'b1;
    link_cycles(200);
    rsv_refused_check(1'b1, "in traffic");
    reset_fab(32.0);
    link_cycles(100);
    rsv_refused_check(1'b1, "after rst_fab_n alone in traffic");
    reset_link(32.0, -1);
    link_cycles(100);
    rsv_refused_check(1'b1, "after rst_link_n alone in traffic");
    reset_block(32.0);
    link_cycles(100);
    rsv_refused_check(1'b1, "after a block reset in traffic");
    drain(5000);
    check_quiescent("STATUS[6] held in traffic", -1);

    // Clears: lane 0 alone, every bit, bit 6 alone
    status_write(32'h0000_0040, 4'h1, "STATUS write 0x00000040 strobe 0001");
    status_read_next(data);
    check(data[STATUS_RSV_REFUSED] == 1'b0, "STATUS write 0x00000040 strobe 0001: STATUS[6] not cleared");
    refuse_reserve(0, "refusal before a clear of every bit");
    status_write(32'hFFFF_FFFF, 4'hF, "STATUS write 0xFFFFFFFF strobe 1111");
    status_read_next(data);
    check(data[STATUS_RSV_REFUSED] == 1'b0, "STATUS write 0xFFFFFFFF strobe 1111: STATUS[6] not cleared");
    refuse_reserve(0, "refusal before a clear");
    rsv_refused_clear("clear of STATUS[6]");
    rsv_refused_check(1'b0, "after a clear");
    config_write(ADDR_RESERVE + 12'h3C, 32'h0000_00FF);
    rsv_refused_check(1'b1, "after a RESERVE write of 255, to a pending sum of 375");
    rsv_refused_clear("clear after a RESERVE write of 255");

    // A STATUS read against a refused write: the old value up to the edge after H, 1 from H + 2
    for (int old = 0; old < 2; old++) begin
      for (int apart = -3; apart <= 4; apart++) begin
        longint measured;
        bit expected;
        string where;
        where = $sformatf("STATUS read at H%s%0d of a refused RESERVE write, STATUS[6] %0d before", apart < 0 ? "" : "+", apart, old);
        if (old) refuse_reserve(1, where);
        status_read_against_write(ADDR_RESERVE + 12'h4, refused_value(1), apart, data, measured);
        check(measured == apart, $sformatf("bench: %s: read taken at H%s%0d", where, measured < 0 ? "" : "+", measured));
        expected = measured >= 2 ? 1'b1 : old[0];
        check(data[STATUS_RSV_REFUSED] == expected,
              $sformatf("%s: STATUS[6] reads %b, expected %b", where, data[STATUS_RSV_REFUSED], expected));
        rsv_refused_clear(where);
      end
    end

    // A read whose valid is first high in the cycle in which cfg_bvalid rises
    begin
      logic [1:0] response;
      @(negedge clk_cfg_out);
      fork
        config_write(ADDR_RESERVE + 12'h4, refused_value(1));
        begin
          do @(negedge clk_cfg_out); while (cfg_bvalid !== 1'b1);
          cfg_araddr = ADDR_STATUS;
          cfg_arvalid = 1'b1;
          axi_read(ADDR_STATUS, data, response);
        end
      join
      check(data[STATUS_RSV_REFUSED] == 1'b1, "STATUS read with its valid from the cycle in which the refusal's cfg_bvalid rose: STATUS[6] clear");
      rsv_refused_clear("clear after the read from cfg_bvalid");
    end

    // A STATUS read against a clear of bit 6: the old value up to the edge after H, 0 from H + 2
    for (int apart = -1; apart <= 4; apart++) begin
      longint measured;
      string where;
      where = $sformatf("STATUS read at H%s%0d of a STATUS[6] clear", apart < 0 ? "" : "+", apart);
      refuse_reserve(2, where);
      status_read_against_write(ADDR_STATUS, 32'h0000_0040, apart, data, measured);
      check(measured == apart, $sformatf("bench: %s: read taken at H%s%0d", where, measured < 0 ? "" : "+", measured));
      check(data[STATUS_RSV_REFUSED] == (measured < 2), $sformatf("%s: STATUS[6] reads %b", where, data[STATUS_RSV_REFUSED]));
    end
    rsv_refused_check(1'b0, "after the clears");

    // Configuration reset alone in mid-traffic clears it. A refused write and a STATUS read at the
    // pins from the release are both taken at E5, so the read still returns the reset value.
    refuse_reserve(5, "refusal before a configuration reset");
    traffic_on = 1'b1;
    link_cycles(200);
    away_from_edges();
    rst_cfg_n = 1'b0;
    #(32.0);
    away_from_edges();
    rst_cfg_n = 1'b1;
    model.config_reset();
    begin
      longint release_cycle;
      logic [31:0] first_read;
      release_cycle = cfg_cycle;
      cfg_awaddr = ADDR_RESERVE;
      cfg_wdata = refused_value(0);
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      cfg_araddr = ADDR_STATUS;
      cfg_arvalid = 1'b1;
      fork
        refuse_reserve(0, "refusal from the release of rst_cfg_n");
        begin
          logic [1:0] response;
          axi_read(ADDR_STATUS, first_read, response);
        end
      join
      check(read_handshake_cycle - release_cycle == 4 && write_handshake_cycle - release_cycle == 4,
            $sformatf("read and write at the pins from the release of rst_cfg_n taken at clk_cfg edges %0d and %0d after it, expected E5",
                      read_handshake_cycle - release_cycle + 1, write_handshake_cycle - release_cycle + 1));
      check(first_read[STATUS_RSV_REFUSED] == 1'b0, "STATUS read in the first cycle after rst_cfg_n: STATUS[6] not cleared by the reset");
      rsv_refused_check(1'b1, "after a refusal in the first cycle after rst_cfg_n");
    end

    // Configuration reset in each cycle of a refused write, which may be cut: STATUS[6] reads 0 after it
    for (int step = 0; step < 6; step++) begin
      logic [31:0] first_read;
      logic [1:0] response;
      string where;
      where = $sformatf("configuration reset in cycle n+%0d of a refused RESERVE write", step);
      @(negedge clk_cfg_out);
      cfg_awaddr = ADDR_RESERVE + 12'h8;
      cfg_wdata = refused_value(2);
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      cfg_bready = 1'b1;
      rsv_refused_writes_open++;
      for (int cycle = 0; cycle < step; cycle++) begin
        @(negedge clk_cfg_out);
        if (cycle == 2) begin
          cfg_awvalid = 1'b0;
          cfg_wvalid = 1'b0;
        end
      end
      away_from_edges();
      rst_cfg_n = 1'b0;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = 1'b0;
      #(32.0);
      away_from_edges();
      rst_cfg_n = 1'b1;
      model.config_reset();
      rsv_refused_writes_open--;
      cfg_araddr = ADDR_STATUS;
      cfg_arvalid = 1'b1;
      axi_read(ADDR_STATUS, first_read, response);
      check(first_read[STATUS_RSV_REFUSED] == 1'b0, $sformatf("%s: STATUS[6] reads 1 after the reset", where));
    end

    // The other resets keep it, and a refused write in the first cycle after each sets it
    rsv_refused_check(1'b0, "before the other resets");
    refusal_after_reset("fab", "refusal from the release of rst_fab_n");
    rsv_refused_clear("clear after rst_fab_n");
    refusal_after_reset("link", "refusal from the release of rst_link_n");
    rsv_refused_clear("clear after rst_link_n");
    refusal_after_reset("block", "refusal from the release of a block reset");
    for (int step = 0; step < 5; step++) begin
      realtime offset;
      string where;
      offset = -28.0 + 8.0 * step;
      where = $sformatf("refused RESERVE write with a block reset from %0.1f ns", offset);
      rsv_refused_clear(where);
      refusal_across_reset("block", offset, where);
    end
    for (int v = 0; v < NUM_VC; v++) reserves[v] = QUEUE_ENTRIES / NUM_VC;
    install_map(reserves);
    drain(5000);
    check_quiescent("refused RESERVE writes and resets", -1);

    // Configuration reset alone in mid-traffic, then an access in its first cycle
    config_write(ADDR_RESERVE + 12'h4, 32'd1);
    for (int v = 4; v < 8; v++) config_write(ADDR_WEIGHT + 12'(4 * v), 32'd77);
    traffic_on = 1'b1;
    link_cycles(200);
    away_from_edges();
    rst_cfg_n = 1'b0;
    #(32.0);
    away_from_edges();
    rst_cfg_n = 1'b1;
    cfg_araddr = ADDR_WEIGHT + 12'h10;
    cfg_arvalid = 1'b1;
    axi_read(ADDR_WEIGHT + 12'h10, data, response);
    check(response == RESP_OKAY && data[7:0] == 8'h10,
          $sformatf("first read after configuration reset: 0x%08h response %0d, expected 0x10", data, response));
    model.config_reset();
    for (int a = 0; a < 12'h180; a += 4) begin
      if (register_kind(12'(a)) == REG_READ_WRITE || a == ADDR_POOL || a >= ADDR_ACTIVE) config_read_check(12'(a));
    end

    // Configuration reset during an ERR clear, which then gets no response, and a clear at the
    // pins from the release, taken at E3 and answered within the usual bound. A read from the
    // release shows whether the cut clear had reached its clear edge, which the reset leaves open.
    for (int step = 0; step < 6; step++) begin
      int offset;
      int waited;
      bit responded;
      longint release_cycle;
      logic [31:0] first_read;
      string where;
      offset = step * 8 / 5;
      where = $sformatf("configuration reset in cycle n+%0d of an ERR clear", offset + 3);
      raise_credit_error(where);
      @(negedge clk_cfg_out);
      cfg_awaddr = ADDR_STATUS;
      cfg_wdata = 32'h0000_0004;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      waited = 0;
      do begin
        @(negedge clk_cfg_out);
        waited++;
      end while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1) && waited < axi_timeout);
      check(waited < axi_timeout, $sformatf("%s: clear not accepted", where));
      @(negedge clk_cfg_out);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      responded = 1'b0;
      repeat (offset) begin
        @(negedge clk_cfg_out);
        if (cfg_bvalid === 1'b1) responded = 1'b1;
      end
      check(!responded, $sformatf("%s: responded before the 9th clk_cfg edge after its handshake", where));
      away_from_edges();
      rst_cfg_n = 1'b0;
      #(32.0);
      away_from_edges();
      rst_cfg_n = 1'b1;
      model.config_reset();
      release_cycle = cfg_cycle;
      cfg_awaddr = ADDR_STATUS;
      cfg_wdata = 32'h0000_0004;
      cfg_wstrb = 4'hF;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
      cfg_araddr = ADDR_STATUS;
      cfg_arvalid = 1'b1;
      fork
        status_write(32'h0000_0004, 4'hF, where);
        begin
          logic [1:0] response;
          axi_read(ADDR_STATUS, first_read, response);
          $display("NOTE %s: ERR_CREDIT %b after the release", where, first_read[STATUS_ERR_CREDIT]);
        end
      join
      check(write_handshake_cycle - release_cycle == 4,
            $sformatf("%s: clear at the pins from the release taken at clk_cfg edge %0d after it, expected E5 (sampled at E3)", where,
                      write_handshake_cycle - release_cycle + 1));
      status_read_next(first_read);
      check(first_read[STATUS_ERR_CREDIT] == 1'b0, $sformatf("%s: ERR_CREDIT set after the next clear responded", where));
    end
    report_clear_latencies("clears after configuration resets");

    // Link reset shows in STATUS and clears MOVES
    fork
      reset_link(80.0, -1);
      begin
        #(20.0);
        config_read(ADDR_STATUS, data);
        check(data[STATUS_LINK_RESET] == 1'b1, "STATUS link in reset not set during a link reset");
        config_read(ADDR_MOVES, data);
        check(data[15:0] == 16'd0, $sformatf("MOVES %0d during a link reset", data[15:0]));
      end
    join
    link_cycles(100);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_LINK_RESET] == 1'b0, "STATUS link in reset still set after release");

    // STATUS[5:4] ignore writes, high or low
    fork
      reset_link(80.0, -1);
      begin
        #(20.0);
        status_write(32'h0000_0030, 4'hF, "STATUS write during a link reset");
        status_read_next(data);
        check(data[STATUS_LINK_RESET] == 1'b1, "STATUS link in reset cleared by a write of 1");
      end
    join
    link_cycles(100);
    status_write(32'h0000_0030, 4'hF, "STATUS write after a link reset");
    status_read_next(data);
    check(data[STATUS_BLOCK_RESET:STATUS_LINK_RESET] == 2'b00, $sformatf("STATUS[5:4] %b after a write of 1 to both", data[5:4]));
    drain(5000);
    check_quiescent("configuration reset", -1);

    // In test mode clk_cfg_out is clk_link itself. Nothing is checked after this.
    scan_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_link);
      #(0.1);
      check(clk_cfg_out === 1'b1, "clk_cfg_out low after a clk_link rising edge in test mode");
      @(negedge clk_link);
      #(0.1);
      check(clk_cfg_out === 1'b0, "clk_cfg_out high after a clk_link falling edge in test mode");
    end
  endtask


  // Single-domain and block resets
  task automatic test_reset_fab();
    logic [31:0] data;
    gpu_defaults(12, 8, 30);
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    power_up();
    // STATUS[6] stays set through every fabric reset, and each STATUS read below judges it
    refuse_reserve(0, "refusal before the fabric resets");
    traffic_on = 1'b1;
    link_cycles(random_range(100, 900));
    probe_fab = 1'b1;
    for (int step = 0; step < 16; step++) begin
      @(posedge clk_fab);
      #(0.05 + step * (fab_high_ps + fab_low_ps) / 16000.0);
      reset_fab(32.0);
      link_cycles(random_range(120, 260));
    end
    probe_fab = 1'b0;
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b0, "a flit in the first cycle after a fabric reset was taken (ERR_CREDIT)");
    drain(10000);
    check_quiescent("fabric resets", 0);

    // ERR clears across fabric resets, at both ends of the clk_fab range. The reset alone keeps
    // the bit, and a clear that it meets still completes.
    error_source_map();
    traffic_on = 1'b1;
    link_cycles(200);
    raise_credit_error("fabric reset alone");
    reset_fab(32.0);
    link_cycles(40);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b1, "ERR_CREDIT cleared by a fabric reset alone");
    for (int step = 0; step < 14; step++) begin
      realtime offset;
      string where;
      if (step == 7) set_fab_period(1250);
      offset = -28.0 + 8.0 * (step % 7);
      where = $sformatf("ERR clear with a fabric reset from %0.1f ns at %s", offset, step < 7 ? "1.1 GHz" : "0.8 GHz");
      raise_credit_error(where);
      clear_across_reset("fab", offset, 32'h0000_0004, where);
      link_cycles(random_range(20, 60));
    end
    raise_credit_error("ERR clear from the end of a fabric reset");
    clear_after_reset("fab", 32'h0000_0004, "ERR clear from the end of a fabric reset");
    set_fab_period(909);
    report_clear_latencies("clears across fabric resets");
    drain(10000);
    check_quiescent("clears across fabric resets", 0);
    rsv_refused_check(1'b1, "after the fabric resets");
  endtask

  task automatic test_reset_link();
    gpu_defaults(12, 8, 30);
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    power_up();
    refuse_reserve(0, "refusal before the link resets");
    gpu_start = 1;
    traffic_on = 1'b1;
    link_cycles(random_range(100, 900));
    for (int step = 0; step < 16; step++) begin
      @(posedge clk_link);
      #(0.05 + step * link_period / 16.0);
      reset_link(32.0, step % NUM_VC);
      link_cycles(random_range(120, 260));
    end
    drain(10000);
    check_quiescent("link resets", -1);
    $display("NOTE %0d link resets lost %0d flits", link_resets, model.lost_seen);

    // ERR and CREDIT_OVF clears across link resets. VC 14 carries no traffic, so pulses on it
    // overflow. The link reset clears CREDIT_OVF itself and the ERR clear completes.
    error_source_map();
    traffic_defaults();
    vc_active[14] = 1'b0;
    traffic_on = 1'b1;
    link_cycles(200);
    for (int step = 0; step < 7; step++) begin
      realtime offset;
      string where;
      offset = -28.0 + 8.0 * step;
      where = $sformatf("clear of all error bits with a link reset from %0.1f ns", offset);
      raise_credit_error(where);
      raise_credit_overflow(14, where);
      clear_across_reset("link", offset, 32'h0000_000E, where);
      link_cycles(random_range(20, 60));
    end
    raise_credit_error("clear from the end of a link reset");
    clear_after_reset("link", 32'h0000_000E, "clear from the end of a link reset");
    report_clear_latencies("clears across link resets");
    drain(10000);
    check_quiescent("clears across link resets", -1);
    rsv_refused_check(1'b1, "after the link resets");
  endtask

  // Writable registers away from their reset values
  task automatic write_distinct_registers();
    int reserves [NUM_VC];
    reserves = '{9, 5, 14, 0, 3, 11, 1, 8, 6, 13, 2, 10, 7, 12, 15, 0};
    config_write(ADDR_CONTROL, 32'h0);
    config_write(ADDR_EPOCH, 32'h5A3C);
    config_write(ADDR_GAIN, 32'd5);
    config_write(ADDR_FLOOR, 32'h2B);
    for (int c = 0; c < 8; c++) config_write(ADDR_RATIO + 12'(4 * c), 32'(8'h10 + 8'(8'h23 * c)));
    for (int v = 0; v < NUM_VC; v++) config_write(ADDR_WEIGHT + 12'(4 * v), 32'(17 + 13 * v));
    for (int v = 0; v < NUM_VC; v++) config_write(ADDR_RESERVE + 12'(4 * v), 32'(reserves[v]));
  endtask

  task automatic check_all_registers();
    for (int a = 0; a < 12'h180; a += 4) begin
      if (register_kind(12'(a)) == REG_READ_WRITE || a == ADDR_ID || a == ADDR_POOL || a >= ADDR_ACTIVE) config_read_check(12'(a));
    end
  endtask

  // STATUS[5] at a read's snapshot edge
  // On the edge that detects the block reset a snapshot may fall on either side of the change. When
  // the link reset's synchronizer releases on that edge too, STATUS[4] must show the same side.
  task automatic check_block_status(logic [31:0] data, int count_before, string where);
    bit detected;
    realtime snapshot;
    snapshot = read_snapshot_time;
    detected = block_resets > count_before && block_reset_edge < snapshot + link_period / 2;
    if (detected && snapshot > block_reset_edge + link_period / 2) begin
      check(snapshot < block_reset_edge + 30.0, $sformatf("bench: %s: STATUS snapshot too late", where));
      check(data[STATUS_BLOCK_RESET] == 1'b1,
            $sformatf("%s: STATUS[5] low %0d link edges after the block reset was detected", where,
                      $rtoi((snapshot - block_reset_edge) / link_period + 0.5)));
    end else if (detected) begin
      if (link_release_edge > snapshot - link_period / 2 && link_release_edge < snapshot + link_period / 2) begin
        check(data[STATUS_BLOCK_RESET] == !data[STATUS_LINK_RESET],
              $sformatf("%s: STATUS[5] %b and STATUS[4] %b on the edge that both detected the block reset and released the link reset",
                        where, data[STATUS_BLOCK_RESET], data[STATUS_LINK_RESET]));
        same_edge_reads++;
      end
    end else begin
      check(data[STATUS_BLOCK_RESET] == 1'b0, $sformatf("%s: STATUS[5] high before the block reset", where));
    end
  endtask

  task automatic test_reset_block();
    gpu_defaults(12, 8, 30);
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    power_up();
    refuse_reserve(0, "refusal before the block resets");
    traffic_on = 1'b1;

    // Both resets at their minimum length over a pointer transfer
    for (int step = 0; step < 8; step++) begin
      link_cycles(random_range(100, 600));
      @(posedge clk_fab);
      #(0.05 + step * (fab_high_ps + fab_low_ps) / 8000.0);
      reset_block(32.0);
      link_cycles(60);
      drain(5000);
      check_quiescent($sformatf("block reset %0d", step), 0);
      traffic_on = 1'b1;
    end

    // A short overlap of the two resets, in both orders
    for (int order = 0; order < 4; order++) begin
      int count_before;
      count_before = block_resets;
      link_cycles(random_range(200, 600));
      away_from_edges();
      if (order % 2 == 0) rst_fab_n = 1'b0;
      else rst_link_n = 1'b0;
      #(31.5 + 0.1 * order);
      if (order % 2 == 0) rst_link_n = 1'b0;
      else rst_fab_n = 1'b0;
      #(0.5);
      if (order % 2 == 0) rst_fab_n = 1'b1;
      else rst_link_n = 1'b1;
      #(31.5);
      away_from_edges();
      rst_link_n = 1'b1;
      rst_fab_n = 1'b1;
      link_cycles(60);
      drain(5000);
      check(block_resets == count_before + 1, "bench: short overlap of the resets not seen as one block reset");
      check_quiescent($sformatf("reset overlap %0d", order), 0);
      traffic_on = 1'b1;
    end

    // The fabric reset pulses twice inside one link reset, the second time while the link side
    // still sees the first acknowledge
    link_cycles(300);
    away_from_edges();
    assert_reset_pin(1'b1);
    #(8.0);
    away_from_edges();
    rst_fab_n = 1'b0;
    #(32.0);
    away_from_edges();
    rst_fab_n = 1'b1;
    #(12.0);
    away_from_edges();
    rst_fab_n = 1'b0;
    #(32.0);
    away_from_edges();
    rst_fab_n = 1'b1;
    #(8.0);
    away_from_edges();
    rst_link_n = 1'b1;
    link_cycles(60);
    drain(5000);
    check_quiescent("two fabric resets in one link reset", -1);
    traffic_on = 1'b1;

    // Near misses: one pin rises 0 to 4 link periods before the other falls. Within about two link
    // cycles the synchronized copies still overlap and both sides clear together, and beyond that
    // each side takes its own reset. A changed pending map shows at ACTIVE which of the two happened.
    for (int order = 0; order < 2; order++) begin
      for (int step = 0; step < 10; step++) begin
        realtime spacing;
        int count_before;
        bit block_seen;
        logic [31:0] data;
        spacing = step * 0.45 * link_period;
        config_write(ADDR_RESERVE, 32'(model.active_reserve[0] == 4 ? 5 : 4));
        count_before = block_resets;
        link_cycles(random_range(200, 500));
        away_from_edges();
        assert_reset_pin(order == 0);
        #(32.0);
        away_from_edges();
        if (order == 0) rst_link_n = 1'b1;
        else rst_fab_n = 1'b1;
        #(spacing);
        away_from_edges();
        assert_reset_pin(order != 0);
        #(32.0);
        away_from_edges();
        if (order == 0) rst_fab_n = 1'b1;
        else rst_link_n = 1'b1;
        link_cycles(60);
        drain(5000);
        block_seen = block_resets > count_before;
        $display("NOTE near miss, %s first, %0.2f ns apart: %s", order == 0 ? "rst_link_n" : "rst_fab_n", spacing,
                 block_seen ? "block reset" : "separate resets");
        if (step == 0) check(block_seen, "bench: pins meeting at one instant not seen as a block reset");
        if (step == 9) check(!block_seen, "bench: pins 4 link periods apart seen as a block reset");
        check_quiescent($sformatf("near miss %0d.%0d", order, step), -1);
        config_read_check(ADDR_ACTIVE);
        config_read_check(ADDR_POOL);
        config_read(ADDR_STATUS, data);
        check(data[STATUS_MAP_PENDING] == model.map_pending(),
              $sformatf("near miss %0d.%0d: STATUS map pending %0d, expected %0d", order, step, data[STATUS_MAP_PENDING],
                        model.map_pending()));
        traffic_on = 1'b1;
      end
    end

    // Every reset together, which clears STATUS[6] with the configuration reset
    rsv_refused_check(1'b1, "after block resets and near misses");
    link_cycles(300);
    away_from_edges();
    rst_cfg_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_link_n = 1'b0;
    // The block reset copies the pending map as the configuration reset has left it
    model.config_reset();
    #(32.0);
    away_from_edges();
    rst_cfg_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_link_n = 1'b1;
    link_cycles(100);
    drain(5000);
    check_quiescent("all resets", 0);
    rsv_refused_check(1'b0, "after every reset together");
    refuse_reserve(0, "refusal after every reset together");

    // Block resets starting on and between every clk_link edge of a clk_cfg period
    // The second pin falls the given time after a clk_cfg_out rising edge, in both orders, while a
    // WEIGHT write is in flight. The phase monitor judges clk_cfg_out, and every register must keep
    // its value or take the write.
    write_distinct_registers();
    check_all_registers();
    for (int order = 0; order < 2; order++) begin
      realtime offsets [20];
      real periods [20];
      realtime nudges [20];
      periods = '{0.0, 0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875, 1.0,
                  1.0, 1.0, 1.125, 1.25, 1.375, 1.5, 1.625, 1.75, 1.875, 2.0};
      nudges = '{0.0, 0.001, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -0.001,
                 0.0, 0.001, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -0.001};
      foreach (offsets[i]) offsets[i] = periods[i] * link_period + nudges[i];
      foreach (offsets[i]) begin
        int count_before;
        count_before = block_resets;
        @(posedge clk_cfg_out);
        #(0.3);
        assert_reset_pin(order != 0);
        fork
          config_write(ADDR_WEIGHT + 12'(4 * (i % NUM_VC)), 32'(100 + 20 * order + i));
          begin
            repeat (2) @(posedge clk_cfg_out);
            #(offsets[i]);
            assert_reset_pin(order == 0);
            #(32.0);
            away_from_edges();
            rst_link_n = 1'b1;
            rst_fab_n = 1'b1;
          end
        join
        link_cycles(40);
        check(block_resets == count_before + 1,
              $sformatf("bench: block reset %0.3f ns after a clk_cfg edge not seen as one", offsets[i]));
      end
    end
    check_all_registers();
    traffic_on = 1'b1;
    link_cycles(1000);
    drain(5000);
    check_quiescent("block resets at every clk_cfg phase", -1);

    // STATUS reads around a block reset seen at one link edge
    // One pin rises 0.2 link periods after a clk_link edge and the other falls 0.3 or 0.7 periods
    // after that edge, so the logic's two copies overlap at exactly one edge. The read's
    // handshake is swept over four clk_cfg edges and both clk_cfg phases, so one read lands on the
    // first clk_cfg edge after it.
    begin
      int first_edge_reads;
      first_edge_reads = 0;
      for (int order = 0; order < 2; order++) begin
        for (int shift = 0; shift < 2; shift++) begin
          for (int lead = 0; lead < 4; lead++) begin
            for (int late = 0; late < 2; late++) begin
              int count_before;
              logic [31:0] data;
              logic [1:0] response;
              string where;
              where = $sformatf("one-edge block reset, order %0d shift %0d lead %0d late %0d", order, shift, lead, late);
              count_before = block_resets;
              away_from_edges();
              assert_reset_pin(order != 0);
              #(28.0);
              @(posedge clk_cfg_out);
              fork
                begin
                  #((8.2 + shift) * link_period);
                  if (order == 0) rst_fab_n = 1'b1;
                  else rst_link_n = 1'b1;
                  #((0.1 + 0.4 * late) * link_period);
                  assert_reset_pin(order == 0);
                  #(32.0);
                  away_from_edges();
                  rst_link_n = 1'b1;
                  rst_fab_n = 1'b1;
                end
                begin
                  repeat (4 - lead) @(negedge clk_cfg_out);
                  cfg_araddr = ADDR_STATUS;
                  cfg_arvalid = 1'b1;
                  axi_read(ADDR_STATUS, data, response);
                  check(response === RESP_OKAY, $sformatf("%s: STATUS read response %0d", where, response));
                  check_block_status(data, count_before, where);
                  if (block_resets > count_before && read_snapshot_time == block_reset_cfg_edge) first_edge_reads++;
                end
              join
              link_cycles(40);
              check(block_resets == count_before + 1, $sformatf("bench: %s not seen as a block reset", where));
              check(block_reset_edges == 1, $sformatf("bench: %s seen at %0d link edges", where, block_reset_edges));
            end
          end
        end
      end
      $display("NOTE %0d STATUS reads on the first clk_cfg edge after a one-edge block reset, %0d on the edge that detected it",
               first_edge_reads, same_edge_reads);
      check(first_edge_reads > 0, "bench: no STATUS read on the first clk_cfg edge after a one-edge block reset");
    end
    check_all_registers();
    traffic_on = 1'b1;
    link_cycles(1000);
    drain(5000);
    check_quiescent("one-edge block resets", -1);

    // ERR clears across block resets, which stop clk_cfg and clear both bits whatever the mask.
    // The write responds once clk_cfg runs again, within its bound in running clk_cfg cycles.
    // With the reset first, the clear is at the pins in the first clk_cfg cycle after it.
    error_source_map();
    traffic_on = 1'b1;
    link_cycles(200);
    // Only the block clear can take ERR_CREDIT from an ERR_VC clear, so those resets fall well
    // before the earliest response.
    for (int step = 0; step < 12; step++) begin
      realtime offset;
      bit vc_mask;
      string where;
      offset = step < 2 ? -28.0 + 16.0 * step : 3.0 * (step - 2);
      vc_mask = step % 2 == 1 && offset <= 12.0;
      where = $sformatf("%s clear with a block reset from %0.1f ns", vc_mask ? "ERR_VC" : "ERR_CREDIT", offset);
      raise_credit_error(where);
      clear_across_reset("block", offset, vc_mask ? 32'h0000_0002 : 32'h0000_0004, where);
      link_cycles(random_range(20, 60));
    end
    raise_credit_error("clear from the end of a block reset");
    clear_after_reset("block", 32'h0000_0004, "clear from the end of a block reset");
    report_clear_latencies("clears across block resets");
    drain(5000);
    check_quiescent("clears across block resets", -1);
    $display("NOTE %0d block resets, %0d clk_cfg_out phases judged", block_resets, cfg_phases);
  endtask

  task automatic test_full_queue();
    logic [31:0] data;
    gpu_defaults(1, 40, 60);
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);

    // Stream through a full queue under GPU back-pressure
    for (int v = 0; v < NUM_VC; v++) vc_cap[v] = 64;
    traffic_on = 1'b1;
    link_cycles(3000);
    check(model.outstanding_total() >= QUEUE_ENTRIES - 4, $sformatf("queue not full: %0d flits held",
                                                                 model.outstanding_total()));

    // A flit with no credit of its kind is dropped and flagged
    for (int v = 0; v < NUM_VC; v++) gpu_hold[v] = 1'b1;
    link_cycles(400);
    traffic_on = 1'b0;
    link_cycles(200);
    check(held_pool == 0, $sformatf("fabric still holds %0d pool credits with the queue full", held_pool));
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT set count_before any bad flit");
    inject_vc = 6;
    inject_pool = 1'b1;
    inject_error = 1'b1;
    link_cycles(50);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b1, "ERR_CREDIT not set by a pool flit sent with no pool credit");
    for (int v = 0; v < NUM_VC; v++) gpu_hold[v] = 1'b0;
    drain(20000);
    check_quiescent("full queue", 0);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b1, "ERR_CREDIT not sticky");
    reset_block(32.0);
    link_cycles(100);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT not cleared by the block reset");

    // ERR_CREDIT clears in traffic, at both ends of the clk_fab range
    gpu_defaults(12, 8, 30);
    error_source_map();
    traffic_defaults();
    traffic_on = 1'b1;
    link_cycles(300);
    error_clear_sweep(45, "ERR_CREDIT clear at 1.1 GHz");
    error_clear_stream(24, "ERR_CREDIT clears among random errors at 1.1 GHz");
    queued_write(ADDR_STATUS, 32'h0000_0004, "second clear during a clear");
    queued_write(ADDR_WEIGHT + 12'h14, 32'h0000_0033, "WEIGHT write during a clear");
    config_read_check(ADDR_WEIGHT + 12'h14);
    set_fab_period(1250);
    error_clear_sweep(34, "ERR_CREDIT clear at 0.8 GHz");
    error_clear_stream(16, "ERR_CREDIT clears among random errors at 0.8 GHz");
    queued_write(ADDR_STATUS, 32'h0000_0006, "second clear during a clear at 0.8 GHz");
    set_fab_period(909);
    // Set only after the sweeps, which depend on the clk_fab phase at which they start
    refuse_reserve(0, "refusal after the ERR_CREDIT sweeps");
    check(error_cleared_last == error_cut - 1,
          $sformatf("bench: the sweeps leave the cut between clk_fab edges %0d and %0d", error_cleared_last, error_cut));
    status_write(32'h0000_0004, 4'hF, "last clear");
    status_read_next(data);
    check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT set after a clear with no error since");
    drain(20000);
    check_quiescent("error clears", 0);
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b0, "ERR_CREDIT set with no error after the last clear");
    rsv_refused_check(1'b1, "after the error clears");
  endtask

  // Every queue entry read back at the head
  // One VC takes all 128 entries, lowest first, with every reserve at 0. Its first two flits
  // leave and are written again behind the others, so every entry is third or later in the list
  // when it is written and reaches the head from its own flops. Each head's delay is checked
  // against its queue write, and the write cycle of each entry is kept where the delay is exact.
  longint pass_written [QUEUE_ENTRIES];
  bit pass_known [QUEUE_ENTRIES];

  task automatic entry_pass(int vc, string label);
    int first_sequence;
    first_sequence = model.next_sequence[vc];
    for (int e = 0; e < QUEUE_ENTRIES; e++) pass_known[e] = 1'b0;
    vc_budget[vc] = QUEUE_ENTRIES;
    while (vc_budget[vc] > 0) @(posedge clk_fab);
    link_cycles(20);
    gpu_manual[vc] = 2;
    for (int i = 0; i < 100 && model.outstanding(vc) > QUEUE_ENTRIES - 2; i++) @(posedge clk_link);
    vc_budget[vc] = 2;
    while (vc_budget[vc] > 0) @(posedge clk_fab);
    link_cycles(20);
    check(model.outstanding(vc) == QUEUE_ENTRIES,
          $sformatf("bench: %s: VC %0d holds %0d flits, expected all %0d entries", label, vc, model.outstanding(vc),
                    QUEUE_ENTRIES));

    for (int k = 0; k < QUEUE_ENTRIES; k++) begin
      int sequence_number;
      int entry;
      int key;
      int delay;
      int low;
      int high;
      int count_before;
      sequence_number = model.expected_sequence[vc][0];
      entry = (sequence_number - first_sequence) % QUEUE_ENTRIES;
      key = flit_key(vc, sequence_number);
      delay_read(vc, delay);
      delay_expected(vc, low, high);
      check(delay >= low && delay <= high,
            $sformatf("%s: entry %0d at the head of VC %0d reads delay %0d, expected %0d%s from its queue write", label,
                      entry, vc, delay, high, low == high ? "" : $sformatf(" or %0d", low)));
      if (ingress_early[key] == ingress_late[key] && high < DELAY_MAX) begin
        pass_written[entry] = ingress_early[key];
        pass_known[entry] = 1'b1;
      end
      count_before = model.outstanding(vc);
      gpu_manual[vc] = 1;
      for (int i = 0; i < 40 && model.outstanding(vc) == count_before; i++) @(posedge clk_link);
    end
    check(model.outstanding(vc) == 0, $sformatf("bench: %s: VC %0d still holds %0d flits", label, vc, model.outstanding(vc)));
  endtask

  // One VC alone owns every entry, and the GPU gives a credit only when the bench sends one
  task automatic entry_setup(int vc);
    int reserves [NUM_VC];
    gpu_defaults(0, 5, 10);
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);
    for (int v = 0; v < NUM_VC; v++) reserves[v] = 0;
    install_map(reserves);
    for (int v = 0; v < NUM_VC; v++) begin
      vc_active[v] = (v == vc);
      length_max[v] = 1;
      gpu_hold[v] = 1'b1;
    end
    vc_cap[vc] = QUEUE_ENTRIES;
    vc_budget[vc] = 0;
    traffic_on = 1'b1;
  endtask

  // Lowest set bit of a difference of write cycles, 12 when its low 12 bits are clear
  function automatic int lowest_bit(longint difference);
    for (int b = 0; b < 12; b++) begin
      if (difference[b]) return b;
    end
    return 12;
  endfunction

  // Every timestamp bit of every entry at 0 and at 1
  // The bench cannot see the timestamp counter, only write cycles. Two writes of one entry whose
  // cycles differ by an odd multiple of 2^b hold opposite values in bit b of the timestamp, so the
  // passes are timed until each entry has such a pair for each of the 12 bits. A pass's write
  // cycles may move by one cycle against its start where the clocks differ, so each start is
  // chosen for the most new pairs over that spread per cycle spent. Entries 2 to 127 are written
  // in one stream and entries 0 and 1 in another, so one entry of each stream stands for it.
  task automatic test_entry_delay();
    longint written [QUEUE_ENTRIES][$];
    longint offset [QUEUE_ENTRIES];
    bit [11:0] seen [QUEUE_ENTRIES];
    int planned [2];
    int missing;
    int passes;
    longint pass_cycles;
    entry_setup(6);
    planned = '{0, QUEUE_ENTRIES - 1};
    for (int e = 0; e < QUEUE_ENTRIES; e++) seen[e] = '0;
    missing = 12 * QUEUE_ENTRIES;
    passes = 0;
    pass_cycles = 0;
    while (missing > 0 && passes < 24) begin
      longint start;

      // Start where the planned entries gain the most pairs
      if (passes > 0) begin
        longint best_start;
        real best_rate;
        best_start = -1;
        best_rate = 0.0;
        for (longint target = link_cycle + 1; target <= link_cycle + 4096; target++) begin
          int gain;
          gain = 0;
          foreach (planned[j]) begin
            int e;
            e = planned[j];
            for (int spread = -1; spread <= 1; spread++) begin
              bit [11:0] fresh;
              fresh = '0;
              foreach (written[e][i]) begin
                int b;
                b = lowest_bit(target + offset[e] + spread - written[e][i]);
                if (b < 12 && !seen[e][b]) fresh[b] = 1'b1;
              end
              gain += $countones(fresh) * (spread == 0 ? 2 : 1);
            end
          end
          if (gain > 0 && real'(gain) / real'(pass_cycles + target - link_cycle) > best_rate) begin
            best_rate = real'(gain) / real'(pass_cycles + target - link_cycle);
            best_start = target;
          end
        end

        // Otherwise the lowest missing bit of the first entry that lacks one
        if (best_start < 0) begin
          for (int e = QUEUE_ENTRIES - 1; e >= 0; e--) begin
            for (int b = 11; b >= 0; b--) begin
              if (!seen[e][b] && written[e].size() > 0) begin
                best_start = link_cycle + 1;
                while (((best_start + offset[e] - written[e][0]) % (longint'(2) << b)) != (longint'(1) << b)) best_start++;
              end
            end
          end
        end
        while (link_cycle < best_start) @(posedge clk_link);
      end

      start = link_cycle;
      entry_pass(6, $sformatf("pass %0d", passes));
      pass_cycles = link_cycle - start;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        if (pass_known[e]) begin
          foreach (written[e][i]) begin
            int b;
            b = lowest_bit(pass_written[e] - written[e][i]);
            if (b < 12) seen[e][b] = 1'b1;
          end
          written[e].push_back(pass_written[e]);
          offset[e] = pass_written[e] - start;
        end
      end
      missing = 0;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        for (int b = 0; b < 12; b++) missing += int'(!seen[e][b]);
      end
      passes++;
    end
    $display("NOTE entry delays: %0d passes of %0d entries, %0d entry and timestamp bit pairs not seen at both values",
             passes, QUEUE_ENTRIES, missing);
    check(missing == 0, $sformatf("bench: %0d entry and timestamp bit pairs not seen at both values after %0d passes",
                                  missing, passes));
    gpu_defaults(4, 5, 10);
    reset_link(32.0, -1);
    drain(2000);
    check_quiescent("entry delays", -1);
  endtask

  // Entries reused after their flits waited through two rollovers
  // Each new flit's wrap count starts from 0, whatever the entry's previous flit had counted, so
  // every head delay of the second fill is exact.
  task automatic test_entry_reuse();
    longint written;
    int delay;
    entry_setup(6);
    vc_budget[6] = QUEUE_ENTRIES;
    while (vc_budget[6] > 0) @(posedge clk_fab);
    link_cycles(40);
    check(model.outstanding(6) == QUEUE_ENTRIES, $sformatf("bench: VC 6 holds %0d flits", model.outstanding(6)));
    written = link_cycle;
    while (link_cycle < written + 2 * 4096 + 64) @(posedge clk_link);
    delay_read(6, delay);
    check(delay == DELAY_MAX, $sformatf("head of VC 6 after two timestamp rollovers reads delay %0d, expected %0d", delay,
                                        DELAY_MAX));
    gpu_manual[6] = QUEUE_ENTRIES;
    for (int i = 0; i < 2000 && model.outstanding(6) > 0; i++) @(posedge clk_link);
    check(model.outstanding(6) == 0, $sformatf("bench: VC 6 still holds %0d flits", model.outstanding(6)));
    link_cycles(40);
    entry_pass(6, "entries reused after two rollovers");
    gpu_defaults(4, 5, 10);
    reset_link(32.0, -1);
    drain(2000);
    check_quiescent("entries reused", -1);
  endtask

  // Shares of every VC with messages of 1 to 16 flits
  // Only a message's first flit is charged, with the whole length, so each VC's share of the
  // flits follows its weight whatever the lengths. The queue must be full when the GPU starts to
  // return credits, because at equal clocks the fabric only replaces what the link takes, and a
  // VC whose queue runs dry loses its positive deficit. The fill lasts until each VC has spent
  // the 30 credits that the GPU advertised on it and holds its 8 entries.
  task automatic test_message_shares();
    int figure;
    int counts [NUM_VC];
    int weights [NUM_VC];
    int weight_sum;
    int reserves [NUM_VC];
    gpu_defaults(30, 8, 16);
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    power_up();
    config_write(ADDR_CONTROL, 32'h0);
    for (int v = 0; v < NUM_VC; v++) reserves[v] = QUEUE_ENTRIES / NUM_VC;
    install_map(reserves);
    weight_sum = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      weights[v] = 16 * (1 + (v + v / 4) % 4);
      weight_sum += weights[v];
      config_write(ADDR_WEIGHT + 12'(4 * v), 32'(weights[v]));
      vc_cap[v] = reserves[v];
    end
    allow_pool = 1'b0;
    fill_then_release(800);
    link_cycles(500);
    measure(8000, figure, counts);
    check(figure >= 1000, $sformatf("message shares: %0d flits per 1000 link cycles, expected 1000", figure));
    for (int v = 0; v < NUM_VC; v++) begin
      int expected;
      expected = 8000 * weights[v] / weight_sum;
      $display("NOTE VC %0d weight %0d sent %0d flits, expected %0d", v, weights[v], counts[v], expected);
      check(counts[v] >= expected - weights[v] - 48 && counts[v] <= expected + weights[v] + 48,
            $sformatf("VC %0d weight %0d sent %0d flits of 8000, expected %0d", v, weights[v], counts[v], expected));
    end
    drain(5000);
    check_quiescent("message shares", 0);
    allow_pool = 1'b1;
  endtask

  // phy_tx_flit and phy_tx_vc hold the last flit sent while phy_tx_valid is low, from the fall of
  // rst_link_n until the next flit after release
  bit tx_hold_on;
  logic [511:0] tx_hold_flit;
  logic [3:0] tx_hold_vc;

  always @(posedge clk_link) begin
    if (tx_hold_on) begin
      #(0.01);
      if (tx_hold_on && phy_tx_valid !== 1'b1) begin
        check(phy_tx_flit === tx_hold_flit,
              $sformatf("phy_tx_flit changed during a link reset, to flit %0d of VC %0d from flit %0d of VC %0d",
                        payload_sequence(phy_tx_flit), payload_vc(phy_tx_flit), payload_sequence(tx_hold_flit),
                        payload_vc(tx_hold_flit)));
        check(phy_tx_vc === tx_hold_vc,
              $sformatf("phy_tx_vc changed during a link reset, to %0d from %0d", phy_tx_vc, tx_hold_vc));
      end
    end
  end

  task automatic test_reset_tx_hold();
    gpu_defaults(24, 8, 30);
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    power_up();
    gpu_start = 1;
    traffic_on = 1'b1;
    link_cycles(400);
    for (int step = 0; step < 8; step++) begin
      int waited;
      int tries;
      tries = 0;
      do begin
        @(posedge clk_link);
        #(0.05 + step * link_period / 8.0);
        tries++;
      end while (phy_tx_valid !== 1'b1 && tries < 50);
      check(phy_tx_valid === 1'b1, $sformatf("bench: no flit on phy_tx in 50 cycles before rst_link_n falls (step %0d)", step));
      tx_hold_flit = phy_tx_flit;
      tx_hold_vc = phy_tx_vc;
      tx_hold_on = 1'b1;
      assert_reset_pin(1'b1);
      #(32.0);
      away_from_edges();
      rst_link_n = 1'b1;
      waited = 0;
      while (phy_tx_valid !== 1'b1 && waited < 200) begin
        @(posedge clk_link);
        waited++;
      end
      tx_hold_on = 1'b0;
      check(waited < 200, $sformatf("no flit within 200 link cycles of the release (step %0d)", step));
      link_cycles(random_range(150, 300));
    end
    drain(10000);
    check_quiescent("link resets in a stream", -1);
    $display("NOTE %0d link resets in a stream lost %0d flits", link_resets, model.lost_seen);
  endtask

  // Reserve-kind flits of one VC on every clk_fab cycle, none holding a reserve credit, until the
  // first pulse of that VC's reserve credit. The fabric holds the credit from the edge that ends the
  // pulse's cycle, so only the flit sampled at that edge may spend it. Every flit carries its own
  // sequence number, and the model expects only the one that the fabric's count lets in.
  task automatic credit_edge_probe(int vc, int gpu_release_after, string where);
    int sequence_number;
    int cycles;
    bit on_pins;
    bit pulse_seen;
    int pins_sequence;
    int previous_sequence;
    fab_manual = 1'b1;
    sequence_number = model.next_sequence[vc] + 1000;
    on_pins = 1'b0;
    pulse_seen = 1'b0;
    pins_sequence = -1;
    previous_sequence = -1;
    for (cycles = 0; cycles < 400 && !pulse_seen; cycles++) begin
      bit pulse;
      @(posedge clk_fab);
      pulse = fab_vc_credit[vc];
      #(0.05);

      // Credits of the flit that this edge sampled, counted with the pulses of the cycle it ends
      if (on_pins && held_slot > 0) begin
        held_slot--;
        if (pulse) begin
          held_reserve[vc]--;
          model.next_sequence[vc] = pins_sequence;
          void'(model.new_flit(vc, link_cycle, 1'b1, 1));
          $display("NOTE %s: reserve credit of VC %0d pulsed in the cycle ending at clk_fab edge %0d, flit %0d sampled there",
                   where, vc, fab_cycle, pins_sequence);
        end
      end else if (pulse) begin
        fail($sformatf("bench: %s: no flit or no FIFO slot at the edge that ends the reserve credit's pulse", where));
      end
      pulse_seen = pulse;

      if (cycles == gpu_release_after) gpu_manual[vc] = 1;
      if (!pulse_seen) begin
        previous_sequence = pins_sequence;
        pins_sequence = sequence_number;
        sequence_number++;
        fab_hdr = make_header(vc, 1, 1'b1, 1'b0, 22'h0);
        fab_flit = make_payload(vc, pins_sequence);
        fab_valid = 1'b1;
        on_pins = 1'b1;
      end
    end
    fab_valid = 1'b0;
    fab_manual = 1'b0;
    check(pulse_seen, $sformatf("%s: no reserve credit pulse of VC %0d within 400 clk_fab cycles", where, vc));
    $display("NOTE %s: flit %0d sampled at the launching edge must be dropped, flit %0d accepted", where,
             previous_sequence, pins_sequence);
    model.next_sequence[vc] = sequence_number;
  endtask

  task automatic test_fab_credit_edge();
    logic [31:0] data;
    int vc;
    int delivered_before;
    vc = 6;
    gpu_defaults(0, 8, 30);
    gpu_check_per_vc = 1'b1;
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == vc);
    allow_pool = 1'b0;
    power_up();

    // Every reserve credit of the VC inside the bridge, with no GPU credit to send them on
    delivered_before = flits_out_vc[vc];
    vc_budget[vc] = model.active_reserve[vc];
    traffic_on = 1'b1;
    while (vc_budget[vc] != 0) @(posedge clk_fab);
    traffic_on = 1'b0;
    link_cycles(40);
    check(held_reserve[vc] == 0, $sformatf("bench: fabric still holds %0d reserve credits of VC %0d", held_reserve[vc], vc));

    // One GPU credit frees one entry, and its reserve credit comes back as one pulse. The GPU
    // returns that credit for each flit it takes, so the rest of the queue follows.
    credit_edge_probe(vc, 8, "one returned credit");
    drain(5000);
    check(flits_out_vc[vc] - delivered_before == model.active_reserve[vc] + 1,
          $sformatf("one returned credit: %0d flits of VC %0d delivered, expected %0d", flits_out_vc[vc] - delivered_before,
                    vc, model.active_reserve[vc] + 1));
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b1, "one returned credit: ERR_CREDIT not set by the flits without a reserve credit");
    check_quiescent("one returned credit", 0);
    status_write(32'h0000_0004, 4'h1, "ERR_CREDIT clear after one returned credit");

    // The first pulse after a fabric reset alone, with one reserve credit held by the fabric, on a
    // VC that the GPU has given no credit yet
    vc = 7;
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == vc);
    delivered_before = flits_out_vc[vc];
    vc_budget[vc] = model.active_reserve[vc] - 1;
    traffic_on = 1'b1;
    while (vc_budget[vc] != 0) @(posedge clk_fab);
    traffic_on = 1'b0;
    link_cycles(40);
    check(held_reserve[vc] == 1, $sformatf("bench: fabric holds %0d reserve credits of VC %0d, expected 1", held_reserve[vc], vc));
    reset_fab(32.0);
    credit_edge_probe(vc, -1, "first pulse after a fabric reset");
    gpu_manual[vc] = 1;
    drain(5000);
    check(flits_out_vc[vc] - delivered_before == model.active_reserve[vc],
          $sformatf("first pulse after a fabric reset: %0d flits of VC %0d delivered, expected %0d",
                    flits_out_vc[vc] - delivered_before, vc, model.active_reserve[vc]));
    config_read(ADDR_STATUS, data);
    check(data[STATUS_ERR_CREDIT] == 1'b1, "first pulse after a fabric reset: ERR_CREDIT not set by the flits without a reserve credit");
    check_quiescent("first pulse after a fabric reset", 0);
  endtask

  // Single resets whose pin falls 400 ps before a clock edge. The four-state check runs this with
  // the synchronized resets unknown wherever they change between edges.
  task automatic test_reset_arrival();
    int vc;
    vc = 5;
    gpu_defaults(0, 8, 30);
    gpu_check_per_vc = 1'b0;
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) vc_active[v] = (v == vc);
    vc_cap[vc] = 16;
    length_max[vc] = 4;
    power_up();

    // Link reset alone while the VC is granted back to back from 16 queued flits
    traffic_on = 1'b1;
    while (model.outstanding(vc) < 16) @(posedge clk_link);
    link_cycles(20);
    gpu_advertise[vc] = 64;
    gpu_manual[vc] = 24;
    while (gpu_manual[vc] > 0) @(posedge clk_link);
    @(posedge clk_link);
    #(link_period - 0.4);
    assert_reset_pin(1'b1);
    #(32.0);
    away_from_edges();
    rst_link_n = 1'b1;
    link_cycles(200);
    drain(10000);
    check_quiescent("link reset 400 ps before an edge", -1);

    // Fabric reset alone while every VC streams, so credits are both held and owed
    traffic_defaults();
    for (int v = 0; v < NUM_VC; v++) begin
      if (v != vc) gpu_manual[v] = 24;
    end
    traffic_on = 1'b1;
    link_cycles(300);
    @(posedge clk_fab);
    #((fab_high_ps + fab_low_ps) / 1000.0 - 0.4);
    rst_fab_n = 1'b0;
    #(32.0);
    away_from_edges();
    rst_fab_n = 1'b1;
    link_cycles(300);
    drain(10000);
    check_quiescent("fabric reset 400 ps before an edge", -1);

    // Configuration reset alone in traffic
    traffic_on = 1'b1;
    link_cycles(200);
    @(posedge clk_cfg_out);
    #(2.0 * link_period - 0.4);
    rst_cfg_n = 1'b0;
    #(32.0);
    away_from_edges();
    rst_cfg_n = 1'b1;
    model.config_reset();
    link_cycles(300);
    drain(10000);
    check_quiescent("configuration reset 400 ps before an edge", -1);
  endtask

  // Watchdog, 400,000 link cycles
  realtime watchdog_ns;

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test did not finish within %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Main
  initial begin
    real period_argument;
    model = new();
    failures = 0;
    checks = 0;
    started = 1'b0;
    link_cycle = 0;
    fab_cycle = 0;
    cfg_cycle = 0;
    block_resets = 0;
    link_resets = 0;
    block_reset_link_cycle = 0;
    block_reset_fab_cycle = 0;
    block_reset_edge = 0;
    block_reset_edges = 0;
    block_reset_cfg_edge = 0;
    link_release_edge = 0;
    same_edge_reads = 0;
    cfg_phase_known = 1'b0;
    cfg_phases = 0;
    traffic_on = 1'b0;
    presented = 1'b0;
    inject_error = 1'b0;
    error_on_pins = 1'b0;
    edge_log_on = 1'b0;
    error_cut_known = 1'b0;
    error_cleared_last = -1000;
    probe_fab = 1'b0;
    tx_hold_on = 1'b0;
    fab_manual = 1'b0;
    fab_pin_previous = 1'b1;
    deficit_check_on = 1'b0;
    order_check_on = 1'b0;
    previous_vc = 0;
    previous_flit_cycle = -2;
    tracked_vc = -1;
    tracked_receiver = -1;
    receiver_first_grant = -1;
    release_trigger_vc = -1;
    round_robin_next = 0;
    ingress_presented = 1'b0;
    ingress_sampled = 1'b0;
    ingress_last_early = 0;
    ingress_last_late = 0;
    flits_out = 0;
    flits_in = 0;
    held_slot = 0;
    held_pool = 0;
    gpu_credit = '0;
    probe_credit = '0;
    axi_timeout = 400;
    rsv_refused_writes_open = 0;
    status_reads_judged = 0;
    bready_delay_max = 0;
    rready_delay_max = 0;
    since_link_release = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      held_reserve[v] = 0;
      message_left[v] = 0;
      message_length[v] = 0;
      flits_out_vc[v] = 0;
      credit_edge[v] = 0;
      flit_edge[v] = 0;
      gpu_given[v] = 0;
      gpu_received[v] = 0;
      gpu_advertise_left[v] = 0;
    end
    link_sync_first = 1'b0;
    link_sync = 1'b0;
    link_logic = 1'b0;
    fab_in_link_logic = 1'b0;
    fab_in_link_first = 1'b0;
    fab_in_link = 1'b0;
    fab_sync_first = 1'b0;
    fab_sync = 1'b0;
    cfg_sync_first = 1'b0;
    cfg_sync = 1'b0;
    // No output is judged before its domain has seen one clock edge in reset
    link_sync_previous = 1'b1;
    fab_sync_previous = 1'b1;
    cfg_sync_previous = 1'b1;
    last_link_edge = 0;
    last_fab_edge = 0;
    last_cfg_edge = 0;
    fab_valid = 1'b0;
    fab_flit = '0;
    fab_hdr = '0;
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rst_link_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_cfg_n = 1'b1;
    gpu_defaults(0, 8, 16);
    traffic_defaults();

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_argument)) period_argument = 1.0;
    link_high_ps = $rtoi(period_argument * 1000.0 + 0.5) / 2;
    link_low_ps = $rtoi(period_argument * 1000.0 + 0.5) - link_high_ps;
    link_period = (link_high_ps + link_low_ps) / 1000.0;
    fab_high_ps = 454;
    fab_low_ps = 455;
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps)) begin
      fab_phase_ps = 0;
      for (int i = 0; i < test_name.len(); i++) fab_phase_ps = (fab_phase_ps * 31 + int'(test_name[i])) % 909;
      // Near 113 ps the clk_fab edges fall on the clk_link edges at 909 ps, and every crossing is then
      // left to the simulator's order of events.
      if (fab_phase_ps > 93 && fab_phase_ps < 133) fab_phase_ps += 40;
    end
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    watchdog_ns = 400000.0 * link_period;
    $display("NOTE test %s seed %0d link period %0.3f ns fabric period %0d ps from %0d ps later", test_name, seed,
             link_period, fab_high_ps + fab_low_ps, fab_phase_ps);

    case (test_name)
      "workload": test_workload();
      "credit": test_credit();
      "single_vc": test_single_vc();
      "withheld": test_withheld();
      "shares": test_shares();
      "realloc": test_realloc();
      "delay_wrap": test_delay_wrap();
      "axi": test_axi();
      "reset_fab": test_reset_fab();
      "reset_link": test_reset_link();
      "reset_block": test_reset_block();
      "full_queue": test_full_queue();
      "entry_delay": test_entry_delay();
      "entry_reuse": test_entry_reuse();
      "message_shares": test_message_shares();
      "reset_tx_hold": test_reset_tx_hold();
      "fab_credit_edge": test_fab_credit_edge();
      "reset_arrival": test_reset_arrival();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("NOTE %0d STATUS reads judged against the model's STATUS[6]", status_reads_judged);
    $display("NOTE %0d checks, %0d failed, %0d flits out, %0d link cycles", checks, failures, flits_out, link_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
