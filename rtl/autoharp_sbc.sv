// Autoharp-SBC snooping bus controller

module autoharp_sbc #(
  parameter int OQ_DEPTH = 56
) (
  // clocks and resets
  input  logic         clk_bus,
  input  logic         clk_mem,
  input  logic         rst_bus_n,
  input  logic         rst_mem_n,

  // core 0 write address
  input  logic [3:0]   core0_awid,
  input  logic [31:0]  core0_awaddr,
  input  logic [7:0]   core0_awlen,
  input  logic [2:0]   core0_awsize,
  input  logic [1:0]   core0_awburst,
  input  logic         core0_awlock,
  input  logic [3:0]   core0_awcache,
  input  logic [2:0]   core0_awprot,
  input  logic [2:0]   core0_awsnoop,
  input  logic [1:0]   core0_awdomain,
  input  logic [1:0]   core0_awbar,
  input  logic         core0_awuser,
  input  logic         core0_awvalid,
  output logic         core0_awready,
  // core 0 write data and response
  input  logic [63:0]  core0_wdata,
  input  logic [7:0]   core0_wstrb,
  input  logic         core0_wlast,
  input  logic         core0_wvalid,
  output logic         core0_wready,
  output logic [3:0]   core0_bid,
  output logic [1:0]   core0_bresp,
  output logic         core0_bvalid,
  input  logic         core0_bready,
  input  logic         core0_wack,
  // core 0 read address
  input  logic [3:0]   core0_arid,
  input  logic [31:0]  core0_araddr,
  input  logic [7:0]   core0_arlen,
  input  logic [2:0]   core0_arsize,
  input  logic [1:0]   core0_arburst,
  input  logic         core0_arlock,
  input  logic [3:0]   core0_arcache,
  input  logic [2:0]   core0_arprot,
  input  logic [3:0]   core0_arsnoop,
  input  logic [1:0]   core0_ardomain,
  input  logic [1:0]   core0_arbar,
  input  logic         core0_aruser,
  input  logic         core0_arvalid,
  output logic         core0_arready,
  // core 0 read data
  output logic [3:0]   core0_rid,
  output logic [63:0]  core0_rdata,
  output logic [3:0]   core0_rresp,
  output logic         core0_rlast,
  output logic         core0_rvalid,
  input  logic         core0_rready,
  input  logic         core0_rack,
  // core 0 snoop channels
  output logic         core0_acvalid,
  output logic [31:0]  core0_acaddr,
  output logic [3:0]   core0_acsnoop,
  output logic [2:0]   core0_acprot,
  input  logic         core0_acready,
  input  logic         core0_crvalid,
  input  logic [4:0]   core0_crresp,
  output logic         core0_crready,
  input  logic         core0_cdvalid,
  input  logic [63:0]  core0_cddata,
  input  logic         core0_cdlast,
  output logic         core0_cdready,

  // core 1 write address
  input  logic [3:0]   core1_awid,
  input  logic [31:0]  core1_awaddr,
  input  logic [7:0]   core1_awlen,
  input  logic [2:0]   core1_awsize,
  input  logic [1:0]   core1_awburst,
  input  logic         core1_awlock,
  input  logic [3:0]   core1_awcache,
  input  logic [2:0]   core1_awprot,
  input  logic [2:0]   core1_awsnoop,
  input  logic [1:0]   core1_awdomain,
  input  logic [1:0]   core1_awbar,
  input  logic         core1_awuser,
  input  logic         core1_awvalid,
  output logic         core1_awready,
  // core 1 write data and response
  input  logic [63:0]  core1_wdata,
  input  logic [7:0]   core1_wstrb,
  input  logic         core1_wlast,
  input  logic         core1_wvalid,
  output logic         core1_wready,
  output logic [3:0]   core1_bid,
  output logic [1:0]   core1_bresp,
  output logic         core1_bvalid,
  input  logic         core1_bready,
  input  logic         core1_wack,
  // core 1 read address
  input  logic [3:0]   core1_arid,
  input  logic [31:0]  core1_araddr,
  input  logic [7:0]   core1_arlen,
  input  logic [2:0]   core1_arsize,
  input  logic [1:0]   core1_arburst,
  input  logic         core1_arlock,
  input  logic [3:0]   core1_arcache,
  input  logic [2:0]   core1_arprot,
  input  logic [3:0]   core1_arsnoop,
  input  logic [1:0]   core1_ardomain,
  input  logic [1:0]   core1_arbar,
  input  logic         core1_aruser,
  input  logic         core1_arvalid,
  output logic         core1_arready,
  // core 1 read data
  output logic [3:0]   core1_rid,
  output logic [63:0]  core1_rdata,
  output logic [3:0]   core1_rresp,
  output logic         core1_rlast,
  output logic         core1_rvalid,
  input  logic         core1_rready,
  input  logic         core1_rack,
  // core 1 snoop channels
  output logic         core1_acvalid,
  output logic [31:0]  core1_acaddr,
  output logic [3:0]   core1_acsnoop,
  output logic [2:0]   core1_acprot,
  input  logic         core1_acready,
  input  logic         core1_crvalid,
  input  logic [4:0]   core1_crresp,
  output logic         core1_crready,
  input  logic         core1_cdvalid,
  input  logic [63:0]  core1_cddata,
  input  logic         core1_cdlast,
  output logic         core1_cdready,

  // core 2 write address
  input  logic [3:0]   core2_awid,
  input  logic [31:0]  core2_awaddr,
  input  logic [7:0]   core2_awlen,
  input  logic [2:0]   core2_awsize,
  input  logic [1:0]   core2_awburst,
  input  logic         core2_awlock,
  input  logic [3:0]   core2_awcache,
  input  logic [2:0]   core2_awprot,
  input  logic [2:0]   core2_awsnoop,
  input  logic [1:0]   core2_awdomain,
  input  logic [1:0]   core2_awbar,
  input  logic         core2_awuser,
  input  logic         core2_awvalid,
  output logic         core2_awready,
  // core 2 write data and response
  input  logic [63:0]  core2_wdata,
  input  logic [7:0]   core2_wstrb,
  input  logic         core2_wlast,
  input  logic         core2_wvalid,
  output logic         core2_wready,
  output logic [3:0]   core2_bid,
  output logic [1:0]   core2_bresp,
  output logic         core2_bvalid,
  input  logic         core2_bready,
  input  logic         core2_wack,
  // core 2 read address
  input  logic [3:0]   core2_arid,
  input  logic [31:0]  core2_araddr,
  input  logic [7:0]   core2_arlen,
  input  logic [2:0]   core2_arsize,
  input  logic [1:0]   core2_arburst,
  input  logic         core2_arlock,
  input  logic [3:0]   core2_arcache,
  input  logic [2:0]   core2_arprot,
  input  logic [3:0]   core2_arsnoop,
  input  logic [1:0]   core2_ardomain,
  input  logic [1:0]   core2_arbar,
  input  logic         core2_aruser,
  input  logic         core2_arvalid,
  output logic         core2_arready,
  // core 2 read data
  output logic [3:0]   core2_rid,
  output logic [63:0]  core2_rdata,
  output logic [3:0]   core2_rresp,
  output logic         core2_rlast,
  output logic         core2_rvalid,
  input  logic         core2_rready,
  input  logic         core2_rack,
  // core 2 snoop channels
  output logic         core2_acvalid,
  output logic [31:0]  core2_acaddr,
  output logic [3:0]   core2_acsnoop,
  output logic [2:0]   core2_acprot,
  input  logic         core2_acready,
  input  logic         core2_crvalid,
  input  logic [4:0]   core2_crresp,
  output logic         core2_crready,
  input  logic         core2_cdvalid,
  input  logic [63:0]  core2_cddata,
  input  logic         core2_cdlast,
  output logic         core2_cdready,

  // core 3 write address
  input  logic [3:0]   core3_awid,
  input  logic [31:0]  core3_awaddr,
  input  logic [7:0]   core3_awlen,
  input  logic [2:0]   core3_awsize,
  input  logic [1:0]   core3_awburst,
  input  logic         core3_awlock,
  input  logic [3:0]   core3_awcache,
  input  logic [2:0]   core3_awprot,
  input  logic [2:0]   core3_awsnoop,
  input  logic [1:0]   core3_awdomain,
  input  logic [1:0]   core3_awbar,
  input  logic         core3_awuser,
  input  logic         core3_awvalid,
  output logic         core3_awready,
  // core 3 write data and response
  input  logic [63:0]  core3_wdata,
  input  logic [7:0]   core3_wstrb,
  input  logic         core3_wlast,
  input  logic         core3_wvalid,
  output logic         core3_wready,
  output logic [3:0]   core3_bid,
  output logic [1:0]   core3_bresp,
  output logic         core3_bvalid,
  input  logic         core3_bready,
  input  logic         core3_wack,
  // core 3 read address
  input  logic [3:0]   core3_arid,
  input  logic [31:0]  core3_araddr,
  input  logic [7:0]   core3_arlen,
  input  logic [2:0]   core3_arsize,
  input  logic [1:0]   core3_arburst,
  input  logic         core3_arlock,
  input  logic [3:0]   core3_arcache,
  input  logic [2:0]   core3_arprot,
  input  logic [3:0]   core3_arsnoop,
  input  logic [1:0]   core3_ardomain,
  input  logic [1:0]   core3_arbar,
  input  logic         core3_aruser,
  input  logic         core3_arvalid,
  output logic         core3_arready,
  // core 3 read data
  output logic [3:0]   core3_rid,
  output logic [63:0]  core3_rdata,
  output logic [3:0]   core3_rresp,
  output logic         core3_rlast,
  output logic         core3_rvalid,
  input  logic         core3_rready,
  input  logic         core3_rack,
  // core 3 snoop channels
  output logic         core3_acvalid,
  output logic [31:0]  core3_acaddr,
  output logic [3:0]   core3_acsnoop,
  output logic [2:0]   core3_acprot,
  input  logic         core3_acready,
  input  logic         core3_crvalid,
  input  logic [4:0]   core3_crresp,
  output logic         core3_crready,
  input  logic         core3_cdvalid,
  input  logic [63:0]  core3_cddata,
  input  logic         core3_cdlast,
  output logic         core3_cdready,

  // memory write address
  output logic [6:0]   mem_awid,
  output logic [31:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic [2:0]   mem_awsize,
  output logic [1:0]   mem_awburst,
  output logic         mem_awlock,
  output logic [3:0]   mem_awcache,
  output logic [2:0]   mem_awprot,
  output logic         mem_awvalid,
  input  logic         mem_awready,
  // memory write data and response
  output logic [63:0]  mem_wdata,
  output logic [7:0]   mem_wstrb,
  output logic         mem_wlast,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  input  logic [6:0]   mem_bid,
  input  logic [1:0]   mem_bresp,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  // memory read address
  output logic [6:0]   mem_arid,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  output logic         mem_arlock,
  output logic [3:0]   mem_arcache,
  output logic [2:0]   mem_arprot,
  output logic         mem_arvalid,
  input  logic         mem_arready,
  // memory read data
  input  logic [6:0]   mem_rid,
  input  logic [63:0]  mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  input  logic         mem_rvalid,
  output logic         mem_rready,

  // status
  output logic [1:0]   status_lockstep_mismatch,
  output logic         status_tag_corrected,
  output logic         status_tag_uncorrectable,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import autoharp_pkg::*;

  // active lockstep pairing
  logic [1:0] pair_en;

  // resets
  logic rst_bus_sync_n;
  logic rst_mem_sync_n;

  reset_sync u_reset_sync_bus (
    .clk(clk_bus),
    .rst_in_n(rst_bus_n),
    .test_mode(test_mode),
    .rst_out_n(rst_bus_sync_n)
  );

  reset_sync u_reset_sync_mem (
    .clk(clk_mem),
    .rst_in_n(rst_mem_n),
    .test_mode(test_mode),
    .rst_out_n(rst_mem_sync_n)
  );

  // core pins gathered by core index
  logic [3:0][3:0] pin_awid;
  logic [3:0][31:0] pin_awaddr;
  logic [3:0][7:0] pin_awlen;
  logic [3:0][2:0] pin_awsize;
  logic [3:0][1:0] pin_awburst;
  logic [3:0][0:0] pin_awlock;
  logic [3:0][3:0] pin_awcache;
  logic [3:0][2:0] pin_awprot;
  logic [3:0][2:0] pin_awsnoop;
  logic [3:0][1:0] pin_awdomain;
  logic [3:0][1:0] pin_awbar;
  logic [3:0][0:0] pin_awuser;
  logic [3:0][0:0] pin_awvalid;
  logic [3:0][63:0] pin_wdata;
  logic [3:0][7:0] pin_wstrb;
  logic [3:0][0:0] pin_wlast;
  logic [3:0][0:0] pin_wvalid;
  logic [3:0][0:0] pin_bready;
  logic [3:0][0:0] pin_wack;
  logic [3:0][3:0] pin_arid;
  logic [3:0][31:0] pin_araddr;
  logic [3:0][7:0] pin_arlen;
  logic [3:0][2:0] pin_arsize;
  logic [3:0][1:0] pin_arburst;
  logic [3:0][0:0] pin_arlock;
  logic [3:0][3:0] pin_arcache;
  logic [3:0][2:0] pin_arprot;
  logic [3:0][3:0] pin_arsnoop;
  logic [3:0][1:0] pin_ardomain;
  logic [3:0][1:0] pin_arbar;
  logic [3:0][0:0] pin_aruser;
  logic [3:0][0:0] pin_arvalid;
  logic [3:0][0:0] pin_rready;
  logic [3:0][0:0] pin_rack;
  logic [3:0][0:0] pin_acready;
  logic [3:0][0:0] pin_crvalid;
  logic [3:0][4:0] pin_crresp;
  logic [3:0][0:0] pin_cdvalid;
  logic [3:0][63:0] pin_cddata;
  logic [3:0][0:0] pin_cdlast;
  logic [3:0][0:0] pin_awready;
  logic [3:0][0:0] pin_wready;
  logic [3:0][3:0] pin_bid;
  logic [3:0][1:0] pin_bresp;
  logic [3:0][0:0] pin_bvalid;
  logic [3:0][0:0] pin_arready;
  logic [3:0][3:0] pin_rid;
  logic [3:0][63:0] pin_rdata;
  logic [3:0][3:0] pin_rresp;
  logic [3:0][0:0] pin_rlast;
  logic [3:0][0:0] pin_rvalid;
  logic [3:0][0:0] pin_acvalid;
  logic [3:0][31:0] pin_acaddr;
  logic [3:0][3:0] pin_acsnoop;
  logic [3:0][2:0] pin_acprot;
  logic [3:0][0:0] pin_crready;
  logic [3:0][0:0] pin_cdready;

  // inbound pins
  assign pin_awid[0] = core0_awid;
  assign pin_awaddr[0] = core0_awaddr;
  assign pin_awlen[0] = core0_awlen;
  assign pin_awsize[0] = core0_awsize;
  assign pin_awburst[0] = core0_awburst;
  assign pin_awlock[0] = core0_awlock;
  assign pin_awcache[0] = core0_awcache;
  assign pin_awprot[0] = core0_awprot;
  assign pin_awsnoop[0] = core0_awsnoop;
  assign pin_awdomain[0] = core0_awdomain;
  assign pin_awbar[0] = core0_awbar;
  assign pin_awuser[0] = core0_awuser;
  assign pin_awvalid[0] = core0_awvalid;
  assign pin_wdata[0] = core0_wdata;
  assign pin_wstrb[0] = core0_wstrb;
  assign pin_wlast[0] = core0_wlast;
  assign pin_wvalid[0] = core0_wvalid;
  assign pin_bready[0] = core0_bready;
  assign pin_wack[0] = core0_wack;
  assign pin_arid[0] = core0_arid;
  assign pin_araddr[0] = core0_araddr;
  assign pin_arlen[0] = core0_arlen;
  assign pin_arsize[0] = core0_arsize;
  assign pin_arburst[0] = core0_arburst;
  assign pin_arlock[0] = core0_arlock;
  assign pin_arcache[0] = core0_arcache;
  assign pin_arprot[0] = core0_arprot;
  assign pin_arsnoop[0] = core0_arsnoop;
  assign pin_ardomain[0] = core0_ardomain;
  assign pin_arbar[0] = core0_arbar;
  assign pin_aruser[0] = core0_aruser;
  assign pin_arvalid[0] = core0_arvalid;
  assign pin_rready[0] = core0_rready;
  assign pin_rack[0] = core0_rack;
  assign pin_acready[0] = core0_acready;
  assign pin_crvalid[0] = core0_crvalid;
  assign pin_crresp[0] = core0_crresp;
  assign pin_cdvalid[0] = core0_cdvalid;
  assign pin_cddata[0] = core0_cddata;
  assign pin_cdlast[0] = core0_cdlast;
  assign pin_awid[1] = core1_awid;
  assign pin_awaddr[1] = core1_awaddr;
  assign pin_awlen[1] = core1_awlen;
  assign pin_awsize[1] = core1_awsize;
  assign pin_awburst[1] = core1_awburst;
  assign pin_awlock[1] = core1_awlock;
  assign pin_awcache[1] = core1_awcache;
  assign pin_awprot[1] = core1_awprot;
  assign pin_awsnoop[1] = core1_awsnoop;
  assign pin_awdomain[1] = core1_awdomain;
  assign pin_awbar[1] = core1_awbar;
  assign pin_awuser[1] = core1_awuser;
  assign pin_awvalid[1] = core1_awvalid;
  assign pin_wdata[1] = core1_wdata;
  assign pin_wstrb[1] = core1_wstrb;
  assign pin_wlast[1] = core1_wlast;
  assign pin_wvalid[1] = core1_wvalid;
  assign pin_bready[1] = core1_bready;
  assign pin_wack[1] = core1_wack;
  assign pin_arid[1] = core1_arid;
  assign pin_araddr[1] = core1_araddr;
  assign pin_arlen[1] = core1_arlen;
  assign pin_arsize[1] = core1_arsize;
  assign pin_arburst[1] = core1_arburst;
  assign pin_arlock[1] = core1_arlock;
  assign pin_arcache[1] = core1_arcache;
  assign pin_arprot[1] = core1_arprot;
  assign pin_arsnoop[1] = core1_arsnoop;
  assign pin_ardomain[1] = core1_ardomain;
  assign pin_arbar[1] = core1_arbar;
  assign pin_aruser[1] = core1_aruser;
  assign pin_arvalid[1] = core1_arvalid;
  assign pin_rready[1] = core1_rready;
  assign pin_rack[1] = core1_rack;
  assign pin_acready[1] = core1_acready;
  assign pin_crvalid[1] = core1_crvalid;
  assign pin_crresp[1] = core1_crresp;
  assign pin_cdvalid[1] = core1_cdvalid;
  assign pin_cddata[1] = core1_cddata;
  assign pin_cdlast[1] = core1_cdlast;
  assign pin_awid[2] = core2_awid;
  assign pin_awaddr[2] = core2_awaddr;
  assign pin_awlen[2] = core2_awlen;
  assign pin_awsize[2] = core2_awsize;
  assign pin_awburst[2] = core2_awburst;
  assign pin_awlock[2] = core2_awlock;
  assign pin_awcache[2] = core2_awcache;
  assign pin_awprot[2] = core2_awprot;
  assign pin_awsnoop[2] = core2_awsnoop;
  assign pin_awdomain[2] = core2_awdomain;
  assign pin_awbar[2] = core2_awbar;
  assign pin_awuser[2] = core2_awuser;
  assign pin_awvalid[2] = core2_awvalid;
  assign pin_wdata[2] = core2_wdata;
  assign pin_wstrb[2] = core2_wstrb;
  assign pin_wlast[2] = core2_wlast;
  assign pin_wvalid[2] = core2_wvalid;
  assign pin_bready[2] = core2_bready;
  assign pin_wack[2] = core2_wack;
  assign pin_arid[2] = core2_arid;
  assign pin_araddr[2] = core2_araddr;
  assign pin_arlen[2] = core2_arlen;
  assign pin_arsize[2] = core2_arsize;
  assign pin_arburst[2] = core2_arburst;
  assign pin_arlock[2] = core2_arlock;
  assign pin_arcache[2] = core2_arcache;
  assign pin_arprot[2] = core2_arprot;
  assign pin_arsnoop[2] = core2_arsnoop;
  assign pin_ardomain[2] = core2_ardomain;
  assign pin_arbar[2] = core2_arbar;
  assign pin_aruser[2] = core2_aruser;
  assign pin_arvalid[2] = core2_arvalid;
  assign pin_rready[2] = core2_rready;
  assign pin_rack[2] = core2_rack;
  assign pin_acready[2] = core2_acready;
  assign pin_crvalid[2] = core2_crvalid;
  assign pin_crresp[2] = core2_crresp;
  assign pin_cdvalid[2] = core2_cdvalid;
  assign pin_cddata[2] = core2_cddata;
  assign pin_cdlast[2] = core2_cdlast;
  assign pin_awid[3] = core3_awid;
  assign pin_awaddr[3] = core3_awaddr;
  assign pin_awlen[3] = core3_awlen;
  assign pin_awsize[3] = core3_awsize;
  assign pin_awburst[3] = core3_awburst;
  assign pin_awlock[3] = core3_awlock;
  assign pin_awcache[3] = core3_awcache;
  assign pin_awprot[3] = core3_awprot;
  assign pin_awsnoop[3] = core3_awsnoop;
  assign pin_awdomain[3] = core3_awdomain;
  assign pin_awbar[3] = core3_awbar;
  assign pin_awuser[3] = core3_awuser;
  assign pin_awvalid[3] = core3_awvalid;
  assign pin_wdata[3] = core3_wdata;
  assign pin_wstrb[3] = core3_wstrb;
  assign pin_wlast[3] = core3_wlast;
  assign pin_wvalid[3] = core3_wvalid;
  assign pin_bready[3] = core3_bready;
  assign pin_wack[3] = core3_wack;
  assign pin_arid[3] = core3_arid;
  assign pin_araddr[3] = core3_araddr;
  assign pin_arlen[3] = core3_arlen;
  assign pin_arsize[3] = core3_arsize;
  assign pin_arburst[3] = core3_arburst;
  assign pin_arlock[3] = core3_arlock;
  assign pin_arcache[3] = core3_arcache;
  assign pin_arprot[3] = core3_arprot;
  assign pin_arsnoop[3] = core3_arsnoop;
  assign pin_ardomain[3] = core3_ardomain;
  assign pin_arbar[3] = core3_arbar;
  assign pin_aruser[3] = core3_aruser;
  assign pin_arvalid[3] = core3_arvalid;
  assign pin_rready[3] = core3_rready;
  assign pin_rack[3] = core3_rack;
  assign pin_acready[3] = core3_acready;
  assign pin_crvalid[3] = core3_crvalid;
  assign pin_crresp[3] = core3_crresp;
  assign pin_cdvalid[3] = core3_cdvalid;
  assign pin_cddata[3] = core3_cddata;
  assign pin_cdlast[3] = core3_cdlast;

  // outbound pins, a secondary core of an enabled pair sees its primary
  assign core0_awready = pin_awready[0];
  assign core0_wready = pin_wready[0];
  assign core0_bid = pin_bid[0];
  assign core0_bresp = pin_bresp[0];
  assign core0_bvalid = pin_bvalid[0];
  assign core0_arready = pin_arready[0];
  assign core0_rid = pin_rid[0];
  assign core0_rdata = pin_rdata[0];
  assign core0_rresp = pin_rresp[0];
  assign core0_rlast = pin_rlast[0];
  assign core0_rvalid = pin_rvalid[0];
  assign core0_acvalid = pin_acvalid[0];
  assign core0_acaddr = pin_acaddr[0];
  assign core0_acsnoop = pin_acsnoop[0];
  assign core0_acprot = pin_acprot[0];
  assign core0_crready = pin_crready[0];
  assign core0_cdready = pin_cdready[0];
  assign core1_awready = pair_en[0] ? pin_awready[0] : pin_awready[1];
  assign core1_wready = pair_en[0] ? pin_wready[0] : pin_wready[1];
  assign core1_bid = pair_en[0] ? pin_bid[0] : pin_bid[1];
  assign core1_bresp = pair_en[0] ? pin_bresp[0] : pin_bresp[1];
  assign core1_bvalid = pair_en[0] ? pin_bvalid[0] : pin_bvalid[1];
  assign core1_arready = pair_en[0] ? pin_arready[0] : pin_arready[1];
  assign core1_rid = pair_en[0] ? pin_rid[0] : pin_rid[1];
  assign core1_rdata = pair_en[0] ? pin_rdata[0] : pin_rdata[1];
  assign core1_rresp = pair_en[0] ? pin_rresp[0] : pin_rresp[1];
  assign core1_rlast = pair_en[0] ? pin_rlast[0] : pin_rlast[1];
  assign core1_rvalid = pair_en[0] ? pin_rvalid[0] : pin_rvalid[1];
  assign core1_acvalid = pair_en[0] ? pin_acvalid[0] : pin_acvalid[1];
  assign core1_acaddr = pair_en[0] ? pin_acaddr[0] : pin_acaddr[1];
  assign core1_acsnoop = pair_en[0] ? pin_acsnoop[0] : pin_acsnoop[1];
  assign core1_acprot = pair_en[0] ? pin_acprot[0] : pin_acprot[1];
  assign core1_crready = pair_en[0] ? pin_crready[0] : pin_crready[1];
  assign core1_cdready = pair_en[0] ? pin_cdready[0] : pin_cdready[1];
  assign core2_awready = pin_awready[2];
  assign core2_wready = pin_wready[2];
  assign core2_bid = pin_bid[2];
  assign core2_bresp = pin_bresp[2];
  assign core2_bvalid = pin_bvalid[2];
  assign core2_arready = pin_arready[2];
  assign core2_rid = pin_rid[2];
  assign core2_rdata = pin_rdata[2];
  assign core2_rresp = pin_rresp[2];
  assign core2_rlast = pin_rlast[2];
  assign core2_rvalid = pin_rvalid[2];
  assign core2_acvalid = pin_acvalid[2];
  assign core2_acaddr = pin_acaddr[2];
  assign core2_acsnoop = pin_acsnoop[2];
  assign core2_acprot = pin_acprot[2];
  assign core2_crready = pin_crready[2];
  assign core2_cdready = pin_cdready[2];
  assign core3_awready = pair_en[1] ? pin_awready[2] : pin_awready[3];
  assign core3_wready = pair_en[1] ? pin_wready[2] : pin_wready[3];
  assign core3_bid = pair_en[1] ? pin_bid[2] : pin_bid[3];
  assign core3_bresp = pair_en[1] ? pin_bresp[2] : pin_bresp[3];
  assign core3_bvalid = pair_en[1] ? pin_bvalid[2] : pin_bvalid[3];
  assign core3_arready = pair_en[1] ? pin_arready[2] : pin_arready[3];
  assign core3_rid = pair_en[1] ? pin_rid[2] : pin_rid[3];
  assign core3_rdata = pair_en[1] ? pin_rdata[2] : pin_rdata[3];
  assign core3_rresp = pair_en[1] ? pin_rresp[2] : pin_rresp[3];
  assign core3_rlast = pair_en[1] ? pin_rlast[2] : pin_rlast[3];
  assign core3_rvalid = pair_en[1] ? pin_rvalid[2] : pin_rvalid[3];
  assign core3_acvalid = pair_en[1] ? pin_acvalid[2] : pin_acvalid[3];
  assign core3_acaddr = pair_en[1] ? pin_acaddr[2] : pin_acaddr[3];
  assign core3_acsnoop = pair_en[1] ? pin_acsnoop[2] : pin_acsnoop[3];
  assign core3_acprot = pair_en[1] ? pin_acprot[2] : pin_acprot[3];
  assign core3_crready = pair_en[1] ? pin_crready[2] : pin_crready[3];
  assign core3_cdready = pair_en[1] ? pin_cdready[2] : pin_cdready[3];

  // inbound signals compared in a pair (284 bits a core)
  logic [3:0][283:0] inbound;
  assign inbound[0] = {core0_awid, core0_awaddr, core0_awlen, core0_awsize, core0_awburst, core0_awlock, core0_awcache, core0_awprot, core0_awsnoop, core0_awdomain, core0_awbar, core0_awuser, core0_awvalid, core0_wdata, core0_wstrb, core0_wlast, core0_wvalid, core0_bready, core0_wack, core0_arid, core0_araddr, core0_arlen, core0_arsize, core0_arburst, core0_arlock, core0_arcache, core0_arprot, core0_arsnoop, core0_ardomain, core0_arbar, core0_aruser, core0_arvalid, core0_rready, core0_rack, core0_acready, core0_crvalid, core0_crresp, core0_cdvalid, core0_cddata, core0_cdlast};
  assign inbound[1] = {core1_awid, core1_awaddr, core1_awlen, core1_awsize, core1_awburst, core1_awlock, core1_awcache, core1_awprot, core1_awsnoop, core1_awdomain, core1_awbar, core1_awuser, core1_awvalid, core1_wdata, core1_wstrb, core1_wlast, core1_wvalid, core1_bready, core1_wack, core1_arid, core1_araddr, core1_arlen, core1_arsize, core1_arburst, core1_arlock, core1_arcache, core1_arprot, core1_arsnoop, core1_ardomain, core1_arbar, core1_aruser, core1_arvalid, core1_rready, core1_rack, core1_acready, core1_crvalid, core1_crresp, core1_cdvalid, core1_cddata, core1_cdlast};
  assign inbound[2] = {core2_awid, core2_awaddr, core2_awlen, core2_awsize, core2_awburst, core2_awlock, core2_awcache, core2_awprot, core2_awsnoop, core2_awdomain, core2_awbar, core2_awuser, core2_awvalid, core2_wdata, core2_wstrb, core2_wlast, core2_wvalid, core2_bready, core2_wack, core2_arid, core2_araddr, core2_arlen, core2_arsize, core2_arburst, core2_arlock, core2_arcache, core2_arprot, core2_arsnoop, core2_ardomain, core2_arbar, core2_aruser, core2_arvalid, core2_rready, core2_rack, core2_acready, core2_crvalid, core2_crresp, core2_cdvalid, core2_cddata, core2_cdlast};
  assign inbound[3] = {core3_awid, core3_awaddr, core3_awlen, core3_awsize, core3_awburst, core3_awlock, core3_awcache, core3_awprot, core3_awsnoop, core3_awdomain, core3_awbar, core3_awuser, core3_awvalid, core3_wdata, core3_wstrb, core3_wlast, core3_wvalid, core3_bready, core3_wack, core3_arid, core3_araddr, core3_arlen, core3_arsize, core3_arburst, core3_arlock, core3_arcache, core3_arprot, core3_arsnoop, core3_ardomain, core3_arbar, core3_aruser, core3_arvalid, core3_rready, core3_rack, core3_acready, core3_crvalid, core3_crresp, core3_cdvalid, core3_cddata, core3_cdlast};

  // configuration and slot counters
  logic [5:0] slot_count;
  logic [31:0] req_table;
  logic [31:0] data_table;
  logic [3:0][63:0] cfg_rdata;
  logic cfg_wr_valid;
  logic [6:0] cfg_wr_offset;
  logic [1:0] cfg_wr_beat;
  logic [63:0] cfg_wr_data;
  logic [7:0] cfg_wr_strb;
  logic cfg_wr_last;
  logic cfg_wr_done;
  logic cfg_wr_ok;
  logic [7:0] inj_arm;
  logic [26:0] inj_mask;
  logic [3:0] core_busy;
  logic [7:0] bank_empty;
  logic [3:0] snoop_due;
  logic [1:0] secondary_off;
  logic [3:0] request_hold;
  logic corrected_pulse;
  logic uncorrectable_pulse;

  // tag banks
  logic [7:0] bank_init_done;
  logic init_done;
  logic lk_valid;
  logic [7:0] lk_set;
  logic [18:0] lk_tag;
  logic [7:0] res_hit;
  logic [7:0][1:0] res_state;
  logic [7:0][18:0] res_tag;
  logic [7:0] res_corrected;
  logic [7:0] res_uncorrectable;
  logic [7:0] res_occupied;
  logic [7:0] wr_valid;
  logic [7:0] wr_set;
  logic [7:0][20:0] wr_word;

  // requests
  logic [3:0] req_valid;
  logic [3:0] req_write;
  logic [3:0][3:0] req_kind;
  logic [3:0][26:0] req_line;
  logic [3:0][3:0] req_id;
  logic [3:0] req_way;
  logic [3:0][2:0] req_prot;
  logic [3:0] req_error;
  logic [3:0] req_config;
  logic [3:0] req_pop_write;
  logic [3:0] req_pop_read;
  logic [3:0] queue_empty;

  // S1
  logic s1_valid;
  logic s1_read;
  logic s1_write;
  logic [1:0] s1_core;
  logic [3:0] s1_kind;
  logic [26:0] s1_line;
  logic [3:0] s1_id;
  logic s1_way;
  logic [2:0] s1_prot;
  logic s1_config;
  logic s1_error;
  logic s1_other_retry;
  logic oq_accept;
  logic [6:0] oq_index;
  logic s1_reserve;
  logic [6:0] wbq_index;
  logic wbq_room;
  logic wbq_write_room;

  // S4 and S5
  logic s4_valid;
  logic [1:0] s4_core;
  logic [3:0] s4_kind;
  logic s4_way;
  logic [26:0] s4_line;
  logic [2:0] s4_prot;
  logic [6:0] s4_oq_index;
  logic s4_config;
  logic s4_error;
  logic dec_valid;
  logic [6:0] dec_index;
  logic [3:0] dec_snoop_mask;
  logic dec_dataless;
  logic dec_reserve;

  // snoop channels
  logic [3:0] ac_push;
  logic [26:0] ac_line;
  logic [3:0] ac_snoop;
  logic [2:0] ac_prot;
  logic [3:0][3:0] ac_free;
  logic [3:0] cr_valid;
  logic [3:0][4:0] cr_resp;
  logic [3:0] cr_evt_valid;
  logic [3:0][6:0] cr_evt_index;
  logic [3:0] cr_evt_data;
  logic [3:0] cr_evt_shared;
  logic [3:0] cr_evt_dirty;
  logic [3:0] cdjob_push;
  logic [3:0][6:0] cdjob_index;
  logic [3:0][1:0] cdjob_type;
  logic [3:0][26:0] cdjob_line;

  // write jobs
  logic wjob_push;
  logic [1:0] wjob_core;
  logic [1:0] wjob_type;
  logic [6:0] wjob_index;
  logic [3:0] wjob_id;
  logic [26:0] wjob_line;
  logic wjob_error;
  logic [3:0] wjob_room;

  // read returns
  logic [3:0] rd_valid;
  logic [3:0][6:0] rd_index;
  logic [3:0][3:0] rd_id;
  logic [3:0][3:0] rd_resp;
  logic [3:0] rd_config;
  logic [3:0] rd_dataless;
  logic r_sent_valid;
  logic [6:0] r_sent_index;
  logic [3:0] rack_pulse;
  logic [3:0] rack_valid;
  logic [3:0][6:0] rack_index;
  logic [3:0] oq_core_busy;
  logic [3:0] data_core_busy;
  logic [2:0] swb_release;

  // core-side beats
  logic [3:0] w_ready;
  logic [3:0] w_beat_valid;
  logic [3:0][63:0] w_beat_data;
  logic [3:0][7:0] w_beat_strb;
  logic [3:0] w_beat_last;
  logic [3:0] cd_ready;
  logic [3:0] cd_beat_valid;
  logic [3:0][63:0] cd_beat_data;
  logic [3:0] cd_beat_last;
  logic [3:0] r_valid;
  logic [63:0] r_data;
  logic [3:0] r_id;
  logic [3:0] r_resp;
  logic r_last;
  logic [3:0] b_push;
  logic [3:0][3:0] b_id;
  logic [3:0][1:0] b_resp;
  logic [3:0] b_space;

  // buffer and memory events
  logic cd_done_valid;
  logic [6:0] cd_done_index;
  logic wdone_valid;
  logic [6:0] wdone_index;
  logic [31:0] wdone_strb;
  logic swb_request;
  logic [26:0] swb_request_line;
  logic [6:0] swb_index;
  logic mrd_valid;
  logic [6:0] mrd_index;
  logic [26:0] mrd_line;
  logic mrd_probed;
  logic mrd_take;
  logic mrd_defer;
  logic [26:0] probe_line;
  logic probe_busy;
  logic probe_tail_valid;
  logic [6:0] probe_tail_index;
  logic wbq_free_valid;
  logic [6:0] wbq_free_index;
  logic fill_valid;
  logic [6:0] fill_index;
  logic [1:0] fill_beat;
  logic [63:0] fill_data;
  logic fill_ready;
  logic fill_done_valid;
  logic [6:0] fill_done_index;
  logic fill_done_error;
  logic mwr_valid;
  logic [6:0] mwr_index;
  logic [26:0] mwr_line;
  logic [31:0] mwr_strb;
  logic mwr_take;
  logic wbr_valid;
  logic [6:0] wbr_index;
  logic [1:0] wbr_beat;
  logic [63:0] wbr_data;
  logic wbr_data_valid;
  logic mwr_b_valid;
  logic [6:0] mwr_b_index;
  logic mwr_b_error;
  logic mem_replay;

  // core ports, idle while the tags initialise or when secondary in a pair
  logic [3:0] port_enable;

  assign init_done = &bank_init_done;
  assign port_enable[0] = init_done;
  assign port_enable[1] = init_done & ~pair_en[0];
  assign port_enable[2] = init_done;
  assign port_enable[3] = init_done & ~pair_en[1];

  for (genvar c = 0; c < 4; c++) begin : g_core
    core_port u_core_port (
      .clk(clk_bus),
      .rst_n(rst_bus_sync_n),
      .scan_en(scan_en),
      .port_enable(port_enable[c]),
      .request_hold(request_hold[c]),
      .awid(pin_awid[c]),
      .awaddr(pin_awaddr[c]),
      .awlen(pin_awlen[c]),
      .awsize(pin_awsize[c]),
      .awburst(pin_awburst[c]),
      .awlock(pin_awlock[c]),
      .awcache(pin_awcache[c]),
      .awprot(pin_awprot[c]),
      .awsnoop(pin_awsnoop[c]),
      .awdomain(pin_awdomain[c]),
      .awbar(pin_awbar[c]),
      .awuser(pin_awuser[c]),
      .awvalid(pin_awvalid[c]),
      .awready(pin_awready[c]),
      .wdata(pin_wdata[c]),
      .wstrb(pin_wstrb[c]),
      .wlast(pin_wlast[c]),
      .wvalid(pin_wvalid[c]),
      .wready(pin_wready[c]),
      .bid(pin_bid[c]),
      .bresp(pin_bresp[c]),
      .bvalid(pin_bvalid[c]),
      .bready(pin_bready[c]),
      .wack(pin_wack[c]),
      .arid(pin_arid[c]),
      .araddr(pin_araddr[c]),
      .arlen(pin_arlen[c]),
      .arsize(pin_arsize[c]),
      .arburst(pin_arburst[c]),
      .arlock(pin_arlock[c]),
      .arcache(pin_arcache[c]),
      .arprot(pin_arprot[c]),
      .arsnoop(pin_arsnoop[c]),
      .ardomain(pin_ardomain[c]),
      .arbar(pin_arbar[c]),
      .aruser(pin_aruser[c]),
      .arvalid(pin_arvalid[c]),
      .arready(pin_arready[c]),
      .rid(pin_rid[c]),
      .rdata(pin_rdata[c]),
      .rresp(pin_rresp[c]),
      .rlast(pin_rlast[c]),
      .rvalid(pin_rvalid[c]),
      .rready(pin_rready[c]),
      .rack(pin_rack[c]),
      .acvalid(pin_acvalid[c]),
      .acaddr(pin_acaddr[c]),
      .acsnoop(pin_acsnoop[c]),
      .acprot(pin_acprot[c]),
      .acready(pin_acready[c]),
      .crvalid(pin_crvalid[c]),
      .crresp(pin_crresp[c]),
      .crready(pin_crready[c]),
      .cdvalid(pin_cdvalid[c]),
      .cddata(pin_cddata[c]),
      .cdlast(pin_cdlast[c]),
      .cdready(pin_cdready[c]),
      .req_valid(req_valid[c]),
      .req_write(req_write[c]),
      .req_kind(req_kind[c]),
      .req_line(req_line[c]),
      .req_id(req_id[c]),
      .req_way(req_way[c]),
      .req_prot(req_prot[c]),
      .req_error(req_error[c]),
      .req_config(req_config[c]),
      .req_pop_write(req_pop_write[c]),
      .req_pop_read(req_pop_read[c]),
      .ac_push(ac_push[c]),
      .ac_line(ac_line),
      .ac_snoop(ac_snoop),
      .ac_prot(ac_prot),
      .ac_free(ac_free[c]),
      .cr_valid(cr_valid[c]),
      .cr_resp(cr_resp[c]),
      .w_ready(w_ready[c]),
      .w_beat_valid(w_beat_valid[c]),
      .w_beat_data(w_beat_data[c]),
      .w_beat_strb(w_beat_strb[c]),
      .w_beat_last(w_beat_last[c]),
      .cd_ready(cd_ready[c]),
      .cd_beat_valid(cd_beat_valid[c]),
      .cd_beat_data(cd_beat_data[c]),
      .cd_beat_last(cd_beat_last[c]),
      .r_valid(r_valid[c]),
      .r_data(r_data),
      .r_id(r_id),
      .r_resp(r_resp),
      .r_last(r_last),
      .b_push(b_push[c]),
      .b_id(b_id[c]),
      .b_resp(b_resp[c]),
      .b_space(b_space[c]),
      .rack_pulse(rack_pulse[c]),
      .queue_empty(queue_empty[c])
    );
  end

  // lockstep pairs
  for (genvar p = 0; p < 2; p++) begin : g_pair
    lockstep_compare #(
      .WIDTH(284)
    ) u_lockstep_compare (
      .clk(clk_bus),
      .rst_n(rst_bus_sync_n),
      .enable(pair_en[p]),
      .primary(inbound[2 * p]),
      .secondary(inbound[2 * p + 1]),
      .mismatch(status_lockstep_mismatch[p])
    );
  end

  // request pipeline
  request_phase #(
    .OQ_DEPTH(OQ_DEPTH)
  ) u_request_phase (
    .clk(clk_bus),
    .rst_n(rst_bus_sync_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .req_table(req_table),
    .slot_count(slot_count),
    .pair_en(pair_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_way(req_way),
    .req_error(req_error),
    .req_config(req_config),
    .req_kind(req_kind),
    .req_line(req_line),
    .req_id(req_id),
    .req_prot(req_prot),
    .req_pop_write(req_pop_write),
    .req_pop_read(req_pop_read),
    .ac_free(ac_free),
    .wbq_room(wbq_room),
    .wbq_write_room(wbq_write_room),
    .wjob_room(wjob_room),
    .s1_valid(s1_valid),
    .s1_read(s1_read),
    .s1_write(s1_write),
    .s1_core(s1_core),
    .s1_kind(s1_kind),
    .s1_line(s1_line),
    .s1_id(s1_id),
    .s1_way(s1_way),
    .s1_prot(s1_prot),
    .s1_config(s1_config),
    .s1_error(s1_error),
    .s1_other_retry(s1_other_retry),
    .oq_accept(oq_accept),
    .oq_index(oq_index),
    .wbq_index(wbq_index),
    .wjob_push(wjob_push),
    .wjob_core(wjob_core),
    .wjob_type(wjob_type),
    .wjob_index(wjob_index),
    .wjob_id(wjob_id),
    .wjob_line(wjob_line),
    .wjob_error(wjob_error),
    .lk_valid(lk_valid),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .s4_valid(s4_valid),
    .s4_core(s4_core),
    .s4_kind(s4_kind),
    .s4_way(s4_way),
    .s4_line(s4_line),
    .s4_prot(s4_prot),
    .s4_oq_index(s4_oq_index),
    .s4_config(s4_config),
    .s4_error(s4_error)
  );

  // ordering queue
  ordering_queue #(
    .OQ_DEPTH(OQ_DEPTH)
  ) u_ordering_queue (
    .clk(clk_bus),
    .rst_n(rst_bus_sync_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_read(s1_read),
    .s1_core(s1_core),
    .s1_kind(s1_kind),
    .s1_line(s1_line),
    .s1_id(s1_id),
    .s1_config(s1_config),
    .s1_error(s1_error),
    .s1_other_retry(s1_other_retry),
    .oq_accept(oq_accept),
    .oq_index(oq_index),
    .dec_valid(dec_valid),
    .dec_index(dec_index),
    .dec_snoop_mask(dec_snoop_mask),
    .dec_dataless(dec_dataless),
    .dec_reserve(dec_reserve),
    .cr_evt_valid(cr_evt_valid),
    .cr_evt_index(cr_evt_index),
    .cr_evt_data(cr_evt_data),
    .cr_evt_shared(cr_evt_shared),
    .cr_evt_dirty(cr_evt_dirty),
    .cd_done_valid(cd_done_valid),
    .cd_done_index(cd_done_index),
    .mrd_valid(mrd_valid),
    .mrd_index(mrd_index),
    .mrd_line(mrd_line),
    .mrd_probed(mrd_probed),
    .mrd_take(mrd_take),
    .mrd_defer(mrd_defer),
    .mrd_defer_index(probe_tail_index),
    .wbq_free_valid(wbq_free_valid),
    .wbq_free_index(wbq_free_index),
    .fill_done_valid(fill_done_valid),
    .fill_done_index(fill_done_index),
    .fill_done_error(fill_done_error),
    .mem_replay(mem_replay),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .rd_id(rd_id),
    .rd_resp(rd_resp),
    .rd_config(rd_config),
    .rd_dataless(rd_dataless),
    .r_sent_valid(r_sent_valid),
    .r_sent_index(r_sent_index),
    .rack_valid(rack_valid),
    .rack_index(rack_index),
    .core_busy(oq_core_busy),
    .swb_release(swb_release)
  );

  // writeback queue
  assign s1_reserve = oq_accept & ~s1_config & ~s1_error & ((s1_kind == KIND_READ_ONCE) | (s1_kind == KIND_READ_CLEAN) | (s1_kind == KIND_CLEAN_UNIQUE));

  writeback_queue #(
    .DEPTH(OQ_DEPTH)
  ) u_writeback_queue (
    .clk(clk_bus),
    .rst_n(rst_bus_sync_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_write(s1_write),
    .s1_line(s1_line),
    .s1_reserve(s1_reserve),
    .wbq_index(wbq_index),
    .wbq_room(wbq_room),
    .wbq_write_room(wbq_write_room),
    .swb_release(swb_release),
    .swb_request(swb_request),
    .swb_request_line(swb_request_line),
    .swb_index(swb_index),
    .wdone_valid(wdone_valid),
    .wdone_index(wdone_index),
    .wdone_strb(wdone_strb),
    .mwr_valid(mwr_valid),
    .mwr_index(mwr_index),
    .mwr_line(mwr_line),
    .mwr_strb(mwr_strb),
    .mwr_take(mwr_take),
    .mwr_b_valid(mwr_b_valid),
    .mwr_b_index(mwr_b_index),
    .probe_line(probe_line),
    .probe_busy(probe_busy),
    .probe_tail_valid(probe_tail_valid),
    .probe_tail_index(probe_tail_index),
    .free_valid(wbq_free_valid),
    .free_index(wbq_free_index),
    .mem_replay(mem_replay)
  );

  // duplicate tags, two rows of four around the central band
  for (genvar b = 0; b < 8; b++) begin : g_bank
    tag_bank u_tag_bank (
      .clk(clk_bus),
      .rst_n(rst_bus_sync_n),
      .scan_en(scan_en),
      .init_done(bank_init_done[b]),
      .lk_valid(lk_valid),
      .lk_set(lk_set),
      .lk_tag(lk_tag),
      .res_hit(res_hit[b]),
      .res_state(res_state[b]),
      .res_tag(res_tag[b]),
      .res_corrected(res_corrected[b]),
      .res_uncorrectable(res_uncorrectable[b]),
      .res_occupied(res_occupied[b]),
      .wr_valid(wr_valid[b]),
      .wr_set(wr_set),
      .wr_word(wr_word[b]),
      .inj_arm(inj_arm[b]),
      .inj_mask(inj_mask)
    );
  end

  // snoop decision and responses
  snoop_combine u_snoop_combine (
    .clk(clk_bus),
    .rst_n(rst_bus_sync_n),
    .scan_en(scan_en),
    .s4_valid(s4_valid),
    .s4_core(s4_core),
    .s4_kind(s4_kind),
    .s4_way(s4_way),
    .s4_line(s4_line),
    .s4_prot(s4_prot),
    .s4_oq_index(s4_oq_index),
    .s4_config(s4_config),
    .s4_error(s4_error),
    .res_hit(res_hit),
    .res_state(res_state),
    .res_tag(res_tag),
    .res_corrected(res_corrected),
    .res_uncorrectable(res_uncorrectable),
    .res_occupied(res_occupied),
    .secondary_off(secondary_off),
    .wr_valid(wr_valid),
    .wr_set(wr_set),
    .wr_word(wr_word),
    .ac_push(ac_push),
    .ac_line(ac_line),
    .ac_snoop(ac_snoop),
    .ac_prot(ac_prot),
    .dec_valid(dec_valid),
    .dec_index(dec_index),
    .dec_snoop_mask(dec_snoop_mask),
    .dec_dataless(dec_dataless),
    .dec_reserve(dec_reserve),
    .snoop_due(snoop_due),
    .cr_valid(cr_valid),
    .cr_resp(cr_resp),
    .cr_evt_valid(cr_evt_valid),
    .cr_evt_index(cr_evt_index),
    .cr_evt_data(cr_evt_data),
    .cr_evt_shared(cr_evt_shared),
    .cr_evt_dirty(cr_evt_dirty),
    .cdjob_push(cdjob_push),
    .cdjob_index(cdjob_index),
    .cdjob_type(cdjob_type),
    .cdjob_line(cdjob_line),
    .corrected_pulse(corrected_pulse),
    .uncorrectable_pulse(uncorrectable_pulse),
    .bank_empty(bank_empty)
  );

  // data phase with the fill and writeback buffers
  data_phase #(
    .OQ_DEPTH(OQ_DEPTH)
  ) u_data_phase (
    .clk(clk_bus),
    .rst_n(rst_bus_sync_n),
    .scan_en(scan_en),
    .data_table(data_table),
    .slot_count(slot_count),
    .pair_en(pair_en),
    .wjob_push(wjob_push),
    .wjob_core(wjob_core),
    .wjob_type(wjob_type),
    .wjob_index(wjob_index),
    .wjob_id(wjob_id),
    .wjob_line(wjob_line),
    .wjob_error(wjob_error),
    .wjob_room(wjob_room),
    .cdjob_push(cdjob_push),
    .cdjob_index(cdjob_index),
    .cdjob_type(cdjob_type),
    .cdjob_line(cdjob_line),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .rd_id(rd_id),
    .rd_resp(rd_resp),
    .rd_config(rd_config),
    .rd_dataless(rd_dataless),
    .r_sent_valid(r_sent_valid),
    .r_sent_index(r_sent_index),
    .w_ready(w_ready),
    .w_beat_valid(w_beat_valid),
    .w_beat_data(w_beat_data),
    .w_beat_strb(w_beat_strb),
    .w_beat_last(w_beat_last),
    .cd_ready(cd_ready),
    .cd_beat_valid(cd_beat_valid),
    .cd_beat_data(cd_beat_data),
    .cd_beat_last(cd_beat_last),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_id(r_id),
    .r_resp(r_resp),
    .r_last(r_last),
    .b_push(b_push),
    .b_id(b_id),
    .b_resp(b_resp),
    .b_space(b_space),
    .rack_pulse(rack_pulse),
    .rack_valid(rack_valid),
    .rack_index(rack_index),
    .cd_done_valid(cd_done_valid),
    .cd_done_index(cd_done_index),
    .wdone_valid(wdone_valid),
    .wdone_index(wdone_index),
    .wdone_strb(wdone_strb),
    .swb_request(swb_request),
    .swb_request_line(swb_request_line),
    .swb_index(swb_index),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_offset(cfg_wr_offset),
    .cfg_wr_beat(cfg_wr_beat),
    .cfg_wr_data(cfg_wr_data),
    .cfg_wr_strb(cfg_wr_strb),
    .cfg_wr_last(cfg_wr_last),
    .cfg_wr_done(cfg_wr_done),
    .cfg_wr_ok(cfg_wr_ok),
    .cfg_rdata(cfg_rdata),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .wbr_valid(wbr_valid),
    .wbr_index(wbr_index),
    .wbr_beat(wbr_beat),
    .wbr_data(wbr_data),
    .wbr_data_valid(wbr_data_valid),
    .core_busy(data_core_busy)
  );

  // memory port on clk_mem
  memory_port #(
    .OQ_DEPTH(OQ_DEPTH)
  ) u_memory_port (
    .clk_bus(clk_bus),
    .rst_bus_n(rst_bus_sync_n),
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_sync_n),
    .rst_bus_raw_n(rst_bus_n),
    .rst_mem_raw_n(rst_mem_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mrd_valid(mrd_valid),
    .mrd_index(mrd_index),
    .mrd_line(mrd_line),
    .mrd_probed(mrd_probed),
    .mrd_take(mrd_take),
    .mrd_defer(mrd_defer),
    .probe_line(probe_line),
    .probe_busy(probe_busy),
    .probe_tail_valid(probe_tail_valid),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .fill_done_valid(fill_done_valid),
    .fill_done_index(fill_done_index),
    .fill_done_error(fill_done_error),
    .mwr_valid(mwr_valid),
    .mwr_index(mwr_index),
    .mwr_line(mwr_line),
    .mwr_strb(mwr_strb),
    .mwr_take(mwr_take),
    .wbr_valid(wbr_valid),
    .wbr_index(wbr_index),
    .wbr_beat(wbr_beat),
    .wbr_data(wbr_data),
    .wbr_data_valid(wbr_data_valid),
    .mwr_b_valid(mwr_b_valid),
    .mwr_b_index(mwr_b_index),
    .mwr_b_error(mwr_b_error),
    .mem_replay(mem_replay),
    .awid(mem_awid),
    .awaddr(mem_awaddr),
    .awlen(mem_awlen),
    .awsize(mem_awsize),
    .awburst(mem_awburst),
    .awlock(mem_awlock),
    .awcache(mem_awcache),
    .awprot(mem_awprot),
    .awvalid(mem_awvalid),
    .awready(mem_awready),
    .wdata(mem_wdata),
    .wstrb(mem_wstrb),
    .wlast(mem_wlast),
    .wvalid(mem_wvalid),
    .wready(mem_wready),
    .bid(mem_bid),
    .bresp(mem_bresp),
    .bvalid(mem_bvalid),
    .bready(mem_bready),
    .arid(mem_arid),
    .araddr(mem_araddr),
    .arlen(mem_arlen),
    .arsize(mem_arsize),
    .arburst(mem_arburst),
    .arlock(mem_arlock),
    .arcache(mem_arcache),
    .arprot(mem_arprot),
    .arvalid(mem_arvalid),
    .arready(mem_arready),
    .rid(mem_rid),
    .rdata(mem_rdata),
    .rresp(mem_rresp),
    .rlast(mem_rlast),
    .rvalid(mem_rvalid),
    .rready(mem_rready)
  );

  // configuration window, slot tables and status
  assign core_busy = oq_core_busy | data_core_busy | ~queue_empty;

  config_decoder u_config_decoder (
    .clk(clk_bus),
    .rst_n(rst_bus_sync_n),
    .scan_en(scan_en),
    .slot_count(slot_count),
    .req_table(req_table),
    .data_table(data_table),
    .pair_en(pair_en),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_offset(cfg_wr_offset),
    .cfg_wr_beat(cfg_wr_beat),
    .cfg_wr_data(cfg_wr_data),
    .cfg_wr_strb(cfg_wr_strb),
    .cfg_wr_last(cfg_wr_last),
    .cfg_wr_done(cfg_wr_done),
    .cfg_wr_ok(cfg_wr_ok),
    .cfg_rdata(cfg_rdata),
    .core_busy(core_busy),
    .snoop_due(snoop_due),
    .bank_empty(bank_empty),
    .secondary_off(secondary_off),
    .request_hold(request_hold),
    .lockstep_mismatch(status_lockstep_mismatch),
    .corrected_pulse(corrected_pulse),
    .uncorrectable_pulse(uncorrectable_pulse),
    .mwr_b_error(mwr_b_error),
    .status_tag_corrected(status_tag_corrected),
    .status_tag_uncorrectable(status_tag_uncorrectable),
    .inj_arm(inj_arm),
    .inj_mask(inj_mask)
  );

  // chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
