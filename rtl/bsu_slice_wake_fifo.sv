module bsu_slice_wake_fifo
  import bsu_slice_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  wakeup_t    push_data,
  output logic       out_valid,
  output wakeup_t    out_data,
  input  logic       pop,
  output logic [5:0] count
);

  function automatic int index_width(input int entries);
    index_width = 1;
    while ((1 << index_width) < entries)
      index_width++;
  endfunction

  localparam int W = index_width(DEPTH);

  wakeup_t      entry_q [DEPTH];
  logic [W-1:0] write_base_q;
  logic [W-1:0] read_base_q;
  logic [5:0]   count_base_q;
  logic         stored_q;
  logic         removed_q;
  logic [W-1:0] write_index;
  logic [W-1:0] read_index;
  logic         empty;
  logic         through;
  logic         store;
  logic         remove;

  // push comes late from the payment and pop from rsp_accept, so each lands in a flag of its own
  // and the pointers and count take the step in the next cycle
  assign write_index = (stored_q & (write_base_q == W'(DEPTH - 1))) ? '0 : write_base_q + W'(stored_q);
  assign read_index = (removed_q & (read_base_q == W'(DEPTH - 1))) ? '0 : read_base_q + W'(removed_q);
  assign count = count_base_q + 6'(stored_q) - 6'(removed_q);

  // an empty FIFO passes the S2 wakeup straight to the output register
  assign empty = count == 6'd0;
  assign out_valid = !empty | push;
  assign out_data = empty ? push_data : entry_q[read_index];
  assign through = empty & push & pop;
  assign store = push & !through;
  assign remove = pop & !empty;

  // the free slot takes the S2 data every cycle
  always_ff @(posedge clk) begin
    if (count != 6'(DEPTH))
      entry_q[write_index] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_base_q <= '0;
      read_base_q <= '0;
      count_base_q <= 6'd0;
      stored_q <= 1'b0;
      removed_q <= 1'b0;
    end else begin
      write_base_q <= write_index;
      read_base_q <= read_index;
      count_base_q <= count;
      stored_q <= store;
      removed_q <= remove;
    end
  end

  depth_in_range: assert property (@(posedge clk)
    (DEPTH >= 8) & (DEPTH <= 32));

  // the ready and pass tests leave room for every wakeup in flight, so a full FIFO takes no push
  wake_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !push | (count < 6'(DEPTH)));

endmodule
