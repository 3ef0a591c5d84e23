// Release 1.3's form of rtl/bsu_request_xbar.sv (commit 19058d5), with its modules renamed ref_*, the
// reference of scripts/checks/request_path_equiv.sh
module ref_bsu_request_xbar (
  input  logic              core_clk,
  input  logic              core_rst,

  // oldest request of each port
  input  logic [7:0]        head_valid,
  input  logic [7:0][2:0]   head_op,
  input  logic [7:0]        head_ack,
  input  logic [7:0][10:0]  head_sem,
  input  logic [7:0][4:0]   head_engine,
  input  logic [7:0][7:0]   head_tag,
  input  logic [7:0][15:0]  head_amount,
  input  logic [7:0][7:0]   head_target,
  output logic [7:0]        head_taken,

  // slice request pins
  input  logic [7:0]        slice_ready,
  output logic [7:0]        slice_valid,
  output logic [7:0][2:0]   slice_op,
  output logic [7:0][7:0]   slice_index,
  output logic [7:0][17:0]  slice_amount,
  output logic [7:0][7:0]   slice_target,
  output logic [7:0][7:0]   slice_ports,
  output logic [7:0][7:0]   slice_ack,

  // engine and tag of every port, shared by all slices
  output logic [7:0][4:0]   slice_engine,
  output logic [7:0][7:0]   slice_tag
);

  logic [7:0]        releasable;
  logic [7:0][7:0]   same_sem;
  logic [7:0][7:0]   request;
  logic [7:0][7:0]   winner;
  logic [7:0][7:0]   joined;
  logic [7:0][7:0]   taken;
  logic [7:0][7:0]   taken_by_port;

  logic [7:0]        issue_valid;
  logic [7:0][7:0]   issue_winner;
  logic [7:0][7:0]   issue_ports;
  logic [7:0][2:0]   held_op;
  logic [7:0]        held_ack;
  logic [7:0][7:0]   held_index;
  logic [7:0][4:0]   held_engine;
  logic [7:0][7:0]   held_tag;
  logic [7:0][15:0]  held_amount;
  logic [7:0][7:0]   held_target;
  logic [7:0]        issued;

  for (genvar p = 0; p < 8; p++) begin : g_port
    // releases that may be combined
    assign releasable[p] = head_valid[p] & (head_op[p] == bsu_pkg::OP_RELEASE) & (head_amount[p] != 16'd0) & ~head_amount[p][15];

    // same semaphore as every other port
    for (genvar q = 0; q < 8; q++) begin : g_other
      assign same_sem[p][q] = head_sem[p] == head_sem[q];
    end

    // the head leaves to at most one slice, the one it names
    for (genvar s = 0; s < 8; s++) begin : g_taken
      assign taken_by_port[p][s] = taken[s][p];
    end

    assign head_taken[p] = taken_by_port[p] != 8'd0;

    // heads as they were at arbitration
    always_ff @(posedge core_clk) begin
      if (head_valid[p]) begin
        held_op[p] <= head_op[p];
        held_ack[p] <= head_ack[p] & (head_op[p] == bsu_pkg::OP_RELEASE);
        held_index[p] <= head_sem[p][10:3];
        held_engine[p] <= head_engine[p];
        held_tag[p] <= head_tag[p];
        held_amount[p] <= head_amount[p];
        held_target[p] <= head_target[p];
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    // ports asking this slice while it is ready
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign request[s][p] = head_valid[p] & (head_sem[p][2:0] == 3'(s)) & slice_ready[s];
    end

    ref_bsu_arbiter u_arbiter (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .request (request[s]),
      .grant   (winner[s])
    );

    // releases of the winner's semaphore join a winning release
    for (genvar q = 0; q < 8; q++) begin : g_join
      assign joined[s][q] = releasable[q] & ((winner[s] & releasable & same_sem[q]) != 8'd0);
    end

    assign taken[s] = winner[s] | joined[s];

    // arbitration register
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        issue_valid[s] <= 1'b0;
      end else begin
        issue_valid[s] <= winner[s] != 8'd0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (winner[s] != 8'd0) begin
        issue_winner[s] <= winner[s];
        issue_ports[s] <= taken[s];
      end
    end
  end

  // engine and tag go to every slice from one register for each port, because a slice
  // reads only the fields of its contributing ports
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issued <= 8'd0;
    end else begin
      issued <= head_taken;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_sent
    always_ff @(posedge core_clk) begin
      if (issued[p]) begin
        slice_engine[p] <= held_engine[p];
        slice_tag[p] <= held_tag[p];
      end
    end
  end

  // crossbar register beside each slice
  for (genvar s = 0; s < 8; s++) begin : g_merge
    bsu_request_merge u_merge (
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .issue_valid (issue_valid[s]),
      .issue_winner(issue_winner[s]),
      .issue_ports (issue_ports[s]),
      .held_op     (held_op),
      .held_ack    (held_ack),
      .held_index  (held_index),
      .held_amount (held_amount),
      .held_target (held_target),
      .req_valid   (slice_valid[s]),
      .req_op      (slice_op[s]),
      .req_index   (slice_index[s]),
      .req_amount  (slice_amount[s]),
      .req_target  (slice_target[s]),
      .req_ports   (slice_ports[s]),
      .req_ack     (slice_ack[s])
    );
  end

endmodule
