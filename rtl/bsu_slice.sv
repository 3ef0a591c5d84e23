module bsu_slice #(
  parameter int WAKE_FIFO_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [2:0]  slice_id,

  // requests from the crossbar register
  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_index,
  input  logic [17:0] req_amount,
  input  logic [7:0]  req_target,
  input  logic [7:0]  req_ports,
  input  logic [7:0]  req_ack,
  input  logic [39:0] req_engine,
  input  logic [63:0] req_tag,
  output logic        req_ready,

  // responses to the return crossbar
  output logic        rsp_valid,
  output logic [7:0]  rsp_ports,
  output logic [2:0]  rsp_code,
  output logic [15:0] rsp_data,
  output logic [39:0] rsp_engine,
  output logic [63:0] rsp_tag,
  input  logic [7:0]  rsp_accept,

  // state
  output logic        cleared,
  input  logic        purge_start,
  input  logic [7:0]  purge_ports,
  output logic        purge_busy,

  // memory test
  input  logic        mbist_mode,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic        bist_wdata_invert,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_expect_invert,
  input  logic [2:0]  bist_background,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  // scan, stitched by the flow
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

endmodule
