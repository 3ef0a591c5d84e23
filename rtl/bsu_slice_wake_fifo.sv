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

  wakeup_t    entry_q [DEPTH];
  logic [W-1:0] write_q;
  logic [W-1:0] read_q;
  logic       empty;
  logic       through;
  logic       store;
  logic       remove;
  logic [5:0] count_next;

  // an empty FIFO passes the S2 wakeup straight to the output register
  assign empty = count == 6'd0;
  assign out_valid = !empty | push;
  assign out_data = empty ? push_data : entry_q[read_q];
  assign through = empty & push & pop;
  assign store = push & !through;
  assign remove = pop & !empty;

  // push and pop both arrive late, so they only select between counts worked out from the register
  always_comb begin
    if (store & !remove)
      count_next = count + 6'd1;
    else if (remove & !store)
      count_next = count - 6'd1;
    else
      count_next = count;
  end

  // the free slot takes the S2 data every cycle, so that only the pointers wait for the late push
  always_ff @(posedge clk) begin
    if ((count != 6'(DEPTH)) | remove)
      entry_q[write_q] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      read_q <= '0;
      count <= 6'd0;
    end else begin
      if (store)
        write_q <= (write_q == W'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      if (remove)
        read_q <= (read_q == W'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      count <= count_next;
    end
  end

  depth_in_range: assert property (@(posedge clk)
    (DEPTH >= 8) & (DEPTH <= 32));

  wake_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !store | (count < 6'(DEPTH)) | remove);

endmodule
