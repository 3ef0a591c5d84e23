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

  logic              reg_clk;
  logic              core_rst;
  logic              reg_rst;
  logic [7:0]        slice_rst;

  // ports in number order, noc0 to noc5 then d2d0 and d2d1
  logic [7:0]        port_req_valid;
  logic [7:0][63:0]  port_req_data;
  logic [7:0]        port_req_credit;
  logic [7:0]        port_rsp_valid;
  logic [7:0][31:0]  port_rsp_data;
  logic [7:0]        port_rsp_credit;
  logic [7:0]        port_link_up;
  logic [7:0]        port_peer_up;
  logic [7:0]        link_up_next;
  logic [7:0]        link_now;
  logic [7:0]        link_state;
  logic [7:0]        accepted;

  // oldest request of each port
  logic [7:0]        head_valid;
  logic [7:0][2:0]   head_op;
  logic [7:0]        head_ack;
  logic [7:0][10:0]  head_sem;
  logic [7:0][4:0]   head_engine;
  logic [7:0][7:0]   head_tag;
  logic [7:0][15:0]  head_amount;
  logic [7:0][7:0]   head_target;
  logic [7:0]        head_taken;

  // slice requests
  logic [7:0]        slice_req_valid;
  logic [7:0][2:0]   slice_req_op;
  logic [7:0][7:0]   slice_req_index;
  logic [7:0][17:0]  slice_req_amount;
  logic [7:0][7:0]   slice_req_target;
  logic [7:0][7:0]   slice_req_ports;
  logic [7:0][7:0]   slice_req_ack;
  logic [39:0]       slice_req_engine;
  logic [63:0]       slice_req_tag;
  logic [7:0]        slice_req_ready;

  // slice responses
  logic [7:0]        slice_rsp_valid;
  logic [7:0][7:0]   slice_rsp_ports;
  logic [7:0][2:0]   slice_rsp_code;
  logic [7:0][15:0]  slice_rsp_data;
  logic [7:0][39:0]  slice_rsp_engine;
  logic [7:0][63:0]  slice_rsp_tag;
  logic [7:0][7:0]   slice_rsp_accept;

  // return crossbar register to egress
  logic [7:0]        word_valid;
  logic [7:0][2:0]   word_code;
  logic [7:0][4:0]   word_engine;
  logic [7:0][7:0]   word_tag;
  logic [7:0][15:0]  word_data;
  logic [7:0]        credit_ready_next;
  logic [7:0]        credit_taken;

  // slice state
  logic [7:0]        slice_cleared;
  logic [7:0]        slice_purge_busy;
  logic              purge_start;
  logic [7:0]        purge_ports;
  logic              core_ready;
  logic              mbist_locked;

  // memory test
  logic              bist_we;
  logic [6:0]        bist_waddr;
  logic              bist_wdata_invert;
  logic              bist_re;
  logic [6:0]        bist_raddr;
  logic              bist_expect_invert;
  logic [2:0]        bist_background;
  logic              bist_clear;
  logic [7:0][2:0]   slice_bist_fail;
  logic              mbist_running;
  logic              mbist_ran;
  logic [23:0]       mbist_fail;
  logic [31:0]       mbist_cycles;
  logic              mbist_start_request;

  // event counters
  logic [23:0]       sent_code;
  logic [127:0]      sent_data;
  logic              err_clear;
  logic [255:0]      ops_count;
  logic [31:0]       wake_count;
  logic [31:0]       err_info;
  logic [31:0]       err_count;

  // port pins
  assign port_req_valid = {d2d1_req_valid, d2d0_req_valid, noc5_req_valid, noc4_req_valid, noc3_req_valid, noc2_req_valid, noc1_req_valid, noc0_req_valid};
  assign port_req_data = {d2d1_req_data, d2d0_req_data, noc5_req_data, noc4_req_data, noc3_req_data, noc2_req_data, noc1_req_data, noc0_req_data};
  assign port_rsp_credit = {d2d1_rsp_credit, d2d0_rsp_credit, noc5_rsp_credit, noc4_rsp_credit, noc3_rsp_credit, noc2_rsp_credit, noc1_rsp_credit, noc0_rsp_credit};
  assign port_peer_up = {d2d1_peer_up, d2d0_peer_up, noc5_peer_up, noc4_peer_up, noc3_peer_up, noc2_peer_up, noc1_peer_up, noc0_peer_up};
  assign {d2d1_req_credit, d2d0_req_credit, noc5_req_credit, noc4_req_credit, noc3_req_credit, noc2_req_credit, noc1_req_credit, noc0_req_credit} = port_req_credit;
  assign {d2d1_rsp_valid, d2d0_rsp_valid, noc5_rsp_valid, noc4_rsp_valid, noc3_rsp_valid, noc2_rsp_valid, noc1_rsp_valid, noc0_rsp_valid} = port_rsp_valid;
  assign {d2d1_rsp_data, d2d0_rsp_data, noc5_rsp_data, noc4_rsp_data, noc3_rsp_data, noc2_rsp_data, noc1_rsp_data, noc0_rsp_data} = port_rsp_data;
  assign {d2d1_link_up, d2d0_link_up, noc5_link_up, noc4_link_up, noc3_link_up, noc2_link_up, noc1_link_up, noc0_link_up} = port_link_up;

  // the flow stitches the top's own chains
  assign scan_out[7:0] = 8'd0;

  // clocks and resets
  bsu_clock_reset u_clock_reset (
    .core_clk  (core_clk),
    .reg_clk_en(reg_clk_en),
    .core_rst_n(core_rst_n),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .reg_clk   (reg_clk),
    .core_rst  (core_rst),
    .reg_rst   (reg_rst),
    .slice_rst (slice_rst)
  );

  // link state and purge
  bsu_link_ctrl u_link_ctrl (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .mbist_mode      (mbist_mode),
    .mbist_ran       (mbist_ran),
    .slice_cleared   (slice_cleared),
    .slice_purge_busy(slice_purge_busy),
    .purge_start     (purge_start),
    .purge_ports     (purge_ports),
    .peer_up         (port_peer_up),
    .link_up         (port_link_up),
    .link_up_next    (link_up_next),
    .link_now        (link_now),
    .link_state      (link_state),
    .core_ready      (core_ready),
    .mbist_locked    (mbist_locked)
  );

  // ingress and egress of each port
  for (genvar p = 0; p < 8; p++) begin : g_port
    bsu_ingress u_ingress (
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .link_now    (link_now[p]),
      .link_up_next(link_up_next[p]),
      .req_valid   (port_req_valid[p]),
      .req_data    (port_req_data[p]),
      .req_credit  (port_req_credit[p]),
      .accepted    (accepted[p]),
      .head_valid  (head_valid[p]),
      .head_op     (head_op[p]),
      .head_ack    (head_ack[p]),
      .head_sem    (head_sem[p]),
      .head_engine (head_engine[p]),
      .head_tag    (head_tag[p]),
      .head_amount (head_amount[p]),
      .head_target (head_target[p]),
      .head_taken  (head_taken[p])
    );

    bsu_egress u_egress (
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .link_now    (link_now[p]),
      .link_up_next(link_up_next[p]),
      .word_valid  (word_valid[p]),
      .word_code   (word_code[p]),
      .word_engine (word_engine[p]),
      .word_tag    (word_tag[p]),
      .word_data   (word_data[p]),
      .credit_ready_next(credit_ready_next[p]),
      .credit_taken(credit_taken[p]),
      .rsp_valid   (port_rsp_valid[p]),
      .rsp_data    (port_rsp_data[p]),
      .rsp_credit  (port_rsp_credit[p])
    );

    assign sent_code[3*p +: 3] = port_rsp_data[p][31:29];
    assign sent_data[16*p +: 16] = port_rsp_data[p][15:0];
  end

  // arbitration, combining and request crossbar
  bsu_request_xbar u_request_xbar (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .head_valid  (head_valid),
    .head_op     (head_op),
    .head_ack    (head_ack),
    .head_sem    (head_sem),
    .head_engine (head_engine),
    .head_tag    (head_tag),
    .head_amount (head_amount),
    .head_target (head_target),
    .head_taken  (head_taken),
    .slice_ready (slice_req_ready),
    .slice_valid (slice_req_valid),
    .slice_op    (slice_req_op),
    .slice_index (slice_req_index),
    .slice_amount(slice_req_amount),
    .slice_target(slice_req_target),
    .slice_ports (slice_req_ports),
    .slice_ack   (slice_req_ack),
    .slice_engine(slice_req_engine),
    .slice_tag   (slice_req_tag)
  );

  // slices
  bsu_slice u_slice_0 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[0]),
    .slice_id          (3'd0),
    .req_valid         (slice_req_valid[0]),
    .req_op            (slice_req_op[0]),
    .req_index         (slice_req_index[0]),
    .req_amount        (slice_req_amount[0]),
    .req_target        (slice_req_target[0]),
    .req_ports         (slice_req_ports[0]),
    .req_ack           (slice_req_ack[0]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[0]),
    .rsp_valid         (slice_rsp_valid[0]),
    .rsp_ports         (slice_rsp_ports[0]),
    .rsp_code          (slice_rsp_code[0]),
    .rsp_data          (slice_rsp_data[0]),
    .rsp_engine        (slice_rsp_engine[0]),
    .rsp_tag           (slice_rsp_tag[0]),
    .rsp_accept        (slice_rsp_accept[0]),
    .cleared           (slice_cleared[0]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[0]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:8]),
    .scan_out          (scan_out[13:8])
  );

  bsu_slice u_slice_1 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[1]),
    .slice_id          (3'd1),
    .req_valid         (slice_req_valid[1]),
    .req_op            (slice_req_op[1]),
    .req_index         (slice_req_index[1]),
    .req_amount        (slice_req_amount[1]),
    .req_target        (slice_req_target[1]),
    .req_ports         (slice_req_ports[1]),
    .req_ack           (slice_req_ack[1]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[1]),
    .rsp_valid         (slice_rsp_valid[1]),
    .rsp_ports         (slice_rsp_ports[1]),
    .rsp_code          (slice_rsp_code[1]),
    .rsp_data          (slice_rsp_data[1]),
    .rsp_engine        (slice_rsp_engine[1]),
    .rsp_tag           (slice_rsp_tag[1]),
    .rsp_accept        (slice_rsp_accept[1]),
    .cleared           (slice_cleared[1]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[1]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[19:14]),
    .scan_out          (scan_out[19:14])
  );

  bsu_slice u_slice_2 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[2]),
    .slice_id          (3'd2),
    .req_valid         (slice_req_valid[2]),
    .req_op            (slice_req_op[2]),
    .req_index         (slice_req_index[2]),
    .req_amount        (slice_req_amount[2]),
    .req_target        (slice_req_target[2]),
    .req_ports         (slice_req_ports[2]),
    .req_ack           (slice_req_ack[2]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[2]),
    .rsp_valid         (slice_rsp_valid[2]),
    .rsp_ports         (slice_rsp_ports[2]),
    .rsp_code          (slice_rsp_code[2]),
    .rsp_data          (slice_rsp_data[2]),
    .rsp_engine        (slice_rsp_engine[2]),
    .rsp_tag           (slice_rsp_tag[2]),
    .rsp_accept        (slice_rsp_accept[2]),
    .cleared           (slice_cleared[2]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[2]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[25:20]),
    .scan_out          (scan_out[25:20])
  );

  bsu_slice u_slice_3 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[3]),
    .slice_id          (3'd3),
    .req_valid         (slice_req_valid[3]),
    .req_op            (slice_req_op[3]),
    .req_index         (slice_req_index[3]),
    .req_amount        (slice_req_amount[3]),
    .req_target        (slice_req_target[3]),
    .req_ports         (slice_req_ports[3]),
    .req_ack           (slice_req_ack[3]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[3]),
    .rsp_valid         (slice_rsp_valid[3]),
    .rsp_ports         (slice_rsp_ports[3]),
    .rsp_code          (slice_rsp_code[3]),
    .rsp_data          (slice_rsp_data[3]),
    .rsp_engine        (slice_rsp_engine[3]),
    .rsp_tag           (slice_rsp_tag[3]),
    .rsp_accept        (slice_rsp_accept[3]),
    .cleared           (slice_cleared[3]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[3]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[31:26]),
    .scan_out          (scan_out[31:26])
  );

  bsu_slice u_slice_4 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[4]),
    .slice_id          (3'd4),
    .req_valid         (slice_req_valid[4]),
    .req_op            (slice_req_op[4]),
    .req_index         (slice_req_index[4]),
    .req_amount        (slice_req_amount[4]),
    .req_target        (slice_req_target[4]),
    .req_ports         (slice_req_ports[4]),
    .req_ack           (slice_req_ack[4]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[4]),
    .rsp_valid         (slice_rsp_valid[4]),
    .rsp_ports         (slice_rsp_ports[4]),
    .rsp_code          (slice_rsp_code[4]),
    .rsp_data          (slice_rsp_data[4]),
    .rsp_engine        (slice_rsp_engine[4]),
    .rsp_tag           (slice_rsp_tag[4]),
    .rsp_accept        (slice_rsp_accept[4]),
    .cleared           (slice_cleared[4]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[4]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[37:32]),
    .scan_out          (scan_out[37:32])
  );

  bsu_slice u_slice_5 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[5]),
    .slice_id          (3'd5),
    .req_valid         (slice_req_valid[5]),
    .req_op            (slice_req_op[5]),
    .req_index         (slice_req_index[5]),
    .req_amount        (slice_req_amount[5]),
    .req_target        (slice_req_target[5]),
    .req_ports         (slice_req_ports[5]),
    .req_ack           (slice_req_ack[5]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[5]),
    .rsp_valid         (slice_rsp_valid[5]),
    .rsp_ports         (slice_rsp_ports[5]),
    .rsp_code          (slice_rsp_code[5]),
    .rsp_data          (slice_rsp_data[5]),
    .rsp_engine        (slice_rsp_engine[5]),
    .rsp_tag           (slice_rsp_tag[5]),
    .rsp_accept        (slice_rsp_accept[5]),
    .cleared           (slice_cleared[5]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[5]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[43:38]),
    .scan_out          (scan_out[43:38])
  );

  bsu_slice u_slice_6 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[6]),
    .slice_id          (3'd6),
    .req_valid         (slice_req_valid[6]),
    .req_op            (slice_req_op[6]),
    .req_index         (slice_req_index[6]),
    .req_amount        (slice_req_amount[6]),
    .req_target        (slice_req_target[6]),
    .req_ports         (slice_req_ports[6]),
    .req_ack           (slice_req_ack[6]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[6]),
    .rsp_valid         (slice_rsp_valid[6]),
    .rsp_ports         (slice_rsp_ports[6]),
    .rsp_code          (slice_rsp_code[6]),
    .rsp_data          (slice_rsp_data[6]),
    .rsp_engine        (slice_rsp_engine[6]),
    .rsp_tag           (slice_rsp_tag[6]),
    .rsp_accept        (slice_rsp_accept[6]),
    .cleared           (slice_cleared[6]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[6]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[49:44]),
    .scan_out          (scan_out[49:44])
  );

  bsu_slice u_slice_7 (
    .core_clk          (core_clk),
    .core_rst          (slice_rst[7]),
    .slice_id          (3'd7),
    .req_valid         (slice_req_valid[7]),
    .req_op            (slice_req_op[7]),
    .req_index         (slice_req_index[7]),
    .req_amount        (slice_req_amount[7]),
    .req_target        (slice_req_target[7]),
    .req_ports         (slice_req_ports[7]),
    .req_ack           (slice_req_ack[7]),
    .req_engine        (slice_req_engine),
    .req_tag           (slice_req_tag),
    .req_ready         (slice_req_ready[7]),
    .rsp_valid         (slice_rsp_valid[7]),
    .rsp_ports         (slice_rsp_ports[7]),
    .rsp_code          (slice_rsp_code[7]),
    .rsp_data          (slice_rsp_data[7]),
    .rsp_engine        (slice_rsp_engine[7]),
    .rsp_tag           (slice_rsp_tag[7]),
    .rsp_accept        (slice_rsp_accept[7]),
    .cleared           (slice_cleared[7]),
    .purge_start       (purge_start),
    .purge_ports       (purge_ports),
    .purge_busy        (slice_purge_busy[7]),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (slice_bist_fail[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[55:50]),
    .scan_out          (scan_out[55:50])
  );

  // return crossbar
  bsu_return_xbar u_return_xbar (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .slice_valid (slice_rsp_valid),
    .slice_ports (slice_rsp_ports),
    .slice_code  (slice_rsp_code),
    .slice_data  (slice_rsp_data),
    .slice_engine(slice_rsp_engine),
    .slice_tag   (slice_rsp_tag),
    .slice_accept(slice_rsp_accept),
    .link_state  (link_state),
    .credit_ready_next(credit_ready_next),
    .credit_taken(credit_taken),
    .port_valid  (word_valid),
    .port_code   (word_code),
    .port_engine (word_engine),
    .port_tag    (word_tag),
    .port_data   (word_data)
  );

  // memory test
  bsu_mbist_ctrl u_mbist_ctrl (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .mbist_mode        (mbist_mode),
    .mbist_start       (mbist_start),
    .start_request     (mbist_start_request),
    .bist_fail         (slice_bist_fail),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .running           (mbist_running),
    .done              (mbist_done),
    .pass              (mbist_pass),
    .fail_vector       (mbist_fail),
    .cycles            (mbist_cycles),
    .ran               (mbist_ran)
  );

  // event counters
  bsu_event_log u_event_log (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .accepted  (accepted),
    .sent      (port_rsp_valid),
    .sent_code (sent_code),
    .sent_data (sent_data),
    .clear     (err_clear),
    .ops_count (ops_count),
    .wake_count(wake_count),
    .err_info  (err_info),
    .err_count (err_count)
  );

  // registers
  bsu_regs u_regs (
    .reg_clk            (reg_clk),
    .core_clk           (core_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_rst            (reg_rst),
    .core_rst           (core_rst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awprot         (axi_awprot),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .core_ready         (core_ready),
    .mbist_mode         (mbist_mode),
    .mbist_running      (mbist_running),
    .mbist_done         (mbist_done),
    .mbist_pass         (mbist_pass),
    .mbist_locked       (mbist_locked),
    .link_up            (port_link_up),
    .mbist_fail         (mbist_fail),
    .mbist_cycles       (mbist_cycles),
    .err_info           (err_info),
    .err_count          (err_count),
    .ops_count          (ops_count),
    .wake_count         (wake_count),
    .mbist_start_request(mbist_start_request),
    .err_clear          (err_clear)
  );

endmodule
