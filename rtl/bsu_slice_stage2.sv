module bsu_slice_stage2
  import bsu_pkg::*;
  import bsu_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  stage2_t     s2_next,
  input  logic [17:0] s1_amount,
  input  logic        s1_head_from_s2,

  // waiter queue manager
  input  logic [63:0] waiter_rdata,
  input  logic        waiter_collision,
  input  logic [6:0]  cand,
  input  logic        cand_valid,

  // init sweep and purge
  input  logic        clearing,
  input  logic [6:0]  sweep_row,
  input  logic [7:0]  purge_ports,
  input  logic [6:0]  purge_prev,
  input  logic        purge_prev_none,

  // to S1, the walk queue and the ready logic
  output logic        s2_word_item,
  output logic [7:0]  s2_index,
  output logic        s2_complete,
  output logic [6:0]  s2_entry,
  output logic        s2_wake,
  output logic        s2_pass,
  output logic        s2_busy,
  output logic [8:0]  s2_pool_delta,
  output logic [6:0]  s2_link,
  output logic        s2_advance,
  output logic        s2_append_one,
  output logic [6:0]  s2_head_held,
  output logic        s2_surplus_left,
  output sem_word_t   s2_word,
  output logic [18:0] s2_surplus_plus_amount,
  output sem_word_t   s3_word,
  output logic        forward_busy,

  // semaphore banks
  output logic [1:0]  bank_wen,
  output logic [6:0]  bank_waddr,
  output logic [63:0] bank_wdata,

  // waiter memory, link table and free entries
  output logic        waiter_wen,
  output logic [6:0]  waiter_waddr,
  output logic [63:0] waiter_wdata,
  output logic        link_we,
  output logic [6:0]  link_waddr,
  output logic [6:0]  link_wdata,
  output logic        alloc,
  output logic        free_valid,
  output logic [6:0]  free_index,
  output logic        wait_freed,

  // walk queue
  output logic        release_push,
  output logic        detach_push,
  output logic [7:0]  push_index,
  output logic [6:0]  push_head,
  output logic [6:0]  push_tail,

  // wakeup and response
  output logic        wake_valid,
  output wakeup_t     wake_data,
  output logic        respond,
  output logic [2:0]  code,
  output logic [15:0] data,
  output logic [7:0]  ports,
  output logic [39:0] engine,
  output logic [63:0] tag,

  // purge pass result
  output logic        purge_result,
  output logic        purge_queue_valid,
  output logic        purge_removed,
  output logic [6:0]  purge_next,
  output logic        purge_is_tail,
  output logic        purge_carry
);

  stage2_t     s2_q;
  logic        forward_hit_q;
  logic [6:0]  forward_index_q;
  waiter_t     forward_entry_q;
  waiter_t     entry;
  logic [17:0] surplus;
  logic [17:0] unpaid_ext;
  logic        covered;
  logic        exceeded;
  logic [17:0] remainder;
  logic        last;
  logic        full;
  logic [18:0] surplus_plus_amount;
  logic [18:0] carried;
  logic        barrier;
  logic        purge_live;
  logic        removed;
  logic        purge_pay;
  logic        purge_full;
  logic        leaves;
  sem_word_t   purge_word;
  logic        purge_write_q;
  logic [7:0]  purge_index_q;
  sem_word_t   purge_word_q;
  sem_word_t   write_word;
  logic [7:0]  write_index;
  logic        word_write;
  logic [2:0]  agent_port;
  logic [39:0] agent_engines;
  logic [63:0] agent_tags;
  waiter_t     parked;
  logic        append;
  logic        unlink;

  always_ff @(posedge clk) begin
    s2_q <= s2_next;
    if (rst) begin
      s2_q.request <= 1'b0;
      s2_q.walk <= 1'b0;
      s2_q.detach <= 1'b0;
      s2_q.purge <= 1'b0;
      s2_q.pay <= 1'b0;
      s2_q.park <= 1'b0;
      s2_q.complete <= 1'b0;
      s2_q.pool_delta <= 9'd0;
      s2_q.respond <= 1'b0;
    end
  end

  assign s2_word_item = s2_q.request | s2_q.walk;
  assign s2_index = s2_q.index;
  assign s2_complete = s2_q.complete;
  assign s2_entry = s2_q.entry;
  assign s2_wake = (s2_q.request & s2_q.pay) | s2_q.walk | s2_q.detach;
  assign s2_pass = s2_q.walk | s2_q.detach;
  assign s2_busy = s2_q.request | s2_q.walk | s2_q.detach | s2_q.purge;
  assign s2_pool_delta = s2_q.pool_delta;
  assign s2_link = s2_q.link;
  assign s2_advance = full;
  assign s2_append_one = s2_q.park & !s2_q.park_empty & (s2_q.word.head == s2_q.word.tail);
  assign s2_head_held = (s2_q.park & s2_q.park_empty) ? cand : s2_q.word.head;
  assign s2_surplus_left = s2_q.pay ? ((exceeded & !last) | !covered) : (s2_q.word.surplus != 18'd0);

  // head entry, forwarded when the previous S2 wrote it on the read edge
  assign entry = forward_hit_q ? forward_entry_q : waiter_t'(waiter_rdata[31:0]);

  // payment from the surplus
  assign surplus = s2_q.word.surplus;
  assign unpaid_ext = {2'b00, entry.unpaid};
  assign covered = (|surplus[17:16]) | (surplus[15:0] >= entry.unpaid);
  assign exceeded = (|surplus[17:16]) | (surplus[15:0] > entry.unpaid);
  assign remainder = surplus - unpaid_ext;
  assign last = s2_q.entry == s2_q.word.tail;
  assign full = s2_q.pay & covered;

  // S1 adds its own amount to the surplus left here, so only one adder follows the macro
  assign surplus_plus_amount = {1'b0, surplus} + {1'b0, s1_amount};
  assign carried = surplus_plus_amount - {1'b0, unpaid_ext};

  always_comb begin
    if (full & !last)
      s2_surplus_plus_amount = carried;
    else if (full)
      s2_surplus_plus_amount = {1'b0, s1_amount};
    else
      s2_surplus_plus_amount = surplus_plus_amount;
  end

  // word after payment and park, seen by the next S1. A head that is not covered stays unpaid, and the
  // surplus is held in the word until it covers the head, so that a purge can pay it on.
  always_comb begin
    s2_word = s2_q.word;
    if (full) begin
      s2_word.surplus = last ? 18'd0 : remainder;
      s2_word.valid = !last;
      s2_word.head = s2_q.link;
    end
    if (s2_q.park) begin
      s2_word.tail = cand;
      if (s2_q.park_empty)
        s2_word.head = cand;
    end
  end

  // purge removes the entry when its port is listed
  assign barrier = s2_q.word.barrier;
  assign purge_live = s2_q.purge & s2_q.word.valid;
  assign removed = purge_live & purge_ports[entry.port];

  // the surplus held for a removed head passes to the next entry, which the scan pays in full or leaves
  assign purge_pay = purge_live & !removed & !barrier & purge_prev_none & (surplus != 18'd0);
  assign purge_full = purge_pay & covered;
  assign leaves = removed | purge_full;

  always_comb begin
    purge_word = s2_q.word;
    if (removed) begin
      if (barrier)
        purge_word.count = s2_q.word.count - 16'd1;
      else
        purge_word.count = s2_q.word.count + entry.unpaid;
    end
    if (purge_full)
      purge_word.surplus = remainder;
    if (leaves) begin
      if (purge_prev_none & !last)
        purge_word.head = s2_q.link;
      if (!purge_prev_none & last)
        purge_word.tail = purge_prev;
      if (purge_prev_none & last) begin
        purge_word.valid = 1'b0;
        purge_word.surplus = 18'd0;
      end
    end
  end

  assign purge_result = s2_q.purge;
  assign purge_queue_valid = s2_q.word.valid;
  assign purge_removed = leaves;
  assign purge_next = s2_q.link;
  assign purge_is_tail = last;
  assign purge_carry = leaves & purge_prev_none & (purge_word.surplus != 18'd0);

  // a purge pass writes its word a cycle later from a register, which is free because purge passes run alone
  always_ff @(posedge clk) begin
    if (rst)
      purge_write_q <= 1'b0;
    else
      purge_write_q <= leaves;
  end

  always_ff @(posedge clk) begin
    purge_index_q <= s2_q.index;
    purge_word_q <= purge_word;
  end

  // semaphore bank write, or the init sweep
  assign write_word = purge_write_q ? purge_word_q : s2_word;
  assign write_index = purge_write_q ? purge_index_q : s2_q.index;
  assign word_write = s2_q.request | s2_q.walk | purge_write_q;
  assign bank_wen[0] = clearing | (word_write & !write_index[0]);
  assign bank_wen[1] = clearing | (word_write & write_index[0]);
  assign bank_waddr = clearing ? sweep_row : write_index[7:1];
  assign bank_wdata = clearing ? 64'd0 : {7'd0, write_word};

  always_ff @(posedge clk) begin
    s3_word <= write_word;
  end

  // waiter entry write for a new park
  assign agent_port = s2_q.port;
  assign agent_engines = s2_q.engine;
  assign agent_tags = s2_q.tag;
  assign parked.port = agent_port;
  assign parked.engine = agent_engines[5 * agent_port +: 5];
  assign parked.tag = agent_tags[8 * agent_port +: 8];
  assign parked.unpaid = s2_q.unpaid;
  assign waiter_wen = s2_q.park;
  assign waiter_waddr = cand;
  assign waiter_wdata = {32'd0, parked};

  always_ff @(posedge clk) begin
    if (rst)
      forward_hit_q <= 1'b0;
    else
      forward_hit_q <= s1_head_from_s2 & s2_q.park & s2_q.park_empty;
  end

  always_ff @(posedge clk) begin
    forward_index_q <= waiter_waddr;
    forward_entry_q <= waiter_t'(waiter_wdata[31:0]);
  end

  assign forward_busy = forward_hit_q;

  // links and free entries
  assign append = s2_q.park & !s2_q.park_empty;
  assign unlink = removed & !purge_prev_none & !last;
  assign link_we = append | unlink;
  assign link_waddr = s2_q.park ? s2_q.word.tail : purge_prev;
  assign link_wdata = s2_q.park ? cand : s2_q.link;
  assign alloc = s2_q.park;
  assign free_valid = full | s2_q.detach | leaves;
  assign free_index = s2_q.entry;
  assign wait_freed = full | purge_full | (removed & !barrier);

  // walk queue
  assign release_push = full & !last & exceeded;
  assign detach_push = s2_q.complete;
  assign push_index = s2_q.index;
  assign push_head = s2_q.word.head;
  assign push_tail = s2_q.word.tail;

  // wakeup and response
  assign wake_valid = full | s2_q.detach | purge_full;
  assign wake_data.port = entry.port;
  assign wake_data.engine = entry.engine;
  assign wake_data.tag = entry.tag;
  assign wake_data.index = s2_q.index;
  assign respond = s2_q.respond;
  assign code = s2_q.code;
  assign data = s2_q.data;
  assign ports = s2_q.ports;
  assign engine = s2_q.engine;
  assign tag = s2_q.tag;

  // a waiter word read on the edge that wrote its row is never used
  waiter_read_forwarded: assert property (@(posedge clk) disable iff (rst)
    !waiter_collision | forward_hit_q | !(s2_q.pay | s2_q.detach | (s2_q.purge & s2_q.word.valid)));

  forward_names_entry: assert property (@(posedge clk) disable iff (rst)
    !forward_hit_q | (forward_index_q == s2_q.entry));

  park_has_entry: assert property (@(posedge clk) disable iff (rst)
    !s2_q.park | cand_valid);

  purge_runs_alone: assert property (@(posedge clk) disable iff (rst)
    !s2_q.purge | !(s2_next.request | s2_next.walk | s2_next.purge));

  purge_write_alone: assert property (@(posedge clk) disable iff (rst)
    !purge_write_q | !(s2_q.request | s2_q.walk));

endmodule
