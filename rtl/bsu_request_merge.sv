module bsu_request_merge (
  input  logic              core_clk,
  input  logic              core_rst,

  // arbitration register
  input  logic              issue_valid,
  input  logic [7:0]        issue_winner,
  input  logic [7:0]        issue_ports,
  input  logic [7:0][2:0]   held_op,
  input  logic [7:0]        held_ack,
  input  logic [7:0][7:0]   held_index,
  input  logic [7:0][15:0]  held_amount,
  input  logic [7:0][7:0]   held_target,

  // slice request pins
  output logic              req_valid,
  output logic [2:0]        req_op,
  output logic [7:0]        req_index,
  output logic [17:0]       req_amount,
  output logic [7:0]        req_target,
  output logic [7:0]        req_ports,
  output logic [7:0]        req_ack
);

  logic [7:0][2:0]   winner_op;
  logic [7:0][7:0]   winner_index;
  logic [7:0][7:0]   winner_target;
  logic [2:0]        op;
  logic [7:0]        index;
  logic [7:0]        target;
  logic [7:0][15:0]  addend;
  logic [3:0][16:0]  pair_sum;
  logic [1:0][17:0]  quad_sum;
  logic [17:0]       amount;

  for (genvar p = 0; p < 8; p++) begin : g_port
    assign winner_op[p] = held_op[p] & {3{issue_winner[p]}};
    assign winner_index[p] = held_index[p] & {8{issue_winner[p]}};
    assign winner_target[p] = held_target[p] & {8{issue_winner[p]}};
    assign addend[p] = held_amount[p] & {16{issue_ports[p]}};
  end

  // winner's fields
  assign op = winner_op[0] | winner_op[1] | winner_op[2] | winner_op[3] | winner_op[4] | winner_op[5] | winner_op[6] | winner_op[7];
  assign index = winner_index[0] | winner_index[1] | winner_index[2] | winner_index[3] | winner_index[4] | winner_index[5] | winner_index[6] | winner_index[7];
  assign target = winner_target[0] | winner_target[1] | winner_target[2] | winner_target[3] | winner_target[4] | winner_target[5] | winner_target[6] | winner_target[7];

  // amount tree, the sum of at most eight amounts of 32767 fits 18 bits
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_sum[i] = {1'b0, addend[2*i]} + {1'b0, addend[2*i + 1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i + 1]};
  end

  assign amount = quad_sum[0] + quad_sum[1];

  // crossbar register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_ports <= 8'd0;
      req_ack <= 8'd0;
    end else if (issue_valid) begin
      req_ports <= issue_ports;
      req_ack <= issue_ports & held_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      req_op <= op;
      req_index <= index;
      req_amount <= amount;
      req_target <= target;
    end
  end

endmodule
