// one signal for each port of bsu, named as the port, so that the design connects by .*
logic core_clk;
logic reg_clk_en;
logic core_rst_n;
logic reg_rst_n;

logic noc0_req_valid, noc1_req_valid, noc2_req_valid, noc3_req_valid, noc4_req_valid, noc5_req_valid, d2d0_req_valid, d2d1_req_valid;
logic [63:0] noc0_req_data, noc1_req_data, noc2_req_data, noc3_req_data, noc4_req_data, noc5_req_data, d2d0_req_data, d2d1_req_data;
logic noc0_req_credit, noc1_req_credit, noc2_req_credit, noc3_req_credit, noc4_req_credit, noc5_req_credit, d2d0_req_credit, d2d1_req_credit;
logic noc0_rsp_valid, noc1_rsp_valid, noc2_rsp_valid, noc3_rsp_valid, noc4_rsp_valid, noc5_rsp_valid, d2d0_rsp_valid, d2d1_rsp_valid;
logic [31:0] noc0_rsp_data, noc1_rsp_data, noc2_rsp_data, noc3_rsp_data, noc4_rsp_data, noc5_rsp_data, d2d0_rsp_data, d2d1_rsp_data;
logic noc0_rsp_credit, noc1_rsp_credit, noc2_rsp_credit, noc3_rsp_credit, noc4_rsp_credit, noc5_rsp_credit, d2d0_rsp_credit, d2d1_rsp_credit;
logic noc0_link_up, noc1_link_up, noc2_link_up, noc3_link_up, noc4_link_up, noc5_link_up, d2d0_link_up, d2d1_link_up;
logic noc0_peer_up, noc1_peer_up, noc2_peer_up, noc3_peer_up, noc4_peer_up, noc5_peer_up, d2d0_peer_up, d2d1_peer_up;

logic axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
logic axi_arvalid, axi_arready, axi_rvalid, axi_rready;
logic [11:0] axi_awaddr, axi_araddr;
logic [2:0] axi_awprot, axi_arprot;
logic [31:0] axi_wdata, axi_rdata;
logic [3:0] axi_wstrb;
logic [1:0] axi_bresp, axi_rresp;

logic scan_en;
logic test_mode;
logic [55:0] scan_in;
logic [55:0] scan_out;
logic mbist_mode;
logic mbist_start;
logic mbist_done;
logic mbist_pass;

// the eight request ports as vectors, port p on bit p
logic [7:0] req_valid;
logic [7:0] rsp_credit;
logic [7:0] peer_up;
wire [7:0] req_credit = {d2d1_req_credit, d2d0_req_credit, noc5_req_credit, noc4_req_credit,
                         noc3_req_credit, noc2_req_credit, noc1_req_credit, noc0_req_credit};
wire [7:0] rsp_valid = {d2d1_rsp_valid, d2d0_rsp_valid, noc5_rsp_valid, noc4_rsp_valid,
                        noc3_rsp_valid, noc2_rsp_valid, noc1_rsp_valid, noc0_rsp_valid};
wire [7:0] link_up = {d2d1_link_up, d2d0_link_up, noc5_link_up, noc4_link_up,
                      noc3_link_up, noc2_link_up, noc1_link_up, noc0_link_up};
assign {d2d1_req_valid, d2d0_req_valid, noc5_req_valid, noc4_req_valid,
        noc3_req_valid, noc2_req_valid, noc1_req_valid, noc0_req_valid} = req_valid;
assign {d2d1_rsp_credit, d2d0_rsp_credit, noc5_rsp_credit, noc4_rsp_credit,
        noc3_rsp_credit, noc2_rsp_credit, noc1_rsp_credit, noc0_rsp_credit} = rsp_credit;
assign {d2d1_peer_up, d2d0_peer_up, noc5_peer_up, noc4_peer_up,
        noc3_peer_up, noc2_peer_up, noc1_peer_up, noc0_peer_up} = peer_up;
assign {noc0_req_data, noc1_req_data, noc2_req_data, noc3_req_data,
        noc4_req_data, noc5_req_data, d2d0_req_data, d2d1_req_data} = '0;
