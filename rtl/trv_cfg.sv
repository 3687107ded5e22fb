// The AXI4-Lite slave holds the configuration registers on clk_cfg and reads the link domain's
// status directly, since clk_cfg is clk_link divided by two. It takes one write and one read at a
// time, raising a ready for one cycle and making the access from the registered address and data,
// and holds the response until it is accepted. A read takes its snapshot on the handshake edge and
// a write takes effect one edge after its own, so a read handshaken together with a write to the
// same register returns the old value. Each setting register loads through a clock gate that opens
// at its own write and through the reset.
module trv_cfg #(
  parameter int NUM_VC = 16
) (
  input  logic             clk_cfg,
  input  logic             cfg_reset_n,
  input  logic             cfg_port_reset_n,
  input  logic             scan_mode,

  // AXI4-Lite pins (address bits 1:0, data bits 31:16 and strobes 3:2 carry nothing)
  input  logic [11:0]      cfg_awaddr,
  input  logic             cfg_awvalid,
  output logic             cfg_awready,
  input  logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_wstrb,
  input  logic             cfg_wvalid,
  output logic             cfg_wready,
  output logic [1:0]       cfg_bresp,
  output logic             cfg_bvalid,
  input  logic             cfg_bready,
  input  logic [11:0]      cfg_araddr,
  input  logic             cfg_arvalid,
  output logic             cfg_arready,
  output logic [31:0]      cfg_rdata,
  output logic [1:0]       cfg_rresp,
  output logic             cfg_rvalid,
  input  logic             cfg_rready,

  // Settings for the link domain
  output logic             realloc_enable,
  output logic [15:0]      epoch,
  output logic [2:0]       gain,
  output logic [7:0]       floor,
  output logic [7:0][7:0]  ratio,
  output logic [15:0][7:0] weight,
  output logic [15:0][7:0] pending_map,

  // Status from the link domain, read directly
  input  logic [15:0][7:0] active_map,
  input  logic [7:0]       pool_size,
  input  logic             link_reset_n,
  input  logic             link_block_clear,
  input  logic             credit_overflow,
  input  logic [11:0]      rtt,
  input  logic [15:0]      lost,
  input  logic [15:0]      moves,
  input  logic [8:0]       advertised,
  input  logic [15:0][7:0] vc_idle,
  input  logic [15:0][7:0] vc_inflight,
  input  logic [15:0][11:0] vc_delay,

  // Sticky errors from the fab domain, and their clears
  input  logic             error_vc,
  input  logic             error_credit,
  output logic             clear_request,
  output logic [1:0]       clear_mask,
  input  logic             clear_acknowledge,
  output logic             overflow_clear
);

  // ID: the fixed part, and the revision byte from metal-programmable cells
  localparam logic [23:0] ID_FIXED = 24'h5456_02;
  localparam logic [7:0]  REVISION = 8'h00;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] EPOCH_WORD = 10'h003;
  localparam logic [9:0] GAIN_WORD = 10'h004;
  localparam logic [9:0] FLOOR_WORD = 10'h005;
  localparam logic [9:0] RTT_WORD = 10'h006;
  localparam logic [9:0] LOST_WORD = 10'h007;
  localparam logic [9:0] MOVES_WORD = 10'h008;
  localparam logic [9:0] POOL_WORD = 10'h009;
  localparam logic [9:0] ADV_WORD = 10'h00A;
  localparam logic [6:0] RATIO_GROUP = 7'h02;
  localparam logic [5:0] WEIGHT_GROUP = 6'h02;
  localparam logic [5:0] RESERVE_GROUP = 6'h03;
  localparam logic [5:0] VCSTAT_GROUP = 6'h04;
  localparam logic [5:0] ACTIVE_GROUP = 6'h05;

  logic        realloc_stored;
  logic [15:0] epoch_stored;
  logic [2:0]  gain_stored;
  logic [7:0]  floor_stored;
  logic [7:0][7:0]  ratio_stored;
  logic [15:0][7:0] weight_stored;
  logic [15:0][7:0] pending_stored;

  logic [11:2] awaddr_q;
  logic        awvalid_q;
  logic [15:0] wdata_q;
  logic [1:0]  wstrb_q;
  logic        wvalid_q;
  logic [11:2] araddr_q;
  logic        arvalid_q;

  logic        write_accept;
  logic        write_execute;
  logic        write_idle;
  logic        bvalid;
  logic        read_accept;
  logic        read_select;
  logic        read_idle;
  logic        rvalid;

  logic [9:0]  write_word;
  logic [3:0]  write_index;
  logic        write_vc_mapped;
  logic [7:0]  write_byte;
  logic [7:0]  reserve_new;
  logic [8:0]  reserve_total;
  logic        reserve_refused;
  logic        write_ratio;
  logic        write_weight;
  logic        write_reserve;
  logic        write_vc_status;
  logic        write_mapped;
  logic [1:0]  write_response;

  logic [9:0]  read_word;
  logic [3:0]  read_index;
  logic        read_vc_mapped;
  logic        read_mapped;
  logic        read_from_link;
  logic [31:0] local_mux;
  logic [31:0] link_mux;
  logic [31:0] local_value;
  logic [31:0] link_value;
  logic        read_link_value;
  logic        read_error;

  logic [8:0]  pending_total;
  logic [8:0]  pending_sum;
  logic        map_differs;
  logic        map_pending;
  logic [1:0]  error_seen;
  logic        reserve_refused_seen;
  logic [6:0]  status;

  logic [7:0]  revision;

  logic        write_status;
  logic        error_clear_write;
  logic        clear_pending;
  logic        clear_sent;
  logic        clear_seen;
  logic        clear_done;

  logic        settings_load;
  logic        settings_clock;

  // Pin registers
  always_ff @(posedge clk_cfg) begin
    awaddr_q <= cfg_awaddr[11:2];
    wdata_q <= cfg_wdata[15:0];
    wstrb_q <= cfg_wstrb[1:0];
    araddr_q <= cfg_araddr[11:2];
    if (!cfg_reset_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= cfg_awvalid;
      wvalid_q <= cfg_wvalid;
      arvalid_q <= cfg_arvalid;
    end
  end

  // Write handshake
  assign write_idle = !write_accept && !write_execute && !bvalid && !clear_pending;

  // The response valid falls on the edge that the master accepts it, so cfg_bready and cfg_rready
  // reach the valid registers through one gate rather than a pin register
  // Handshake registers at the pins clear asynchronously, so no transfer completes once the reset
  // asserts
  always_ff @(posedge clk_cfg or negedge cfg_port_reset_n) begin
    if (!cfg_port_reset_n) begin
      write_accept <= 1'b0;
      bvalid <= 1'b0;
      cfg_bresp <= OKAY;
    end else begin
      write_accept <= write_idle && awvalid_q && wvalid_q;
      if (write_execute) begin
        bvalid <= !error_clear_write;
        cfg_bresp <= write_response;
      end else if (clear_done) begin
        bvalid <= 1'b1;
      end else if (cfg_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      write_execute <= 1'b0;
    end else begin
      write_execute <= write_accept;
    end
  end

  // Write decode
  assign write_word = awaddr_q[11:2];
  assign write_index = write_word[3:0];
  assign write_vc_mapped = {1'b0, write_index} < 5'(NUM_VC);
  assign write_byte = wdata_q[7:0];

  always_comb begin
    reserve_new = pending_stored[write_index];
    if (wstrb_q[0]) begin
      reserve_new = write_byte;
    end
  end

  assign reserve_total = pending_sum - 9'(pending_stored[write_index]) + 9'(reserve_new);
  assign reserve_refused = write_reserve && reserve_total > 9'd128;

  assign write_ratio = write_word[9:3] == RATIO_GROUP;
  assign write_weight = write_vc_mapped && write_word[9:4] == WEIGHT_GROUP;
  assign write_reserve = write_vc_mapped && write_word[9:4] == RESERVE_GROUP;
  assign write_vc_status = write_vc_mapped && (write_word[9:4] == VCSTAT_GROUP || write_word[9:4] == ACTIVE_GROUP);

  always_comb begin
    case (write_word)
      ID_WORD, CONTROL_WORD, STATUS_WORD, EPOCH_WORD, GAIN_WORD, FLOOR_WORD: write_mapped = 1'b1;
      RTT_WORD, LOST_WORD, MOVES_WORD, POOL_WORD, ADV_WORD: write_mapped = 1'b1;
      default: write_mapped = write_ratio || write_weight || write_reserve || write_vc_status;
    endcase
  end

  assign write_response = (write_mapped && !reserve_refused) ? OKAY : SLVERR;

  // Settings
  assign settings_load = !cfg_reset_n || (write_execute && (write_word == CONTROL_WORD || write_word == EPOCH_WORD ||
                                                           write_word == GAIN_WORD || write_word == FLOOR_WORD));

  // Release 2.0 sign-off power, per-instance table, u_cfg setting registers
  trv_clock_gate u_gate_settings (
    .clk       (clk_cfg),
    .enable    (settings_load),
    .scan_mode (scan_mode),
    .gated_clk (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (!cfg_reset_n) begin
      realloc_stored <= 1'b1;
      epoch_stored <= 16'h0400;
      gain_stored <= 3'd2;
      floor_stored <= 8'd2;
    end else begin
      if (write_word == CONTROL_WORD && wstrb_q[0]) begin
        realloc_stored <= wdata_q[0];
      end
      if (write_word == EPOCH_WORD && wstrb_q[0]) begin
        epoch_stored[7:0] <= wdata_q[7:0];
      end
      if (write_word == EPOCH_WORD && wstrb_q[1]) begin
        epoch_stored[15:8] <= wdata_q[15:8];
      end
      if (write_word == GAIN_WORD && wstrb_q[0]) begin
        gain_stored <= wdata_q[2:0];
      end
      // A floor of zero is stored as one, so every VC keeps a credit
      if (write_word == FLOOR_WORD && wstrb_q[0]) begin
        floor_stored <= (write_byte == 8'd0) ? 8'd1 : write_byte;
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_ratio_register
    logic ratio_load;
    logic ratio_clock;

    assign ratio_load = !cfg_reset_n || (write_execute && write_ratio && wstrb_q[0] && write_word[2:0] == 3'(index));

    // Release 2.0 sign-off power, per-instance table, u_cfg.ratio_stored 64 flops
    trv_clock_gate u_gate_ratio (
      .clk       (clk_cfg),
      .enable    (ratio_load),
      .scan_mode (scan_mode),
      .gated_clk (ratio_clock)
    );

    always_ff @(posedge ratio_clock) begin
      if (!cfg_reset_n) begin
        ratio_stored[index] <= 8'h44;
      end else begin
        ratio_stored[index] <= write_byte;
      end
    end
  end

  for (genvar vc = 0; vc < 16; vc++) begin : g_vc_register
    if (vc < NUM_VC) begin : g_used
      logic weight_load;
      logic pending_load;
      logic weight_clock;
      logic pending_clock;

      assign weight_load  = !cfg_reset_n || (write_execute && write_word == {WEIGHT_GROUP, 4'(vc)} && wstrb_q[0]);
      assign pending_load = !cfg_reset_n || (write_execute && write_word == {RESERVE_GROUP, 4'(vc)} && !reserve_refused);

      // Release 2.0 sign-off power, per-instance table, u_cfg.weight_stored 128 flops
      trv_clock_gate u_gate_weight (
        .clk       (clk_cfg),
        .enable    (weight_load),
        .scan_mode (scan_mode),
        .gated_clk (weight_clock)
      );

      // Release 2.0 sign-off power, per-instance table, u_cfg.pending_stored 128 flops
      trv_clock_gate u_gate_pending (
        .clk       (clk_cfg),
        .enable    (pending_load),
        .scan_mode (scan_mode),
        .gated_clk (pending_clock)
      );

      // A quantum below the longest message would cost idle refill cycles, so it is stored as 16
      always_ff @(posedge weight_clock) begin
        if (!cfg_reset_n) begin
          weight_stored[vc] <= 8'd16;
        end else begin
          weight_stored[vc] <= (write_byte < 8'd16) ? 8'd16 : write_byte;
        end
      end

      always_ff @(posedge pending_clock) begin
        if (!cfg_reset_n) begin
          pending_stored[vc] <= 8'd4;
        end else begin
          pending_stored[vc] <= reserve_new;
        end
      end
    end else begin : g_unused
      assign weight_stored[vc] = 8'd16;
      assign pending_stored[vc] = 8'd0;
    end
  end

  // Pending map total, for the refusal check
  always_comb begin
    pending_total = 9'd0;
    for (int vc = 0; vc < 16; vc++) begin
      pending_total = pending_total + 9'(pending_stored[vc]);
    end
  end

  always_ff @(posedge clk_cfg) begin
    pending_sum <= pending_total;
  end

  // Status clears. ERR_VC and ERR_CREDIT clear in the fab domain by a four-phase handshake, and
  // the write responds once it is over. A request rises only while the acknowledge is low, so a
  // handshake cut by a reset never completes a later one.
  assign write_status = write_execute && write_word == STATUS_WORD && wstrb_q[0];
  assign error_clear_write = write_status && (wdata_q[1] || wdata_q[2]);

  trv_sync #(.WIDTH(1)) u_clear_acknowledge_sync (
    .clk      (clk_cfg),
    .data_in  (clear_acknowledge),
    .data_out (clear_seen)
  );

  assign clear_done = clear_sent && !clear_seen;

  always_ff @(posedge clk_cfg) begin
    if (error_clear_write) begin
      clear_mask <= {wdata_q[2], wdata_q[1]};
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      clear_pending <= 1'b0;
      clear_request <= 1'b0;
      clear_sent <= 1'b0;
      overflow_clear <= 1'b0;
    end else begin
      overflow_clear <= write_status && wdata_q[3];
      if (error_clear_write) begin
        clear_pending <= 1'b1;
      end else if (clear_done) begin
        clear_pending <= 1'b0;
      end
      if (clear_pending && !clear_request && !clear_sent && !clear_seen) begin
        clear_request <= 1'b1;
      end else if (clear_request && clear_seen) begin
        clear_request <= 1'b0;
      end
      if (clear_request && clear_seen) begin
        clear_sent <= 1'b1;
      end else if (clear_done) begin
        clear_sent <= 1'b0;
      end
    end
  end

  // Status
  trv_sync #(.WIDTH(2)) u_error_sync (
    .clk      (clk_cfg),
    .data_in  ({error_credit, error_vc}),
    .data_out (error_seen)
  );

  always_comb begin
    map_differs = 1'b0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      map_differs = map_differs || pending_stored[vc] != active_map[vc];
    end
  end

  always_ff @(posedge clk_cfg) begin
    map_pending <= map_differs;
  end

  // Refused RESERVE writes: set at the edge at which an accepted one would be stored, cleared by a
  // STATUS write of 1 in bit 6 and by rst_cfg_n. Writes are taken one at a time, so a refusal and a
  // clear never meet.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      reserve_refused_seen <= 1'b0;
    end else if (write_execute && reserve_refused) begin
      reserve_refused_seen <= 1'b1;
    end else if (write_status && wdata_q[6]) begin
      reserve_refused_seen <= 1'b0;
    end
  end

  assign status = {reserve_refused_seen, link_block_clear, !link_reset_n, credit_overflow, error_seen,
                   map_pending};

  // Read handshake
  assign read_idle = !read_accept && !read_select && !rvalid;

  always_ff @(posedge clk_cfg or negedge cfg_port_reset_n) begin
    if (!cfg_port_reset_n) begin
      read_accept <= 1'b0;
      rvalid <= 1'b0;
      cfg_rresp <= OKAY;
      cfg_rdata <= 32'd0;
    end else begin
      read_accept <= read_idle && arvalid_q;
      if (read_select) begin
        rvalid <= 1'b1;
        cfg_rresp <= read_error ? SLVERR : OKAY;
        cfg_rdata <= read_link_value ? link_value : local_value;
      end else if (cfg_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      read_select <= 1'b0;
    end else begin
      read_select <= read_accept;
    end
  end

  // Revision byte
  for (genvar k = 0; k < 8; k++) begin : g_revision
    trv_revision_bit #(.VALUE(REVISION[k])) u_revision_bit (
      .value (revision[k])
    );
  end

  // Read decode
  assign read_word = araddr_q[11:2];
  assign read_index = read_word[3:0];
  assign read_vc_mapped = {1'b0, read_index} < 5'(NUM_VC);

  always_comb begin
    local_mux = 32'd0;
    link_mux = 32'd0;
    read_from_link = 1'b0;
    read_mapped = 1'b1;
    case (read_word)
      ID_WORD: local_mux = {ID_FIXED, revision};
      CONTROL_WORD: local_mux = {31'd0, realloc_stored};
      EPOCH_WORD: local_mux = {16'd0, epoch_stored};
      GAIN_WORD: local_mux = {29'd0, gain_stored};
      FLOOR_WORD: local_mux = {24'd0, floor_stored};
      STATUS_WORD: begin
        read_from_link = 1'b1;
        link_mux = {25'd0, status};
      end
      RTT_WORD: begin
        read_from_link = 1'b1;
        link_mux = {20'd0, rtt};
      end
      LOST_WORD: begin
        read_from_link = 1'b1;
        link_mux = {16'd0, lost};
      end
      MOVES_WORD: begin
        read_from_link = 1'b1;
        link_mux = {16'd0, moves};
      end
      POOL_WORD: begin
        read_from_link = 1'b1;
        link_mux = {24'd0, pool_size};
      end
      ADV_WORD: begin
        read_from_link = 1'b1;
        link_mux = {23'd0, advertised};
      end
      default: begin
        if (read_word[9:3] == RATIO_GROUP) begin
          local_mux = {24'd0, ratio_stored[read_word[2:0]]};
        end else if (read_vc_mapped && read_word[9:4] == WEIGHT_GROUP) begin
          local_mux = {24'd0, weight_stored[read_index]};
        end else if (read_vc_mapped && read_word[9:4] == RESERVE_GROUP) begin
          local_mux = {24'd0, pending_stored[read_index]};
        end else if (read_vc_mapped && read_word[9:4] == VCSTAT_GROUP) begin
          read_from_link = 1'b1;
          link_mux = {4'd0, vc_delay[read_index], vc_inflight[read_index], vc_idle[read_index]};
        end else if (read_vc_mapped && read_word[9:4] == ACTIVE_GROUP) begin
          read_from_link = 1'b1;
          link_mux = {24'd0, active_map[read_index]};
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  // Snapshot on the handshake edge, where the address pins are still held by the master
  always_ff @(posedge clk_cfg) begin
    if (read_accept) begin
      local_value <= local_mux;
      link_value <= link_mux;
      read_link_value <= read_from_link;
      read_error <= !read_mapped;
    end
  end

  // Settings seen by the link domain take their reset values from the clk_link edge at which the
  // logic copy of the reset falls. That copy runs on clk_link, so this holds while a block reset
  // stops clk_cfg.
  assign realloc_enable = realloc_stored || !cfg_reset_n;
  assign epoch = cfg_reset_n ? epoch_stored : 16'h0400;
  assign gain = cfg_reset_n ? gain_stored : 3'd2;
  assign floor = cfg_reset_n ? floor_stored : 8'd2;
  assign ratio = cfg_reset_n ? ratio_stored : {8{8'h44}};
  assign weight = cfg_reset_n ? weight_stored : {16{8'd16}};

  for (genvar vc = 0; vc < 16; vc++) begin : g_pending
    if (vc < NUM_VC) begin : g_used
      assign pending_map[vc] = cfg_reset_n ? pending_stored[vc] : 8'd4;
    end else begin : g_unused
      assign pending_map[vc] = 8'd0;
    end
  end

  // Handshake outputs
  assign cfg_awready = write_accept;
  assign cfg_wready = write_accept;
  assign cfg_bvalid = bvalid;
  assign cfg_arready = read_accept;
  assign cfg_rvalid = rvalid;

endmodule
