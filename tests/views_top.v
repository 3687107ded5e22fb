// Stand-in chip for timing the block's Liberty: the block's ports come out as the chip's, and one
// chip register a clock domain gives the clock that the domain's port budgets count from

module views_top (
  clk_link,
  clk_fab,
  clk_link_chip,
  clk_fab_chip,
  phy_tx_flit,
  phy_tx_vc,
  phy_tx_valid,
  phy_credit,
  fab_flit,
  fab_hdr,
  fab_valid,
  fab_credit,
  fab_vc_credit,
  fab_pool_credit,
  cfg_awaddr,
  cfg_awvalid,
  cfg_awready,
  cfg_wdata,
  cfg_wstrb,
  cfg_wvalid,
  cfg_wready,
  cfg_bresp,
  cfg_bvalid,
  cfg_bready,
  cfg_araddr,
  cfg_arvalid,
  cfg_arready,
  cfg_rdata,
  cfg_rresp,
  cfg_rvalid,
  cfg_rready,
  rst_link_n,
  rst_fab_n,
  rst_cfg_n,
  scan_in,
  scan_out,
  scan_en,
  scan_mode
);
  input clk_link;
  input clk_fab;
  input clk_link_chip;
  input clk_fab_chip;
  output [511:0] phy_tx_flit;
  output [3:0] phy_tx_vc;
  output phy_tx_valid;
  input [15:0] phy_credit;
  input [511:0] fab_flit;
  input [31:0] fab_hdr;
  input fab_valid;
  output fab_credit;
  output [15:0] fab_vc_credit;
  output fab_pool_credit;
  input [11:0] cfg_awaddr;
  input cfg_awvalid;
  output cfg_awready;
  input [31:0] cfg_wdata;
  input [3:0] cfg_wstrb;
  input cfg_wvalid;
  output cfg_wready;
  output [1:0] cfg_bresp;
  output cfg_bvalid;
  input cfg_bready;
  input [11:0] cfg_araddr;
  input cfg_arvalid;
  output cfg_arready;
  output [31:0] cfg_rdata;
  output [1:0] cfg_rresp;
  output cfg_rvalid;
  input cfg_rready;
  input rst_link_n;
  input rst_fab_n;
  input rst_cfg_n;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input scan_en;
  input scan_mode;

  wire clk_cfg_out;
  wire clk_cfg_chip;

  trevally_vcs u_block (
    .clk_link(clk_link),
    .clk_fab(clk_fab),
    .clk_cfg_out(clk_cfg_out),
    .phy_tx_flit(phy_tx_flit),
    .phy_tx_vc(phy_tx_vc),
    .phy_tx_valid(phy_tx_valid),
    .phy_credit(phy_credit),
    .fab_flit(fab_flit),
    .fab_hdr(fab_hdr),
    .fab_valid(fab_valid),
    .fab_credit(fab_credit),
    .fab_vc_credit(fab_vc_credit),
    .fab_pool_credit(fab_pool_credit),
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
    .rst_link_n(rst_link_n),
    .rst_fab_n(rst_fab_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // Chip registers of the PHY adapter, the CPU fabric and the AXI master
  DFFHQNx1_ASAP7_75t_R u_phy_register (.CLK(clk_link_chip));
  DFFHQNx1_ASAP7_75t_R u_fabric_register (.CLK(clk_fab_chip));
  BUFx4_ASAP7_75t_R u_cfg_clock (.A(clk_cfg_out), .Y(clk_cfg_chip));
  DFFHQNx1_ASAP7_75t_R u_cfg_register (.CLK(clk_cfg_chip));

  // Register of the scan chain on clk_cfg in functional mode. The chip has clk_cfg only as the
  // forwarded clock, so the register hangs on clk_cfg_out, delayed to the clk_cfg registers' mean
  // arrival.
  DFFHQNx1_ASAP7_75t_R u_scan_cfg_register (.CLK(clk_cfg_chip));
endmodule
