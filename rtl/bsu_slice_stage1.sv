module bsu_slice_stage1
  import bsu_pkg::*;
  import bsu_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  slice_id,
  input  stage0_t     s0,

  // index compares
  input  logic        s2_word_item,
  input  logic [7:0]  s2_index,
  input  logic        s2_complete,
  input  logic        queue_pending,

  // word sources
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,
  input  logic [1:0]  bank_collision,
  input  sem_word_t   s3_word,
  input  sem_word_t   s2_word,
  input  logic [18:0] s2_surplus_plus_amount,

  // link of the head that S2 will pay
  output logic [6:0]  link_index,
  input  logic [6:0]  link_stored,
  input  logic [6:0]  link_after,
  input  logic [6:0]  s2_link,
  input  logic        s2_advance,
  input  logic        s2_append_one,
  input  logic [6:0]  s2_head_held,
  input  logic        s2_surplus_left,
  input  logic [6:0]  cand,

  // waiter pool, with the change still in S2
  input  logic [7:0]  pool_sum,
  input  logic [8:0]  s2_pool_delta,
  input  logic        wait_freed,

  // head entry read
  output logic        waiter_ren,
  output logic [6:0]  waiter_raddr,

  output logic [17:0] s1_amount,
  output logic        s1_request,
  output logic        s1_wake,
  output logic        s1_pass,
  output logic        s1_busy,
  output logic        s1_head_from_s2,
  output stage2_t     s2_next
);

  typedef struct packed {
    logic        request;
    logic        walk;
    logic        detach;
    logic        purge;
    logic [2:0]  op;
    logic [7:0]  index;
    logic [17:0] amount;
    logic        barrier;
    logic [7:0]  ports;
    logic [7:0]  ack;
    logic [39:0] engine;
    logic [63:0] tag;
    logic [6:0]  entry;
    logic [2:0]  port;
    logic        from_s2;
    logic        from_s3;
    logic        from_bank0;
    logic        from_bank1;
    logic        use_entry;
    logic        list_pending;
    logic        opcode_bad;
    logic        amount_bad;
    logic        init_bad;
    logic [6:0]  reserve;
  } stage1_t;

  stage1_t     s1_q;
  logic        s0_word_item;
  logic        s1_word_item;
  logic        same_as_s1;
  logic        same_as_s2;
  logic        multi;
  logic [2:0]  port;
  logic        amount_bad;
  logic        init_bad;
  logic [6:0]  reserve;
  sem_word_t   bank0_word;
  sem_word_t   bank1_word;
  sem_word_t   stored_word;
  sem_word_t   word_in;
  logic [18:0] stored_surplus_plus_amount;
  logic [18:0] surplus_plus_amount;
  logic [10:0] id;
  logic        barrier;
  logic        queued;
  logic [16:0] wait_diff;
  logic        wait_overflow;
  logic        wait_grant;
  logic [17:0] release_sum;
  logic        release_overflow;
  logic [15:0] arrive_count;
  logic        arrive_complete;
  logic [6:0]  reserve_old;
  logic [8:0]  pool_now;
  logic [9:0]  room_need;
  logic [9:0]  room_need_freed;
  logic        room_ok;
  logic [8:0]  pool_delta;
  logic        pool_ok;
  logic        pending;
  logic        surplus_left;
  logic [3:0]  cause;
  logic        retry;
  logic        grant;
  logic        acknowledge;
  logic        query;
  logic        park;
  logic        pay;
  sem_word_t   word_out;
  logic [6:0]  head_link;
  logic [6:0]  raddr_held;

  // compares made in S0 from registers
  assign s0_word_item = s0.request | s0.walk;
  assign s1_word_item = s1_q.request | s1_q.walk;
  assign same_as_s1 = s0_word_item & s1_word_item & (s0.index == s1_q.index);
  assign same_as_s2 = s0_word_item & s2_word_item & (s0.index == s2_index);

  // request checks that need no word
  assign multi = |(s0.ports & (s0.ports - 8'd1));
  assign amount_bad = ((s0.op == OP_WAIT) | (s0.op == OP_RELEASE)) & !multi & ((s0.amount == 18'd0) | (|s0.amount[17:15]));
  assign init_bad = s0.amount[15] | (s0.target > 8'd128) | ((s0.target != 8'd0) & ((|s0.amount[14:8]) | (s0.amount[7:0] >= s0.target)));
  assign reserve = (s0.target == 8'd0) ? 7'd0 : 7'(s0.target - 8'd1);

  // one port is set in every request that parks
  assign port[0] = |(s0.ports & 8'b1010_1010);
  assign port[1] = |(s0.ports & 8'b1100_1100);
  assign port[2] = |(s0.ports & 8'b1111_0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_q.request <= 1'b0;
      s1_q.walk <= 1'b0;
      s1_q.detach <= 1'b0;
      s1_q.purge <= 1'b0;
    end else begin
      s1_q.request <= s0.request;
      s1_q.walk <= s0.walk;
      s1_q.detach <= s0.detach;
      s1_q.purge <= s0.purge;
    end
  end

  always_ff @(posedge clk) begin
    s1_q.op <= s0.op;
    s1_q.index <= s0.index;
    s1_q.amount <= s0.amount;
    s1_q.barrier <= s0.target != 8'd0;
    s1_q.ports <= s0.ports;
    s1_q.ack <= s0.ack;
    s1_q.engine <= s0.engine;
    s1_q.tag <= s0.tag;
    s1_q.entry <= s0.entry;
    s1_q.port <= port;
    s1_q.from_s2 <= same_as_s1;
    s1_q.from_s3 <= same_as_s2 & !same_as_s1;
    s1_q.from_bank0 <= !same_as_s1 & !same_as_s2 & !s0.index[0];
    s1_q.from_bank1 <= !same_as_s1 & !same_as_s2 & s0.index[0];
    s1_q.use_entry <= s0.detach | (s0.purge & !s0.first);
    s1_q.list_pending <= queue_pending | (s1_q.detach & (s1_q.index == s0.index));
    s1_q.opcode_bad <= s0.op > OP_QUERY;
    s1_q.amount_bad <= amount_bad;
    s1_q.init_bad <= init_bad;
    s1_q.reserve <= reserve;
  end

  // word bypass, with one-hot selects from S0
  assign bank0_word = sem_word_t'(bank0_rdata[56:0]);
  assign bank1_word = sem_word_t'(bank1_rdata[56:0]);
  assign stored_word = ({57{s1_q.from_s3}} & s3_word) | ({57{s1_q.from_bank0}} & bank0_word) | ({57{s1_q.from_bank1}} & bank1_word);
  assign word_in = s1_q.from_s2 ? s2_word : stored_word;

  // the S2 path adds the amount before the payment is known
  assign stored_surplus_plus_amount = {1'b0, stored_word.surplus} + {1'b0, s1_q.amount};
  assign surplus_plus_amount = s1_q.from_s2 ? s2_surplus_plus_amount : stored_surplus_plus_amount;

  // arithmetic
  assign id = {s1_q.index, slice_id};
  assign barrier = word_in.barrier;
  assign queued = word_in.valid;

  // a wait amount above 32767 is an error already, and a release of 65536 or more always overflows
  assign wait_diff = {word_in.count[15], word_in.count} - {1'b0, s1_q.amount[15:0]};
  assign wait_overflow = wait_diff[16] & !wait_diff[15];
  assign wait_grant = !queued & !wait_diff[16];
  assign release_sum = {{2{word_in.count[15]}}, word_in.count} + {2'b00, s1_q.amount[15:0]};
  assign release_overflow = (|s1_q.amount[17:16]) | (!release_sum[17] & (|release_sum[16:15]));
  assign arrive_count = word_in.count + 16'd1;
  assign arrive_complete = word_in.count == {9'd0, word_in.limit};
  assign reserve_old = barrier ? word_in.limit : 7'd0;

  // pool limits from registers, so that only the old reservation and the S2 free arrive late
  assign pool_now = {1'b0, pool_sum} + s2_pool_delta;
  assign pool_ok = (pool_now < 9'd128) | wait_freed;
  assign room_need = {1'b0, pool_now} + {3'b000, s1_q.reserve} - 10'd128;
  assign room_need_freed = room_need - 10'd1;
  assign room_ok = (signed'({3'b000, reserve_old}) >= signed'(room_need)) | (wait_freed & (signed'({3'b000, reserve_old}) >= signed'(room_need_freed)));
  assign pending = s1_q.list_pending | (s1_q.from_s2 & s2_complete);
  assign surplus_left = s1_q.from_s2 ? s2_surplus_left : (stored_word.surplus != 18'd0);

  // operation
  always_comb begin
    cause = 4'd0;
    retry = 1'b0;
    grant = 1'b0;
    acknowledge = 1'b0;
    query = 1'b0;
    park = 1'b0;
    pay = 1'b0;
    pool_delta = 9'd0;
    word_out = word_in;
    if (s1_q.request) begin
      if (s1_q.opcode_bad) begin
        cause = ERR_OPCODE;
      end else begin
        case (s1_q.op)
          OP_WAIT: begin
            if (s1_q.amount_bad)
              cause = ERR_AMOUNT;
            else if (barrier)
              cause = ERR_KIND;
            else if (wait_overflow)
              cause = ERR_OVERFLOW;
            else if (!wait_grant & !pool_ok)
              cause = ERR_POOL_FULL;
            else begin
              word_out.count = wait_diff[15:0];
              grant = wait_grant;
              park = !wait_grant;
              pool_delta = {8'd0, !wait_grant};
              // the count that a wait finds in an empty queue is paid to it at once and held as the surplus
              if (!wait_grant & !queued)
                word_out.surplus = {2'b00, word_in.count[15] ? 16'd0 : word_in.count};
            end
          end
          OP_RELEASE: begin
            if (s1_q.amount_bad)
              cause = ERR_AMOUNT;
            else if (barrier)
              cause = ERR_KIND;
            else if (release_overflow)
              cause = ERR_OVERFLOW;
            else begin
              word_out.count = release_sum[15:0];
              word_out.surplus = queued ? surplus_plus_amount[17:0] : 18'd0;
              acknowledge = 1'b1;
              pay = queued;
            end
          end
          OP_ARRIVE: begin
            if (!barrier)
              cause = ERR_KIND;
            else if (arrive_complete) begin
              word_out.count = 16'd0;
              word_out.valid = 1'b0;
              grant = 1'b1;
            end else if (pending)
              retry = 1'b1;
            else begin
              word_out.count = arrive_count;
              park = 1'b1;
            end
          end
          OP_INIT: begin
            if (s1_q.init_bad)
              cause = ERR_INIT_VALUE;
            else if (queued)
              cause = ERR_PARKED;
            else if (pending)
              retry = 1'b1;
            else if (!room_ok)
              cause = ERR_NO_ROOM;
            else begin
              word_out.count = s1_q.amount[15:0];
              word_out.barrier = s1_q.barrier;
              word_out.limit = s1_q.reserve;
              word_out.surplus = 18'd0;
              acknowledge = 1'b1;
              pool_delta = 9'({2'b00, s1_q.reserve} - {2'b00, reserve_old});
            end
          end
          default: begin
            query = 1'b1;
          end
        endcase
      end
    end else if (s1_q.walk) begin
      pay = queued & surplus_left;
    end
    if (park)
      word_out.valid = 1'b1;
  end

  // the S2 payment arrives late, so it drives only the last multiplexer of the read address
  assign raddr_held = s1_q.use_entry ? s1_q.entry : (s1_q.from_s2 ? s2_head_held : stored_word.head);
  assign waiter_raddr = (s1_q.from_s2 & s2_advance) ? s2_link : raddr_held;

  // the link is looked up here, a cycle before S2 needs it, with the S2 changes patched in
  assign link_index = s1_q.use_entry ? s1_q.entry : stored_word.head;

  always_comb begin
    if (!s1_q.from_s2)
      head_link = link_stored;
    else if (s2_append_one)
      head_link = cand;
    else if (s2_advance)
      head_link = link_after;
    else
      head_link = s2_link;
  end
  assign waiter_ren = (s1_q.request & (s1_q.op == OP_RELEASE)) | s1_q.walk | s1_q.detach | s1_q.purge;

  always_comb begin
    s2_next.request = s1_q.request;
    s2_next.walk = s1_q.walk;
    s2_next.detach = s1_q.detach;
    s2_next.purge = s1_q.purge;
    s2_next.index = s1_q.index;
    s2_next.entry = waiter_raddr;
    s2_next.link = head_link;
    s2_next.word = word_out;
    s2_next.pay = pay;
    s2_next.park = park;
    s2_next.park_empty = park & !queued;
    s2_next.complete = s1_q.request & (s1_q.op == OP_ARRIVE) & barrier & arrive_complete & queued;
    s2_next.pool_delta = pool_delta;
    s2_next.unpaid = (s1_q.op == OP_WAIT) ? s1_q.amount[15:0] : 16'd0;
    s2_next.port = s1_q.port;
    s2_next.engine = s1_q.engine;
    s2_next.tag = s1_q.tag;
    s2_next.respond = s1_q.request & ((cause != 4'd0) | retry | grant | query | (acknowledge & (s1_q.op == OP_INIT)) | (acknowledge & (s1_q.ack != 8'd0)));
    s2_next.ports = (acknowledge & (s1_q.op == OP_RELEASE)) ? s1_q.ack : s1_q.ports;
    if (cause != 4'd0) begin
      s2_next.code = RSP_ERROR;
      s2_next.data = {cause, 1'b0, id};
    end else if (retry) begin
      s2_next.code = RSP_RETRY;
      s2_next.data = {5'd0, id};
    end else if (grant) begin
      s2_next.code = RSP_GRANT;
      s2_next.data = {5'd0, id};
    end else if (query) begin
      s2_next.code = RSP_COUNT;
      s2_next.data = word_in.count;
    end else begin
      s2_next.code = RSP_ACK;
      s2_next.data = {5'd0, id};
    end
  end

  assign s1_amount = s1_q.amount;
  assign s1_request = s1_q.request;
  assign s1_wake = (s1_q.request & (s1_q.op == OP_RELEASE)) | s1_q.walk | s1_q.detach;
  assign s1_pass = s1_q.walk | s1_q.detach;
  assign s1_busy = s1_q.request | s1_q.walk | s1_q.detach | s1_q.purge;

  // the head read here is the entry that S2 writes when it pays the head in part or parks into an empty queue
  assign s1_head_from_s2 = s1_q.from_s2 & ((s1_q.request & (s1_q.op == OP_RELEASE)) | s1_q.walk);

  // the bank word is never used from a read that met a write of its row
  bank_read_bypassed: assert property (@(posedge clk) disable iff (rst)
    !(s1_word_item | s1_q.purge) | !((bank_collision[0] & s1_q.from_bank0) | (bank_collision[1] & s1_q.from_bank1)));

  surplus_in_range: assert property (@(posedge clk) disable iff (rst)
    !(pay & s1_q.request) | !surplus_plus_amount[18]);

  pool_in_range: assert property (@(posedge clk) disable iff (rst)
    pool_sum <= 8'd128);

endmodule
