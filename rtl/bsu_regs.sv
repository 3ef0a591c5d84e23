module bsu_regs (
  input  logic         reg_clk,
  input  logic         core_clk,
  input  logic         reg_rst_n,
  input  logic         reg_rst,
  input  logic         core_rst,

  // register port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // status, core domain
  input  logic         core_ready,
  input  logic         mbist_mode,
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic         mbist_pass,
  input  logic         mbist_locked,
  input  logic [7:0]   link_up,
  input  logic [23:0]  mbist_fail,
  input  logic [31:0]  mbist_cycles,
  input  logic [31:0]  err_info,
  input  logic [31:0]  err_count,
  input  logic [255:0] ops_count,
  input  logic [31:0]  wake_count,

  // requests, core domain
  output logic         mbist_start_request,
  output logic         err_clear
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h4253_0100;

  // offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h014;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h018;
  localparam logic [11:0] ADDR_ERR_CLEAR = 12'h01C;
  localparam logic [11:0] ADDR_WAKE_COUNT = 12'h040;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;

  logic        aw_held;
  logic        aw_listed;
  logic        aw_core;
  logic        aw_mbist_ctrl;
  logic        aw_err_clear;
  logic        w_held;
  logic        w_start;
  logic        write_now;
  logic [1:0]  write_resp;

  logic        ar_held;
  logic        ar_listed;
  logic        ar_core;
  logic [4:0]  ar_index;
  logic [31:0] status;
  logic [31:0] ops_selected;
  logic [31:0] read_value;

  logic        start_level;
  logic        clear_level;
  logic        start_seen;
  logic        clear_seen;

  // handshakes
  // the ready outputs are also gated by the reset pin itself, because the synchronised reset
  // rises two edges after the pin falls and an access taken in between would be cleared unanswered.
  // They follow the synchronised reset at its end, so an access waiting then is taken in the first
  // reg_clk cycle after it. Holding the next address until the response is taken keeps one write
  // outstanding, and its data may wait.
  assign axi_awready = reg_rst_n & ~reg_rst & ~aw_held & ~axi_bvalid;
  assign axi_wready = reg_rst_n & ~reg_rst & ~w_held;
  assign axi_arready = reg_rst_n & ~reg_rst & ~ar_held & ~axi_rvalid;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;

  // write address decode
  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_listed <= (axi_awaddr <= ADDR_WAKE_COUNT) & (axi_awaddr[1:0] == 2'b00);
      aw_core <= axi_awaddr != ADDR_ID && axi_awaddr != ADDR_STATUS;
      aw_mbist_ctrl <= axi_awaddr == ADDR_MBIST_CTRL;
      aw_err_clear <= axi_awaddr == ADDR_ERR_CLEAR;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (w_take) begin
      w_start <= axi_wdata[0];
    end
  end

  // write response
  assign write_now = aw_held & w_held;

  always_comb begin
    if (!aw_listed) begin
      write_resp = RESP_DECERR;
    end
    else if (aw_core && !core_ready) begin
      write_resp = RESP_SLVERR;
    end
    else begin
      write_resp = RESP_OKAY;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end
    else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (write_now) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= write_resp;
      end
      else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // requests, held for one reg_clk cycle
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      start_level <= 1'b0;
      clear_level <= 1'b0;
    end
    else begin
      start_level <= write_now & (write_resp == RESP_OKAY) & aw_mbist_ctrl & w_start;
      clear_level <= write_now & (write_resp == RESP_OKAY) & aw_err_clear;
    end
  end

  // read address decode
  // the register is selected from a held word index in the next cycle, because the address
  // arrives late in the cycle and the selection fans out to every read bit
  always_ff @(posedge reg_clk) begin
    if (ar_take) begin
      ar_listed <= (axi_araddr <= ADDR_WAKE_COUNT) & (axi_araddr[1:0] == 2'b00);
      ar_core <= axi_araddr != ADDR_ID && axi_araddr != ADDR_STATUS;
      ar_index <= axi_araddr[6:2];
    end
  end

  assign status = {16'd0, link_up, 3'd0, mbist_locked, mbist_pass, mbist_done, mbist_running, core_ready};
  assign ops_selected = ops_count[32*ar_index[2:0] +: 32];

  always_comb begin
    case (ar_index)
      ADDR_ID[6:2]: read_value = ID_VALUE;
      ADDR_STATUS[6:2]: read_value = status;
      ADDR_MBIST_FAIL[6:2]: read_value = {8'd0, mbist_fail};
      ADDR_MBIST_CYCLES[6:2]: read_value = mbist_cycles;
      ADDR_ERR_INFO[6:2]: read_value = err_info;
      ADDR_ERR_COUNT[6:2]: read_value = err_count;
      ADDR_WAKE_COUNT[6:2]: read_value = wake_count;
      default: read_value = ar_index[4:3] == 2'b01 ? ops_selected : '0;
    endcase
  end

  // read response
  // core values are sampled here on reg_clk, which is timed against core_clk as one clock
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ar_held <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end
    else if (ar_take) begin
      ar_held <= 1'b1;
    end
    else if (ar_held) begin
      ar_held <= 1'b0;
      axi_rvalid <= 1'b1;
      if (!ar_listed) begin
        axi_rresp <= RESP_DECERR;
        axi_rdata <= '0;
      end
      else if (ar_core && !core_ready) begin
        axi_rresp <= RESP_SLVERR;
        axi_rdata <= '0;
      end
      else begin
        axi_rresp <= RESP_OKAY;
        axi_rdata <= read_value;
      end
    end
    else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // core pulses
  // a request level lasts two core cycles and the core side takes its rising edge. Writes are
  // at least three reg_clk cycles apart, and a register reset only lowers the levels, so no
  // request is merged or made up.
  always_ff @(posedge core_clk) begin
    start_seen <= start_level;
    clear_seen <= clear_level;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mbist_start_request <= 1'b0;
      err_clear <= 1'b0;
    end
    else begin
      mbist_start_request <= start_level & ~start_seen;
      err_clear <= clear_level & ~clear_seen;
    end
  end

endmodule
