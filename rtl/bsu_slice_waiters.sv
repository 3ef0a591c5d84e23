module bsu_slice_waiters (
  input  logic       clk,
  input  logic       rst,

  // link table
  input  logic       link_we,
  input  logic [6:0] link_waddr,
  input  logic [6:0] link_wdata,
  input  logic [6:0] stored_entry,
  output logic [6:0] stored_link,
  input  logic [6:0] after_entry,
  output logic [6:0] after_link,
  input  logic [6:0] walk_entry,
  output logic [6:0] walk_link,

  // free entries
  input  logic       alloc,
  input  logic       free_valid,
  input  logic [6:0] free_index,
  output logic [6:0] cand,
  output logic       cand_valid,

  // waits parked plus barrier reservations, changed at the end of S2
  input  logic [8:0] pool_delta,
  input  logic       wait_freed,
  output logic [7:0] pool_sum
);

  logic [6:0]   link_q [128];
  logic [127:0] free_q;
  logic [127:0] taken;
  logic [127:0] released;
  logic [127:0] avail;
  logic [63:0]  found_1;
  logic [63:0]  index_1;
  logic [31:0]  found_2;
  logic [1:0]   index_2 [32];
  logic [15:0]  found_3;
  logic [2:0]   index_3 [16];
  logic [7:0]   found_4;
  logic [3:0]   index_4 [8];
  logic [3:0]   found_5;
  logic [4:0]   index_5 [4];
  logic [1:0]   found_6;
  logic [5:0]   index_6 [2];
  logic         found;
  logic [6:0]   first;

  // link table, in registers so that a park writes its link beside the macro
  always_ff @(posedge clk) begin
    if (link_we)
      link_q[link_waddr] <= link_wdata;
  end

  assign stored_link = link_q[stored_entry];
  assign after_link = link_q[after_entry];
  assign walk_link = link_q[walk_entry];

  // free bitmap
  assign taken = alloc ? (128'd1 << cand) : 128'd0;
  assign released = free_valid ? (128'd1 << free_index) : 128'd0;
  assign avail = free_q & ~taken;

  always_ff @(posedge clk) begin
    if (rst)
      free_q <= {128{1'b1}};
    else
      free_q <= avail | released;
  end

  // lowest free entry, as a tree
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      found_1[i] = avail[2 * i] | avail[2 * i + 1];
      index_1[i] = !avail[2 * i];
    end
    for (int i = 0; i < 32; i++) begin
      found_2[i] = found_1[2 * i] | found_1[2 * i + 1];
      index_2[i] = found_1[2 * i] ? {1'b0, index_1[2 * i]} : {1'b1, index_1[2 * i + 1]};
    end
    for (int i = 0; i < 16; i++) begin
      found_3[i] = found_2[2 * i] | found_2[2 * i + 1];
      index_3[i] = found_2[2 * i] ? {1'b0, index_2[2 * i]} : {1'b1, index_2[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      found_4[i] = found_3[2 * i] | found_3[2 * i + 1];
      index_4[i] = found_3[2 * i] ? {1'b0, index_3[2 * i]} : {1'b1, index_3[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      found_5[i] = found_4[2 * i] | found_4[2 * i + 1];
      index_5[i] = found_4[2 * i] ? {1'b0, index_4[2 * i]} : {1'b1, index_4[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      found_6[i] = found_5[2 * i] | found_5[2 * i + 1];
      index_6[i] = found_5[2 * i] ? {1'b0, index_5[2 * i]} : {1'b1, index_5[2 * i + 1]};
    end
    found = found_6[0] | found_6[1];
    first = found_6[0] ? {1'b0, index_6[0]} : {1'b1, index_6[1]};
  end

  // the entry freed in this cycle serves when no other is free
  always_ff @(posedge clk) begin
    if (rst) begin
      cand <= 7'd0;
      cand_valid <= 1'b1;
    end else begin
      cand <= found ? first : free_index;
      cand_valid <= found | free_valid;
    end
  end

  // pool counter
  always_ff @(posedge clk) begin
    if (rst)
      pool_sum <= 8'd0;
    else
      pool_sum <= 8'({1'b0, pool_sum} + pool_delta - {8'd0, wait_freed});
  end

  no_double_free: assert property (@(posedge clk) disable iff (rst)
    !free_valid | !free_q[free_index]);

  alloc_free_apart: assert property (@(posedge clk) disable iff (rst)
    !(alloc & free_valid));

endmodule
