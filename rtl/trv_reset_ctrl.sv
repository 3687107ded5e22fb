// Each reset pin is synchronized into its own domain, and rst_fab_n also into clk_link. Whenever
// the link side sees both resets asserted on one edge it clears its shared state and raises a
// block-reset request, which the fab side acknowledges while it clears its own. The request falls
// once the acknowledge is back and both resets are released. Fabric credits restart only after
// the link side has seen the fab reset end with no block reset pending, because a block reset
// would otherwise forget credits already sent.
module trv_reset_ctrl (
  input  logic clk_link,
  input  logic clk_fab,
  input  logic clk_cfg,
  input  logic rst_link_n,
  input  logic rst_fab_n,
  input  logic rst_cfg_n,
  input  logic scan_mode,
  output logic link_reset_n,
  output logic link_port_reset_n,
  output logic link_block_clear,
  output logic map_load,
  output logic divider_stop,
  output logic cfg_reset_n,
  output logic cfg_port_reset_n,
  output logic fab_reset_n,
  output logic fab_port_reset_n,
  output logic fab_block_clear,
  output logic fab_credit_enable
);

  logic fab_reset_in_link_n;
  logic both_reset;
  logic both_released;
  logic block_request;
  logic block_pending;
  logic [3:0] clear_tail;
  logic credit_go;
  logic acknowledge_seen;
  logic request_seen;
  logic go_seen;
  logic block_acknowledge;

  // Reset synchronizers
  trv_reset_sync u_link_reset_sync (
    .clk           (clk_link),
    .logic_clk     (clk_link),
    .reset_in_n    (rst_link_n),
    .scan_mode     (scan_mode),
    .port_reset_n  (link_port_reset_n),
    .logic_reset_n (link_reset_n)
  );

  trv_reset_sync u_fab_in_link_reset_sync (
    .clk           (clk_link),
    .logic_clk     (clk_link),
    .reset_in_n    (rst_fab_n),
    .scan_mode     (scan_mode),
    .port_reset_n  (),
    .logic_reset_n (fab_reset_in_link_n)
  );

  trv_reset_sync u_fab_reset_sync (
    .clk           (clk_fab),
    .logic_clk     (clk_fab),
    .reset_in_n    (rst_fab_n),
    .scan_mode     (scan_mode),
    .port_reset_n  (fab_port_reset_n),
    .logic_reset_n (fab_reset_n)
  );

  trv_reset_sync #(
    .STOPPING_CLOCK (1'b1)
  ) u_cfg_reset_sync (
    .clk           (clk_cfg),
    .logic_clk     (clk_link),
    .reset_in_n    (rst_cfg_n),
    .scan_mode     (scan_mode),
    .port_reset_n  (cfg_port_reset_n),
    .logic_reset_n (cfg_reset_n)
  );

  // Both resets as the link side sees them
  assign both_reset = !link_reset_n && !fab_reset_in_link_n;
  assign both_released = link_reset_n && fab_reset_in_link_n;

  // The clk_cfg divider stops while both resets are seen. The logic copies can go metastable in the
  // cycle after a pin falls, and a metastable divider register would put a runt pulse on clk_cfg,
  // so the stop passes a synchronizer of its own.
  trv_sync u_divider_stop_sync (
    .clk      (clk_link),
    .data_in  (both_reset),
    .data_out (divider_stop)
  );

  // Block-reset request
  // These registers have no reset of their own. The power-up block reset sets them up, because
  // the acknowledge is held low by the fab reset and a request is then raised.
  always_ff @(posedge clk_link) begin
    if (both_reset && !acknowledge_seen) begin
      block_request <= 1'b1;
      block_pending <= 1'b0;
    end else if (both_reset) begin
      block_pending <= block_pending || !block_request;
    end else if (block_pending && !acknowledge_seen) begin
      block_request <= 1'b1;
      block_pending <= 1'b0;
    end else if (block_request && acknowledge_seen && both_released) begin
      block_request <= 1'b0;
    end
  end

  // The link side stays cleared four cycles past the request, because its synchronized copy of the
  // fab write pointer can settle at zero a cycle later than the acknowledge arrives
  always_ff @(posedge clk_link) begin
    clear_tail <= {clear_tail[2:0], block_request};
  end

  assign link_block_clear = block_request || block_pending || (clear_tail != 4'd0);

  // The active map is copied until the fab side acknowledges, so it is stable while the fab side
  // loads its credit counts
  assign map_load = (block_request || block_pending) && !acknowledge_seen;

  always_ff @(posedge clk_link) begin
    credit_go <= fab_reset_in_link_n && !both_reset && !link_block_clear;
  end

  trv_sync u_acknowledge_sync (
    .clk      (clk_link),
    .data_in  (block_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Block-reset acknowledge
  trv_sync u_request_sync (
    .clk      (clk_fab),
    .data_in  (block_request),
    .data_out (request_seen)
  );

  trv_sync u_go_sync (
    .clk      (clk_fab),
    .data_in  (credit_go),
    .data_out (go_seen)
  );

  always_ff @(posedge clk_fab) begin
    if (!fab_reset_n) begin
      block_acknowledge <= 1'b0;
    end else begin
      block_acknowledge <= request_seen;
    end
  end

  assign fab_block_clear = request_seen;
  assign fab_credit_enable = go_seen && !request_seen;

endmodule
