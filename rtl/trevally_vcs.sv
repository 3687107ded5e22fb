// Trevally-VCS transmit VC scheduler
module trevally_vcs #(
  parameter int NUM_VC = 16
) (
  // CPU fabric
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic [511:0] fab_flit,
  input  logic [31:0]  fab_hdr,
  input  logic         fab_valid,
  output logic         fab_credit,
  output logic [15:0]  fab_vc_credit,
  output logic         fab_pool_credit,

  // PHY adapter
  input  logic         clk_link,
  input  logic         rst_link_n,
  output logic [511:0] phy_tx_flit,
  output logic [3:0]   phy_tx_vc,
  output logic         phy_tx_valid,
  input  logic [15:0]  phy_credit,

  // Configuration
  output logic         clk_cfg_out,
  input  logic         rst_cfg_n,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // Scan
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // Clocks and resets
  logic clk_cfg;
  logic divider_stop;
  logic link_reset_n;
  logic link_port_reset_n;
  logic link_block_clear;
  logic map_load;
  logic cfg_reset_n;
  logic cfg_port_reset_n;
  logic fab_reset_n;
  logic fab_port_reset_n;
  logic fab_block_clear;
  logic fab_credit_enable;

  // Fabric side
  logic         fifo_write_enable;
  logic [511:0] fifo_write_flit;
  logic [31:0]  fifo_write_header;
  logic [6:0]   fab_read_pointer;
  logic         error_vc;
  logic         error_credit;
  logic         clear_request;
  logic [1:0]   clear_mask;
  logic         clear_acknowledge;
  logic         overflow_clear;

  // Queue
  logic         head_valid;
  logic [511:0] head_flit;
  logic [31:0]  head_header;
  logic         head_take;
  logic         queue_write_enable;
  logic [6:0]   queue_write_address;
  logic         queue_read_enable;
  logic [6:0]   queue_read_address;
  logic [575:0] queue_read_data;

  // Credit returns toward the fabric
  logic              free_valid;
  logic [3:0]        free_vc;
  logic              free_kind;
  logic [15:0][7:0]  return_gray;
  logic [7:0]        pool_return_gray;
  logic [15:0][7:0]  pending_map;
  logic [15:0][7:0]  active_map;
  logic [7:0]        pool_size;

  // Scheduling
  logic [NUM_VC-1:0]       vc_has_flit;
  logic [NUM_VC-1:0]       head_first;
  logic [NUM_VC-1:0][3:0]  head_length;
  logic [NUM_VC-1:0]       credit_ready;
  logic [NUM_VC-1:0]       grant;
  logic [11:0]             timestamp;
  logic [NUM_VC-1:0]       vc_occupied;
  logic [NUM_VC-1:0][11:0] head_timestamp;
  logic [NUM_VC-1:0][1:0]  head_wrap;
  logic                    bypass_grant;
  logic                    grant_valid;
  logic                    grant_bypass;

  // Configuration and status
  logic              realloc_enable;
  logic [15:0]       epoch;
  logic [2:0]        gain;
  logic [7:0]        floor;
  logic [7:0][7:0]   ratio;
  logic [15:0][7:0]  weight;
  logic              credit_overflow;
  logic [11:0]       rtt;
  logic [15:0]       lost;
  logic [15:0]       moves;
  logic [8:0]        advertised;
  logic [15:0][7:0]  vc_idle;
  logic [15:0][7:0]  vc_inflight;
  logic [15:0][11:0] vc_delay;

  // Chains are stitched after placement
  assign scan_out = '0;

  trv_reset_ctrl u_reset_ctrl (
    .clk_link          (clk_link),
    .clk_fab           (clk_fab),
    .clk_cfg           (clk_cfg),
    .rst_link_n        (rst_link_n),
    .rst_fab_n         (rst_fab_n),
    .rst_cfg_n         (rst_cfg_n),
    .scan_mode         (scan_mode),
    .link_reset_n      (link_reset_n),
    .link_port_reset_n (link_port_reset_n),
    .link_block_clear  (link_block_clear),
    .map_load          (map_load),
    .divider_stop      (divider_stop),
    .cfg_reset_n       (cfg_reset_n),
    .cfg_port_reset_n  (cfg_port_reset_n),
    .fab_reset_n       (fab_reset_n),
    .fab_port_reset_n  (fab_port_reset_n),
    .fab_block_clear   (fab_block_clear),
    .fab_credit_enable (fab_credit_enable)
  );

  trv_clock_div u_clock_div (
    .clk_link        (clk_link),
    .divider_stop    (divider_stop),
    .scan_mode       (scan_mode),
    .clk_cfg         (clk_cfg)
  );

  assign clk_cfg_out = clk_cfg;

  // Fabric side
  trv_fab_credit #(
    .NUM_VC (NUM_VC)
  ) u_fab_credit (
    .clk_fab           (clk_fab),
    .fab_reset_n       (fab_reset_n),
    .fab_port_reset_n  (fab_port_reset_n),
    .fab_block_clear   (fab_block_clear),
    .fab_credit_enable (fab_credit_enable),
    .fab_flit          (fab_flit),
    .fab_hdr           (fab_hdr),
    .fab_valid         (fab_valid),
    .fab_credit        (fab_credit),
    .fab_vc_credit     (fab_vc_credit),
    .fab_pool_credit   (fab_pool_credit),
    .write_enable      (fifo_write_enable),
    .write_flit        (fifo_write_flit),
    .write_header      (fifo_write_header),
    .fab_read_pointer  (fab_read_pointer),
    .return_gray       (return_gray),
    .pool_return_gray  (pool_return_gray),
    .active_map        (active_map),
    .pool_size         (pool_size),
    .error_vc          (error_vc),
    .error_credit      (error_credit),
    .clear_request     (clear_request),
    .clear_mask        (clear_mask),
    .clear_acknowledge (clear_acknowledge)
  );

  trv_ingress_fifo u_ingress_fifo (
    .clk_fab          (clk_fab),
    .fab_block_clear  (fab_block_clear),
    .write_enable     (fifo_write_enable),
    .write_flit       (fifo_write_flit),
    .write_header     (fifo_write_header),
    .fab_read_pointer (fab_read_pointer),
    .clk_link         (clk_link),
    .link_block_clear (link_block_clear),
    .head_valid       (head_valid),
    .head_flit        (head_flit),
    .head_header      (head_header),
    .head_take        (head_take)
  );

  // Queue
  trv_enqueue #(
    .NUM_VC (NUM_VC)
  ) u_enqueue (
    .clk_link            (clk_link),
    .link_reset_n        (link_reset_n),
    .link_block_clear    (link_block_clear),
    .scan_mode           (scan_mode),
    .head_valid          (head_valid),
    .head_header         (head_header[9:0]),
    .head_take           (head_take),
    .queue_write_enable  (queue_write_enable),
    .queue_write_address (queue_write_address),
    .queue_read_enable   (queue_read_enable),
    .queue_read_address  (queue_read_address),
    .vc_has_flit         (vc_has_flit),
    .head_first          (head_first),
    .head_length         (head_length),
    .grant               (grant),
    .credit_ready        (credit_ready),
    .timestamp           (timestamp),
    .vc_occupied         (vc_occupied),
    .head_timestamp      (head_timestamp),
    .head_wrap           (head_wrap),
    .bypass_grant        (bypass_grant),
    .grant_valid         (grant_valid),
    .grant_bypass        (grant_bypass),
    .free_valid          (free_valid),
    .free_vc             (free_vc),
    .free_kind           (free_kind)
  );

  // The spare 32 bits of each entry are written as zero
  trv_ram_128x576 u_queue (
    .wclk          (clk_link),
    .rclk          (clk_link),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    ({32'd0, head_header, head_flit}),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read_data)
  );

  trv_credit_return #(
    .NUM_VC (NUM_VC)
  ) u_credit_return (
    .clk_link         (clk_link),
    .link_block_clear (link_block_clear),
    .scan_mode        (scan_mode),
    .free_valid       (free_valid),
    .free_vc          (free_vc),
    .free_kind        (free_kind),
    .return_gray      (return_gray),
    .pool_return_gray (pool_return_gray)
  );

  trv_region_map u_region_map (
    .clk_link    (clk_link),
    .scan_mode   (scan_mode),
    .map_load    (map_load),
    .pending_map (pending_map),
    .active_map  (active_map),
    .pool_size   (pool_size)
  );

  // Scheduling
  trv_arbiter #(
    .NUM_VC (NUM_VC)
  ) u_arbiter (
    .clk_link     (clk_link),
    .link_reset_n (link_reset_n),
    .scan_mode    (scan_mode),
    .vc_has_flit  (vc_has_flit),
    .head_first   (head_first),
    .head_length  (head_length),
    .credit_ready (credit_ready),
    .weight       (weight),
    .grant        (grant)
  );

  trv_credit_mgr #(
    .NUM_VC (NUM_VC)
  ) u_credit_mgr (
    .clk_link        (clk_link),
    .link_reset_n    (link_reset_n),
    .scan_mode       (scan_mode),
    .phy_credit      (phy_credit),
    .vc_has_flit     (vc_has_flit),
    .grant           (grant),
    .credit_ready    (credit_ready),
    .timestamp       (timestamp),
    .vc_occupied     (vc_occupied),
    .head_timestamp  (head_timestamp),
    .head_wrap       (head_wrap),
    .tx_valid        (phy_tx_valid),
    .tx_vc           (phy_tx_vc),
    .realloc_enable  (realloc_enable),
    .epoch           (epoch),
    .gain            (gain),
    .floor           (floor),
    .ratio           (ratio),
    .credit_overflow (credit_overflow),
    .overflow_clear  (overflow_clear),
    .rtt             (rtt),
    .moves           (moves),
    .advertised      (advertised),
    .vc_idle         (vc_idle),
    .vc_inflight     (vc_inflight),
    .vc_delay        (vc_delay)
  );

  trv_tx_format u_tx_format (
    .clk_link          (clk_link),
    .link_reset_n      (link_reset_n),
    .link_port_reset_n (link_port_reset_n),
    .link_block_clear (link_block_clear),
    .scan_mode        (scan_mode),
    .bypass_grant     (bypass_grant),
    .head_flit        (head_flit),
    .head_vc          (head_header[3:0]),
    .grant_valid      (grant_valid),
    .grant_bypass     (grant_bypass),
    .queue_read_flit  (queue_read_data[511:0]),
    .queue_read_vc    (queue_read_data[515:512]),
    .phy_tx_flit      (phy_tx_flit),
    .phy_tx_vc        (phy_tx_vc),
    .phy_tx_valid     (phy_tx_valid),
    .lost             (lost)
  );

  // Configuration
  trv_cfg #(
    .NUM_VC (NUM_VC)
  ) u_cfg (
    .clk_cfg         (clk_cfg),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_port_reset_n (cfg_port_reset_n),
    .scan_mode       (scan_mode),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_bresp       (cfg_bresp),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_araddr      (cfg_araddr),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .realloc_enable  (realloc_enable),
    .epoch           (epoch),
    .gain            (gain),
    .floor           (floor),
    .ratio           (ratio),
    .weight          (weight),
    .pending_map     (pending_map),
    .active_map      (active_map),
    .pool_size       (pool_size),
    .link_reset_n    (link_reset_n),
    .link_block_clear(link_block_clear),
    .credit_overflow (credit_overflow),
    .rtt             (rtt),
    .lost            (lost),
    .moves           (moves),
    .advertised      (advertised),
    .vc_idle         (vc_idle),
    .vc_inflight     (vc_inflight),
    .vc_delay        (vc_delay),
    .error_vc        (error_vc),
    .error_credit    (error_credit),
    .clear_request   (clear_request),
    .clear_mask      (clear_mask),
    .clear_acknowledge (clear_acknowledge),
    .overflow_clear  (overflow_clear)
  );

endmodule
