module bsu_slice_output
  import bsu_pkg::*;
  import bsu_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  slice_id,

  // response from S2
  input  logic        respond,
  input  logic [2:0]  code,
  input  logic [15:0] data,
  input  logic [7:0]  ports,
  input  logic [39:0] engine,
  input  logic [63:0] tag,

  // wakeups
  input  logic        wake_push,
  input  logic        wake_queued,
  input  logic        wake_valid,
  input  wakeup_t     wake_data,
  output logic        wake_pop,

  // occupancy after this cycle, for an output register that frees or holds
  output logic [3:0]  count_if_free,
  output logic [3:0]  count_if_held,
  output logic        free,
  output logic        busy,

  // what the output holds at the end of a purge
  input  logic        mark,
  output logic        marked,

  output logic        rsp_valid,
  output logic [7:0]  rsp_ports,
  output logic [2:0]  rsp_code,
  output logic [15:0] rsp_data,
  output logic [39:0] rsp_engine,
  output logic [63:0] rsp_tag,
  input  logic [7:0]  rsp_accept
);

  typedef struct packed {
    logic [2:0]  code;
    logic [15:0] data;
    logic [7:0]  ports;
    logic [39:0] engine;
    logic [63:0] tag;
    logic [5:0]  order;
  } response_t;

  response_t  buffer_q [RESPONSE_DEPTH];
  logic [2:0] write_base_q;
  logic [2:0] read_base_q;
  logic [3:0] count_base_q;
  logic [5:0] wakes_in_base_q;
  logic [5:0] wakes_out_base_q;
  logic       stored_q;
  logic       taken_q;
  logic       pushed_q;
  logic       sent_q;
  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [3:0] count;
  logic [5:0] wakes_in;
  logic [5:0] wakes_out;
  response_t  incoming;
  response_t  head;
  logic       head_ready;
  logic       take_buffer;
  logic       take_wake;
  logic       direct;
  logic       take_direct;
  logic       store;
  logic [3:0] marked_responses_q;
  logic [5:0] marked_wakes_q;

  // the late rsp_accept and S2 wakeup each land in a flag of their own,
  // and the pointers and counters take the step in the next cycle
  assign write_index = (stored_q & (write_base_q == 3'(RESPONSE_DEPTH - 1))) ? 3'd0 : write_base_q + 3'(stored_q);
  assign read_index = (taken_q & (read_base_q == 3'(RESPONSE_DEPTH - 1))) ? 3'd0 : read_base_q + 3'(taken_q);
  assign count = count_base_q + 4'(stored_q) - 4'(taken_q);
  assign wakes_in = wakes_in_base_q + 6'(pushed_q);
  assign wakes_out = wakes_out_base_q + 6'(sent_q);

  // a response waits for the wakeups produced before it, and goes ahead of its own S2 wakeup
  assign head = buffer_q[read_index];
  assign head_ready = (count != 4'd0) & (head.order == wakes_out);
  assign free = !rsp_valid | ((rsp_ports & ~rsp_accept) == 8'd0);
  assign direct = !head_ready & (count == 4'd0) & !wake_queued & respond;
  assign take_buffer = free & head_ready;
  assign take_direct = free & direct;
  assign take_wake = free & !head_ready & !direct & wake_valid;
  assign store = respond & !take_direct;
  assign wake_pop = take_wake;

  // rsp_accept only selects between occupancies worked out from registers
  assign count_if_free = count + 4'(respond & !direct) - 4'(head_ready);
  assign count_if_held = count + 4'(respond);
  assign busy = (count != 4'd0) | rsp_valid;

  // response buffer
  assign incoming.code = code;
  assign incoming.data = data;
  assign incoming.ports = ports;
  assign incoming.engine = engine;
  assign incoming.tag = tag;
  assign incoming.order = wakes_in;

  // the free slot takes the S2 response every cycle
  always_ff @(posedge clk) begin
    if (count != 4'(RESPONSE_DEPTH))
      buffer_q[write_index] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_base_q <= 3'd0;
      read_base_q <= 3'd0;
      count_base_q <= 4'd0;
      wakes_in_base_q <= 6'd0;
      wakes_out_base_q <= 6'd0;
      stored_q <= 1'b0;
      taken_q <= 1'b0;
      pushed_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      write_base_q <= write_index;
      read_base_q <= read_index;
      count_base_q <= count;
      wakes_in_base_q <= wakes_in;
      wakes_out_base_q <= wakes_out;
      stored_q <= store;
      taken_q <= take_buffer;
      pushed_q <= wake_push;
      sent_q <= take_wake;
    end
  end

  // output register, where only the valid flag and ports wait for the late S2 wakeup
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_ports <= 8'd0;
    end else if (free) begin
      rsp_valid <= take_buffer | take_direct | take_wake;
      if (take_buffer)
        rsp_ports <= head.ports;
      else if (take_direct)
        rsp_ports <= ports;
      else if (take_wake)
        rsp_ports <= 8'd1 << wake_data.port;
      else
        rsp_ports <= 8'd0;
    end else begin
      rsp_ports <= rsp_ports & ~rsp_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (free) begin
      if (head_ready) begin
        rsp_code <= head.code;
        rsp_data <= head.data;
        rsp_engine <= head.engine;
        rsp_tag <= head.tag;
      end else if (direct) begin
        rsp_code <= code;
        rsp_data <= data;
        rsp_engine <= engine;
        rsp_tag <= tag;
      end else begin
        rsp_code <= RSP_WAKE;
        rsp_data <= {5'd0, wake_data.index, slice_id};
        rsp_engine <= {8{wake_data.engine}};
        rsp_tag <= {8{wake_data.tag}};
      end
    end
  end

  // both queues are in order, so the entries held at the mark are the next ones taken
  always_ff @(posedge clk) begin
    if (rst) begin
      marked_responses_q <= 4'd0;
      marked_wakes_q <= 6'd0;
    end else if (mark) begin
      marked_responses_q <= count + 4'(store) - 4'(take_buffer);
      marked_wakes_q <= wakes_in + 6'(wake_push) - wakes_out - 6'(take_wake);
    end else begin
      marked_responses_q <= marked_responses_q - 4'(take_buffer & (marked_responses_q != 4'd0));
      marked_wakes_q <= marked_wakes_q - 6'(take_wake & (marked_wakes_q != 6'd0));
    end
  end

  // the last of them leaves the output register in the first cycle that frees it
  assign marked = (marked_responses_q != 4'd0) | (marked_wakes_q != 6'd0) | !free;

  // the ready test leaves room for every response in flight, so a full buffer takes no response
  response_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !store | (count < 4'(RESPONSE_DEPTH)));

  response_has_wakeup_ahead: assert property (@(posedge clk) disable iff (rst)
    (count == 4'd0) | head_ready | wake_valid);

  accept_only_waiting_ports: assert property (@(posedge clk) disable iff (rst)
    (rsp_accept & ~(rsp_ports & {8{rsp_valid}})) == 8'd0);

endmodule
