module bsu_slice_input
  import bsu_pkg::*;
  import bsu_slice_pkg::*;
#(
  parameter int WAKE_FIFO_DEPTH = 16
) (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        core_rst,
  output logic        rst,

  // crossbar register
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

  input  logic        mbist_mode,
  input  logic        purge_start,

  // follow-on passes
  input  logic        walk_has_pass,
  input  logic        walk_pass_detach,
  input  logic [7:0]  walk_pass_index,
  input  logic [6:0]  walk_pass_entry,
  output logic        walk_issue,
  input  logic        purge_has_pass,
  input  logic [7:0]  purge_pass_index,
  input  logic [6:0]  purge_pass_entry,
  input  logic        purge_pass_first,
  input  logic        purge_paying,
  output logic        purge_issue,

  // work in flight
  input  logic        s1_request,
  input  logic        s1_wake,
  input  logic        s1_pass,
  input  logic        s2_wake,
  input  logic        s2_pass,
  input  logic        walk_busy,
  input  logic        purge_busy,
  input  logic [3:0]  response_count_if_free,
  input  logic [3:0]  response_count_if_held,
  input  logic        output_free,
  input  logic [5:0]  wake_count,

  // init sweep
  output logic        clearing,
  output logic [6:0]  sweep_row,
  output logic        cleared,

  // bank reads
  output logic [1:0]  bank_ren,
  output logic [6:0]  bank_raddr,

  output stage0_t     s0,
  output logic        s0_busy,
  output logic        ready_prev,
  output logic        ready_change
);

  logic       rst_q;
  logic       s0_wake;
  logic       s0_pass;
  logic       ready_next;
  logic       idle_ready;
  logic [6:0] pending_requests;
  logic [6:0] response_need_free;
  logic [6:0] response_need_held;
  logic       response_room;
  logic [6:0] wake_need;
  logic [6:0] pass_wake_need;

  // reset flag on the free-running clock, so that it opens the root gate
  always_ff @(posedge core_clk) begin
    rst_q <= core_rst;
  end

  assign rst = rst_q;

  // init sweep
  always_ff @(posedge clk) begin
    if (rst_q) begin
      clearing <= 1'b1;
      sweep_row <= 7'd0;
      cleared <= 1'b0;
    end else if (clearing) begin
      sweep_row <= sweep_row + 7'd1;
      if (&sweep_row) begin
        clearing <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // work that can still fill the response buffer and the wakeup FIFO
  assign s0_wake = (s0.request & (s0.op == OP_RELEASE)) | s0.walk | s0.detach;
  assign s0_pass = s0.walk | s0.detach;
  assign s0_busy = s0.request | s0.walk | s0.detach | s0.purge;
  assign pending_requests = 7'(req_valid) + 7'(req_ready) + 7'(ready_prev) + 7'd1;
  assign response_need_free = 7'(response_count_if_free) + 7'(s1_request) + 7'(s0.request) + pending_requests;
  assign response_need_held = 7'(response_count_if_held) + 7'(s1_request) + 7'(s0.request) + pending_requests;

  // the top's rsp_accept arrives late in the cycle and only picks one of two precomputed tests
  assign response_room = output_free ? (response_need_free <= 7'(RESPONSE_DEPTH)) : (response_need_held <= 7'(RESPONSE_DEPTH));

  // the wakeup from S2 is counted before the payment decides it, so that no late signal reaches the ready register
  assign wake_need = 7'(wake_count) + 7'(s2_wake) + 7'(s1_wake) + 7'(s0_wake) + pending_requests;

  // a pass must leave room for the requests already let in
  assign pass_wake_need = 7'(wake_count) + 7'(s2_wake) + 7'(s1_wake) + 7'(s0_wake) + 7'(req_ready) + 7'(ready_prev) + 7'd1;

  assign walk_issue = walk_has_pass & !req_valid & (pass_wake_need <= 7'(WAKE_FIFO_DEPTH));
  assign purge_issue = purge_has_pass & !req_valid & !walk_has_pass & (!purge_paying | (pass_wake_need <= 7'(WAKE_FIFO_DEPTH)));

  always_comb begin
    ready_next = cleared & !core_rst & !mbist_mode;
    ready_next = ready_next & !purge_start & !purge_busy;
    ready_next = ready_next & !walk_busy & !s0_pass & !s1_pass & !s2_pass;
    ready_next = ready_next & response_room;
    ready_next = ready_next & (wake_need <= 7'(WAKE_FIFO_DEPTH));
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_ready <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      req_ready <= ready_next;
      ready_prev <= req_ready;
    end
  end

  // the gate stays open until the ready flags have settled to their idle value
  assign idle_ready = cleared & !core_rst & !mbist_mode & !purge_start & !purge_busy;
  assign ready_change = (req_ready != idle_ready) | (req_ready != ready_prev);

  // input register
  always_ff @(posedge clk) begin
    if (rst_q) begin
      s0.request <= 1'b0;
      s0.walk <= 1'b0;
      s0.detach <= 1'b0;
      s0.purge <= 1'b0;
    end else begin
      s0.request <= req_valid;
      s0.walk <= walk_issue & !walk_pass_detach;
      s0.detach <= walk_issue & walk_pass_detach;
      s0.purge <= purge_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      s0.op <= req_op;
      s0.index <= req_index;
      s0.amount <= req_amount;
      s0.target <= req_target;
      s0.ports <= req_ports;
      s0.ack <= req_ack;
      s0.engine <= req_engine;
      s0.tag <= req_tag;
    end else if (walk_issue) begin
      s0.index <= walk_pass_index;
      s0.entry <= walk_pass_entry;
    end else if (purge_issue) begin
      s0.index <= purge_pass_index;
      s0.entry <= purge_pass_entry;
      s0.first <= purge_pass_first;
    end
  end

  // bank read in S0
  assign bank_ren[0] = (s0.request | s0.walk | s0.purge) & !s0.index[0];
  assign bank_ren[1] = (s0.request | s0.walk | s0.purge) & s0.index[0];
  assign bank_raddr = s0.index[7:1];

endmodule
