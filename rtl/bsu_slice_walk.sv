module bsu_slice_walk
  import bsu_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // work found in S2
  input  logic       release_push,
  input  logic       detach_push,
  input  logic [7:0] push_index,
  input  logic [6:0] push_head,
  input  logic [6:0] push_tail,

  // next pass, from the oldest entry
  output logic       has_pass,
  output logic       pass_detach,
  output logic [7:0] pass_index,
  output logic [6:0] pass_entry,
  input  logic       issue,
  input  logic [6:0] link_next,

  // detached lists still being freed
  input  logic [7:0] s0_index,
  output logic       pending,
  output logic       busy
);

  logic             detach_q [WALK_DEPTH];
  logic [7:0]       index_q [WALK_DEPTH];
  logic [6:0]       head_q [WALK_DEPTH];
  logic [6:0]       tail_q [WALK_DEPTH];
  logic [2:0]       count_q;
  logic             push;
  logic             pop;
  logic             advance;
  logic [2:0]       slot;
  logic [WALK_DEPTH-1:0] match;

  assign push = release_push | detach_push;
  assign has_pass = count_q != 3'd0;
  assign pass_detach = detach_q[0];
  assign pass_index = index_q[0];
  assign pass_entry = head_q[0];

  // a detached list gives one pass per entry and leaves with its tail
  assign pop = issue & (!detach_q[0] | (head_q[0] == tail_q[0]));
  assign advance = issue & detach_q[0] & (head_q[0] != tail_q[0]);
  assign slot = count_q - 3'(pop);

  // the first free slot takes the S2 data every cycle, so that only the count waits for the late push
  always_ff @(posedge clk) begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (3'(i) == slot) begin
        detach_q[i] <= detach_push;
        index_q[i] <= push_index;
        head_q[i] <= push_head;
        tail_q[i] <= push_tail;
      end else if (pop & (3'(i) < slot)) begin
        detach_q[i] <= detach_q[(i + 1) % WALK_DEPTH];
        index_q[i] <= index_q[(i + 1) % WALK_DEPTH];
        head_q[i] <= head_q[(i + 1) % WALK_DEPTH];
        tail_q[i] <= tail_q[(i + 1) % WALK_DEPTH];
      end else if (advance & (i == 0)) begin
        head_q[i] <= link_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      count_q <= 3'd0;
    else
      count_q <= count_q + 3'(push) - 3'(pop);
  end

  always_comb begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      match[i] = (3'(i) < count_q) & detach_q[i] & (index_q[i] == s0_index);
    end
  end

  assign pending = (|match) | (detach_push & (push_index == s0_index));
  assign busy = has_pass | push;

  walk_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !push | (count_q < 3'(WALK_DEPTH)) | pop);

  walk_full: cover property (@(posedge clk) disable iff (rst)
    count_q == 3'(WALK_DEPTH));

endmodule
