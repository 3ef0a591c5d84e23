module bsu (
  input  logic        core_clk,
  input  logic        reg_clk_en,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  // noc0
  input  logic        noc0_req_valid,
  input  logic [63:0] noc0_req_data,
  output logic        noc0_req_credit,
  output logic        noc0_rsp_valid,
  output logic [31:0] noc0_rsp_data,
  input  logic        noc0_rsp_credit,
  output logic        noc0_link_up,
  input  logic        noc0_peer_up,

  // noc1
  input  logic        noc1_req_valid,
  input  logic [63:0] noc1_req_data,
  output logic        noc1_req_credit,
  output logic        noc1_rsp_valid,
  output logic [31:0] noc1_rsp_data,
  input  logic        noc1_rsp_credit,
  output logic        noc1_link_up,
  input  logic        noc1_peer_up,

  // noc2
  input  logic        noc2_req_valid,
  input  logic [63:0] noc2_req_data,
  output logic        noc2_req_credit,
  output logic        noc2_rsp_valid,
  output logic [31:0] noc2_rsp_data,
  input  logic        noc2_rsp_credit,
  output logic        noc2_link_up,
  input  logic        noc2_peer_up,

  // noc3
  input  logic        noc3_req_valid,
  input  logic [63:0] noc3_req_data,
  output logic        noc3_req_credit,
  output logic        noc3_rsp_valid,
  output logic [31:0] noc3_rsp_data,
  input  logic        noc3_rsp_credit,
  output logic        noc3_link_up,
  input  logic        noc3_peer_up,

  // noc4
  input  logic        noc4_req_valid,
  input  logic [63:0] noc4_req_data,
  output logic        noc4_req_credit,
  output logic        noc4_rsp_valid,
  output logic [31:0] noc4_rsp_data,
  input  logic        noc4_rsp_credit,
  output logic        noc4_link_up,
  input  logic        noc4_peer_up,

  // noc5
  input  logic        noc5_req_valid,
  input  logic [63:0] noc5_req_data,
  output logic        noc5_req_credit,
  output logic        noc5_rsp_valid,
  output logic [31:0] noc5_rsp_data,
  input  logic        noc5_rsp_credit,
  output logic        noc5_link_up,
  input  logic        noc5_peer_up,

  // d2d0
  input  logic        d2d0_req_valid,
  input  logic [63:0] d2d0_req_data,
  output logic        d2d0_req_credit,
  output logic        d2d0_rsp_valid,
  output logic [31:0] d2d0_rsp_data,
  input  logic        d2d0_rsp_credit,
  output logic        d2d0_link_up,
  input  logic        d2d0_peer_up,

  // d2d1
  input  logic        d2d1_req_valid,
  input  logic [63:0] d2d1_req_data,
  output logic        d2d1_req_credit,
  output logic        d2d1_rsp_valid,
  output logic [31:0] d2d1_rsp_data,
  input  logic        d2d1_rsp_credit,
  output logic        d2d1_link_up,
  input  logic        d2d1_peer_up,

  // register port, on reg_clk
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [55:0] scan_in,
  output logic [55:0] scan_out,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_pass
);

endmodule
