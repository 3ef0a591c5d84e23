// Release 1.3's form of rtl/bsu_arbiter.sv (commit 19058d5), with its modules renamed ref_*, the
// reference of scripts/checks/request_path_equiv.sh
module ref_bsu_arbiter (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic [7:0] request,
  output logic [7:0] grant
);

  logic [7:0] after_last;
  logic [7:0] after_grant;
  logic [7:0] upper;
  logic [7:0] pool;

  // requesters after the last winner go first
  assign upper = request & after_last;
  assign pool = (upper != 8'd0) ? upper : request;

  // lowest requester in the pool
  assign grant = pool & (~pool + 8'd1);

  // priority for the next round
  assign after_grant = ~(grant | (grant - 8'd1));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      after_last <= 8'd0;
    end else if (request != 8'd0) begin
      after_last <= after_grant;
    end
  end

endmodule
