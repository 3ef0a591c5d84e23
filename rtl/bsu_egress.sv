module bsu_egress (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        link_now,
  input  logic        link_up_next,

  // from the return crossbar register
  input  logic        word_valid,
  input  logic [2:0]  word_code,
  input  logic [4:0]  word_engine,
  input  logic [7:0]  word_tag,
  input  logic [15:0] word_data,
  output logic        credit_ready_next,
  input  logic        credit_taken,

  // response channel
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  input  logic        rsp_credit
);

  logic [4:0] credits;
  logic [4:0] credits_next;

  // response credits, ignored and zeroed while the link is down
  assign credits_next = credits + 5'(rsp_credit) - 5'(credit_taken);

  // The return crossbar grants a cycle ahead and is told of a credit for the next cycle from the count alone,
  // without a credit arriving in this cycle, which keeps the port's inputs out of the arbitration. The count is
  // zero after any cycle with the link down, and a grant in the cycle after the link falls is dropped at the
  // egress register, as any response is while the link is down.
  assign credit_ready_next = (credits > 5'd1) | ((credits == 5'd1) & !credit_taken);

  always_ff @(posedge core_clk) begin
    if (core_rst || !link_now) begin
      credits <= 5'd0;
    end else begin
      credits <= credits_next;
    end
  end

  // egress register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= word_valid & link_up_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_valid) begin
      rsp_data[bsu_pkg::RSP_CODE_HI:bsu_pkg::RSP_CODE_LO] <= word_code;
      rsp_data[bsu_pkg::RSP_ENGINE_HI:bsu_pkg::RSP_ENGINE_LO] <= word_engine;
      rsp_data[bsu_pkg::RSP_TAG_HI:bsu_pkg::RSP_TAG_LO] <= word_tag;
      rsp_data[15:0] <= word_data;
    end
  end

endmodule
