module bsu_slice_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_mode,

  // command from the MBIST controller
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic        bist_wdata_invert,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_expect_invert,
  input  logic [2:0]  bist_background,
  input  logic        bist_clear,

  // test side of every macro
  output logic        macro_wen,
  output logic [6:0]  macro_waddr,
  output logic [63:0] macro_wdata,
  output logic        macro_ren,
  output logic [6:0]  macro_raddr,
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,
  input  logic [63:0] waiter_rdata,

  output logic [2:0]  bist_fail,
  output logic        busy
);

  logic        we_q;
  logic [6:0]  waddr_q;
  logic        wdata_invert_q;
  logic        re_q;
  logic [6:0]  raddr_q;
  logic        expect_invert_q;
  logic [2:0]  background_q;
  logic        clear_q;
  logic        check_q;
  logic        check_invert_q;
  logic [2:0]  check_background_q;
  logic [2:0]  mismatch_q;
  logic [63:0] write_pattern;
  logic [63:0] expect_pattern;
  logic [63:0] expected;

  function automatic logic [63:0] pattern(input logic [2:0] background);
    case (background)
      3'd1: pattern = 64'hAAAA_AAAA_AAAA_AAAA;
      3'd2: pattern = 64'hCCCC_CCCC_CCCC_CCCC;
      3'd3: pattern = 64'hF0F0_F0F0_F0F0_F0F0;
      3'd4: pattern = 64'hFF00_FF00_FF00_FF00;
      3'd5: pattern = 64'hFFFF_0000_FFFF_0000;
      3'd6: pattern = 64'hFFFF_FFFF_0000_0000;
      default: pattern = 64'd0;
    endcase
  endfunction

  // command register at the slice edge
  always_ff @(posedge clk) begin
    if (rst) begin
      we_q <= 1'b0;
      re_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      we_q <= bist_we;
      re_q <= bist_re;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    waddr_q <= bist_waddr;
    wdata_invert_q <= bist_wdata_invert;
    raddr_q <= bist_raddr;
    expect_invert_q <= bist_expect_invert;
    background_q <= bist_background;
  end

  assign write_pattern = pattern(background_q);
  assign macro_wen = we_q;
  assign macro_waddr = waddr_q;
  assign macro_wdata = write_pattern ^ {64{wdata_invert_q}};
  assign macro_ren = re_q;
  assign macro_raddr = raddr_q;

  // read data arrives one cycle after the macro pins
  always_ff @(posedge clk) begin
    if (rst)
      check_q <= 1'b0;
    else
      check_q <= re_q & mbist_mode;
  end

  always_ff @(posedge clk) begin
    check_invert_q <= expect_invert_q;
    check_background_q <= background_q;
  end

  assign expect_pattern = pattern(check_background_q);
  assign expected = expect_pattern ^ {64{check_invert_q}};

  // compare, then sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_q <= 3'd0;
    end else begin
      mismatch_q[0] <= check_q & (bank0_rdata != expected);
      mismatch_q[1] <= check_q & (bank1_rdata != expected);
      mismatch_q[2] <= check_q & (waiter_rdata != expected);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear_q)
      bist_fail <= 3'd0;
    else
      bist_fail <= bist_fail | mismatch_q;
  end

  assign busy = we_q | re_q | clear_q | check_q | (|mismatch_q);

endmodule
