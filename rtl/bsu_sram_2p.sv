module bsu_sram_2p (
  input  logic        clk,
  input  logic        mbist_mode,

  // functional side
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,

  // test side
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,

  // a read of the row written on the same edge returned an undefined word
  output logic        read_collision
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // test multiplexers
  assign macro_ren = mbist_mode ? bist_ren : ren;
  assign macro_raddr = mbist_mode ? bist_raddr : raddr;
  assign macro_wen = mbist_mode ? bist_wen : wen;
  assign macro_waddr = mbist_mode ? bist_waddr : waddr;
  assign macro_wdata = mbist_mode ? bist_wdata : wdata;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(rdata),
    .wclk     (clk),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_collision <= macro_ren & macro_wen & (macro_raddr == macro_waddr);
  end

endmodule
