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
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [3:0] count_q;
  logic [5:0] wakes_in_q;
  logic [5:0] wakes_out_q;
  response_t  incoming;
  response_t  head;
  logic       head_ready;
  logic       take_buffer;
  logic       take_wake;
  logic       direct;
  logic       take_direct;
  logic       store;

  // a response waits for the wakeups produced before it, and goes ahead of its own S2 wakeup
  assign head = buffer_q[read_q];
  assign head_ready = (count_q != 4'd0) & (head.order == wakes_out_q);
  assign free = !rsp_valid | ((rsp_ports & ~rsp_accept) == 8'd0);
  assign direct = !head_ready & (count_q == 4'd0) & !wake_queued & respond;
  assign take_buffer = free & head_ready;
  assign take_direct = free & direct;
  assign take_wake = free & !head_ready & !direct & wake_valid;
  assign store = respond & !take_direct;
  assign wake_pop = take_wake;

  // rsp_accept arrives late, so it only selects between occupancies worked out from registers
  assign count_if_free = count_q + 4'(respond & !direct) - 4'(head_ready);
  assign count_if_held = count_q + 4'(respond);
  assign busy = (count_q != 4'd0) | rsp_valid;

  // response buffer
  assign incoming.code = code;
  assign incoming.data = data;
  assign incoming.ports = ports;
  assign incoming.engine = engine;
  assign incoming.tag = tag;
  assign incoming.order = wakes_in_q;

  always_ff @(posedge clk) begin
    if (store)
      buffer_q[write_q] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 3'd0;
      read_q <= 3'd0;
      count_q <= 4'd0;
      wakes_in_q <= 6'd0;
      wakes_out_q <= 6'd0;
    end else begin
      if (store)
        write_q <= (write_q == 3'(RESPONSE_DEPTH - 1)) ? 3'd0 : write_q + 3'd1;
      if (take_buffer)
        read_q <= (read_q == 3'(RESPONSE_DEPTH - 1)) ? 3'd0 : read_q + 3'd1;
      count_q <= free ? count_if_free : count_if_held;
      wakes_in_q <= wakes_in_q + 6'(wake_push);
      if (take_wake)
        wakes_out_q <= wakes_out_q + 6'd1;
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

  response_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !store | (count_q < 4'(RESPONSE_DEPTH)) | take_buffer);

  response_has_wakeup_ahead: assert property (@(posedge clk) disable iff (rst)
    (count_q == 4'd0) | head_ready | wake_valid);

  accept_only_waiting_ports: assert property (@(posedge clk) disable iff (rst)
    (rsp_accept & ~(rsp_ports & {8{rsp_valid}})) == 8'd0);

endmodule
