module bsu_slice #(
  parameter int WAKE_FIFO_DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [2:0]  slice_id,

  // requests from the crossbar register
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

  // responses to the return crossbar
  output logic        rsp_valid,
  output logic [7:0]  rsp_ports,
  output logic [2:0]  rsp_code,
  output logic [15:0] rsp_data,
  output logic [39:0] rsp_engine,
  output logic [63:0] rsp_tag,
  input  logic [7:0]  rsp_accept,

  // state
  output logic        cleared,
  input  logic        purge_start,
  input  logic [7:0]  purge_ports,
  output logic        purge_busy,

  // memory test
  input  logic        mbist_mode,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic        bist_wdata_invert,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_expect_invert,
  input  logic [2:0]  bist_background,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  // scan, stitched by the flow
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  import bsu_slice_pkg::*;

  logic        gated_clk;
  logic        clock_enable;
  logic        rst;

  // input stage
  stage0_t     s0;
  logic        s0_busy;
  logic        ready_prev;
  logic        ready_change;
  logic        clearing;
  logic [6:0]  sweep_row;
  logic [1:0]  bank_ren;
  logic [6:0]  bank_raddr;
  logic        walk_issue;
  logic        purge_issue;

  // read-modify-write pipeline
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic [1:0]  bank_collision;
  logic [1:0]  bank_wen;
  logic [6:0]  bank_waddr;
  logic [63:0] bank_wdata;
  logic [17:0] s1_amount;
  logic        s1_request;
  logic        s1_wake;
  logic        s1_pass;
  logic        s1_busy;
  stage2_t     s2_next;
  logic        s2_word_item;
  logic [7:0]  s2_index;
  logic        s2_complete;
  logic [6:0]  s2_entry;
  logic        s2_wake;
  logic        s2_pass;
  logic        s2_busy;
  sem_word_t   s2_word;
  logic [18:0] s2_surplus_plus_amount;
  sem_word_t   s3_word;
  logic        forward_busy;

  // waiter queue manager
  logic        waiter_ren;
  logic [6:0]  waiter_raddr;
  logic [63:0] waiter_rdata;
  logic        waiter_collision;
  logic        waiter_wen;
  logic [6:0]  waiter_waddr;
  logic [63:0] waiter_wdata;
  logic        link_we;
  logic [6:0]  link_waddr;
  logic [6:0]  link_wdata;
  logic [6:0]  link_index;
  logic [6:0]  link_stored;
  logic [6:0]  link_after;
  logic [6:0]  s2_link;
  logic        s2_advance;
  logic        s2_append_one;
  logic [6:0]  s2_head_held;
  logic        s2_surplus_left;
  logic [6:0]  walk_link;
  logic        alloc;
  logic        free_valid;
  logic [6:0]  free_index;
  logic [6:0]  cand;
  logic        cand_valid;
  logic [8:0]  s2_pool_delta;
  logic        s1_head_from_s2;
  logic        wait_freed;
  logic [7:0]  pool_sum;

  // walk queue and purge
  logic        release_push;
  logic        detach_push;
  logic [7:0]  push_index;
  logic [6:0]  push_head;
  logic [6:0]  push_tail;
  logic        walk_has_pass;
  logic        walk_pass_detach;
  logic [7:0]  walk_pass_index;
  logic [6:0]  walk_pass_entry;
  logic        queue_pending;
  logic        walk_busy;
  logic        purge_has_pass;
  logic [7:0]  purge_pass_index;
  logic [6:0]  purge_pass_entry;
  logic        purge_pass_first;
  logic        purge_result;
  logic        purge_queue_valid;
  logic        purge_removed;
  logic [6:0]  purge_next;
  logic        purge_is_tail;
  logic        purge_carry;
  logic        purge_paying;
  logic [7:0]  purge_ports_held;
  logic        purge_scan_busy;
  logic        purge_mark;
  logic        output_marked;
  logic [6:0]  purge_prev;
  logic        purge_prev_none;
  logic        drained;

  // wakeups and responses
  logic        wake_push;
  wakeup_t     wake_push_data;
  logic        wake_out_valid;
  wakeup_t     wake_out_data;
  logic        wake_pop;
  logic [5:0]  wake_count;
  logic        respond;
  logic [2:0]  respond_code;
  logic [15:0] respond_data;
  logic [7:0]  respond_ports;
  logic [39:0] respond_engine;
  logic [63:0] respond_tag;
  logic [3:0]  response_count_if_free;
  logic [3:0]  response_count_if_held;
  logic        output_free;
  logic        output_busy;

  // memory test
  logic        bist_wen;
  logic [6:0]  bist_waddr_q;
  logic [63:0] bist_wdata;
  logic        bist_ren;
  logic [6:0]  bist_raddr_q;
  logic        bist_busy;

  // root clock gate
  assign clock_enable = core_rst | rst | clearing | mbist_mode | bist_clear | bist_busy
                      | req_valid | purge_start | purge_busy
                      | s0_busy | s1_busy | s2_busy | forward_busy
                      | walk_has_pass | (wake_count != 6'd0) | output_busy | ready_change;

  bsu_clock_gate u_clock_gate (
    .clk        (core_clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  bsu_slice_input #(
    .WAKE_FIFO_DEPTH(WAKE_FIFO_DEPTH)
  ) u_input (
    .core_clk              (core_clk),
    .clk                   (gated_clk),
    .core_rst              (core_rst),
    .rst                   (rst),
    .req_valid             (req_valid),
    .req_op                (req_op),
    .req_index             (req_index),
    .req_amount            (req_amount),
    .req_target            (req_target),
    .req_ports             (req_ports),
    .req_ack               (req_ack),
    .req_engine            (req_engine),
    .req_tag               (req_tag),
    .req_ready             (req_ready),
    .mbist_mode            (mbist_mode),
    .purge_start           (purge_start),
    .purge_busy            (purge_scan_busy),
    .walk_has_pass         (walk_has_pass),
    .walk_pass_detach      (walk_pass_detach),
    .walk_pass_index       (walk_pass_index),
    .walk_pass_entry       (walk_pass_entry),
    .walk_issue            (walk_issue),
    .purge_has_pass        (purge_has_pass),
    .purge_pass_index      (purge_pass_index),
    .purge_pass_entry      (purge_pass_entry),
    .purge_pass_first      (purge_pass_first),
    .purge_paying          (purge_paying),
    .purge_issue           (purge_issue),
    .s1_request            (s1_request),
    .s1_wake               (s1_wake),
    .s1_pass               (s1_pass),
    .s2_wake               (s2_wake),
    .s2_pass               (s2_pass),
    .walk_busy             (walk_busy),
    .response_count_if_free(response_count_if_free),
    .response_count_if_held(response_count_if_held),
    .output_free           (output_free),
    .wake_count            (wake_count),
    .clearing              (clearing),
    .sweep_row             (sweep_row),
    .cleared               (cleared),
    .bank_ren              (bank_ren),
    .bank_raddr            (bank_raddr),
    .s0                    (s0),
    .s0_busy               (s0_busy),
    .ready_prev            (ready_prev),
    .ready_change          (ready_change)
  );

  bsu_slice_stage1 u_stage1 (
    .clk                   (gated_clk),
    .rst                   (rst),
    .slice_id              (slice_id),
    .s0                    (s0),
    .s2_word_item          (s2_word_item),
    .s2_index              (s2_index),
    .s2_complete           (s2_complete),
    .queue_pending         (queue_pending),
    .bank0_rdata           (bank0_rdata),
    .bank1_rdata           (bank1_rdata),
    .bank_collision        (bank_collision),
    .s3_word               (s3_word),
    .s2_word               (s2_word),
    .s2_surplus_plus_amount(s2_surplus_plus_amount),
    .pool_sum              (pool_sum),
    .s2_pool_delta         (s2_pool_delta),
    .wait_freed            (wait_freed),
    .link_index            (link_index),
    .link_stored           (link_stored),
    .link_after            (link_after),
    .s2_link               (s2_link),
    .s2_advance            (s2_advance),
    .s2_append_one         (s2_append_one),
    .s2_head_held          (s2_head_held),
    .s2_surplus_left       (s2_surplus_left),
    .cand                  (cand),
    .waiter_ren            (waiter_ren),
    .waiter_raddr          (waiter_raddr),
    .s1_amount             (s1_amount),
    .s1_request            (s1_request),
    .s1_wake               (s1_wake),
    .s1_pass               (s1_pass),
    .s1_busy               (s1_busy),
    .s1_head_from_s2       (s1_head_from_s2),
    .s2_next               (s2_next)
  );

  bsu_slice_stage2 u_stage2 (
    .clk                   (gated_clk),
    .rst                   (rst),
    .s2_next               (s2_next),
    .s1_amount             (s1_amount),
    .s1_head_from_s2       (s1_head_from_s2),
    .waiter_rdata          (waiter_rdata),
    .waiter_collision      (waiter_collision),
    .cand                  (cand),
    .cand_valid            (cand_valid),
    .clearing              (clearing),
    .sweep_row             (sweep_row),
    .purge_ports           (purge_ports_held),
    .purge_prev            (purge_prev),
    .purge_prev_none       (purge_prev_none),
    .s2_word_item          (s2_word_item),
    .s2_index              (s2_index),
    .s2_complete           (s2_complete),
    .s2_entry              (s2_entry),
    .s2_wake               (s2_wake),
    .s2_pass               (s2_pass),
    .s2_busy               (s2_busy),
    .s2_pool_delta         (s2_pool_delta),
    .s2_link               (s2_link),
    .s2_advance            (s2_advance),
    .s2_append_one         (s2_append_one),
    .s2_head_held          (s2_head_held),
    .s2_surplus_left       (s2_surplus_left),
    .s2_word               (s2_word),
    .s2_surplus_plus_amount(s2_surplus_plus_amount),
    .s3_word               (s3_word),
    .forward_busy          (forward_busy),
    .bank_wen              (bank_wen),
    .bank_waddr            (bank_waddr),
    .bank_wdata            (bank_wdata),
    .waiter_wen            (waiter_wen),
    .waiter_waddr          (waiter_waddr),
    .waiter_wdata          (waiter_wdata),
    .link_we               (link_we),
    .link_waddr            (link_waddr),
    .link_wdata            (link_wdata),
    .alloc                 (alloc),
    .free_valid            (free_valid),
    .free_index            (free_index),
    .wait_freed            (wait_freed),
    .release_push          (release_push),
    .detach_push           (detach_push),
    .push_index            (push_index),
    .push_head             (push_head),
    .push_tail             (push_tail),
    .wake_valid            (wake_push),
    .wake_data             (wake_push_data),
    .respond               (respond),
    .code                  (respond_code),
    .data                  (respond_data),
    .ports                 (respond_ports),
    .engine                (respond_engine),
    .tag                   (respond_tag),
    .purge_result          (purge_result),
    .purge_queue_valid     (purge_queue_valid),
    .purge_removed         (purge_removed),
    .purge_next            (purge_next),
    .purge_is_tail         (purge_is_tail),
    .purge_carry           (purge_carry)
  );

  // semaphore banks
  bsu_sram_2p u_sem_bank_0 (
    .clk           (gated_clk),
    .mbist_mode    (mbist_mode),
    .ren           (bank_ren[0]),
    .raddr         (bank_raddr),
    .rdata         (bank0_rdata),
    .wen           (bank_wen[0]),
    .waddr         (bank_waddr),
    .wdata         (bank_wdata),
    .bist_ren      (bist_ren),
    .bist_raddr    (bist_raddr_q),
    .bist_wen      (bist_wen),
    .bist_waddr    (bist_waddr_q),
    .bist_wdata    (bist_wdata),
    .read_collision(bank_collision[0])
  );

  bsu_sram_2p u_sem_bank_1 (
    .clk           (gated_clk),
    .mbist_mode    (mbist_mode),
    .ren           (bank_ren[1]),
    .raddr         (bank_raddr),
    .rdata         (bank1_rdata),
    .wen           (bank_wen[1]),
    .waddr         (bank_waddr),
    .wdata         (bank_wdata),
    .bist_ren      (bist_ren),
    .bist_raddr    (bist_raddr_q),
    .bist_wen      (bist_wen),
    .bist_waddr    (bist_waddr_q),
    .bist_wdata    (bist_wdata),
    .read_collision(bank_collision[1])
  );

  // waiter memory
  bsu_sram_2p u_waiter_mem (
    .clk           (gated_clk),
    .mbist_mode    (mbist_mode),
    .ren           (waiter_ren),
    .raddr         (waiter_raddr),
    .rdata         (waiter_rdata),
    .wen           (waiter_wen),
    .waddr         (waiter_waddr),
    .wdata         (waiter_wdata),
    .bist_ren      (bist_ren),
    .bist_raddr    (bist_raddr_q),
    .bist_wen      (bist_wen),
    .bist_waddr    (bist_waddr_q),
    .bist_wdata    (bist_wdata),
    .read_collision(waiter_collision)
  );

  bsu_slice_waiters u_waiters (
    .clk         (gated_clk),
    .rst         (rst),
    .link_we     (link_we),
    .link_waddr  (link_waddr),
    .link_wdata  (link_wdata),
    .stored_entry(link_index),
    .stored_link (link_stored),
    .after_entry (s2_link),
    .after_link  (link_after),
    .walk_entry  (walk_pass_entry),
    .walk_link   (walk_link),
    .alloc       (alloc),
    .free_valid  (free_valid),
    .free_index  (free_index),
    .cand        (cand),
    .cand_valid  (cand_valid),
    .pool_delta  (s2_pool_delta),
    .wait_freed  (wait_freed),
    .pool_sum    (pool_sum)
  );

  bsu_slice_walk u_walk (
    .clk         (gated_clk),
    .rst         (rst),
    .release_push(release_push),
    .detach_push (detach_push),
    .push_index  (push_index),
    .push_head   (push_head),
    .push_tail   (push_tail),
    .has_pass    (walk_has_pass),
    .pass_detach (walk_pass_detach),
    .pass_index  (walk_pass_index),
    .pass_entry  (walk_pass_entry),
    .issue       (walk_issue),
    .link_next   (walk_link),
    .s0_index    (s0.index),
    .pending     (queue_pending),
    .busy        (walk_busy)
  );

  // a purge starts once no request or pass is left in flight
  assign drained = cleared & !req_valid & !req_ready & !ready_prev
                 & !s0_busy & !s1_busy & !s2_busy & !walk_has_pass;

  bsu_slice_purge u_purge (
    .clk        (gated_clk),
    .rst        (rst),
    .purge_start(purge_start),
    .purge_ports(purge_ports),
    .drained    (drained),
    .output_marked(output_marked),
    .mark       (purge_mark),
    .scan_busy  (purge_scan_busy),
    .busy       (purge_busy),
    .has_pass   (purge_has_pass),
    .pass_index (purge_pass_index),
    .pass_entry (purge_pass_entry),
    .pass_first (purge_pass_first),
    .issue      (purge_issue),
    .result     (purge_result),
    .queue_valid(purge_queue_valid),
    .removed    (purge_removed),
    .entry      (s2_entry),
    .next       (purge_next),
    .is_tail    (purge_is_tail),
    .carry      (purge_carry),
    .paying     (purge_paying),
    .ports      (purge_ports_held),
    .prev       (purge_prev),
    .prev_none  (purge_prev_none)
  );

  bsu_slice_wake_fifo #(
    .DEPTH(WAKE_FIFO_DEPTH)
  ) u_wake_fifo (
    .clk       (gated_clk),
    .rst       (rst),
    .push      (wake_push),
    .push_data (wake_push_data),
    .out_valid (wake_out_valid),
    .out_data  (wake_out_data),
    .pop       (wake_pop),
    .count     (wake_count)
  );

  bsu_slice_output u_output (
    .clk                (gated_clk),
    .rst                (rst),
    .slice_id           (slice_id),
    .respond            (respond),
    .code               (respond_code),
    .data               (respond_data),
    .ports              (respond_ports),
    .engine             (respond_engine),
    .tag                (respond_tag),
    .wake_push          (wake_push),
    .wake_queued        (wake_count != 6'd0),
    .wake_valid         (wake_out_valid),
    .wake_data          (wake_out_data),
    .wake_pop           (wake_pop),
    .count_if_free      (response_count_if_free),
    .count_if_held      (response_count_if_held),
    .free               (output_free),
    .busy               (output_busy),
    .mark               (purge_mark),
    .marked             (output_marked),
    .rsp_valid          (rsp_valid),
    .rsp_ports          (rsp_ports),
    .rsp_code           (rsp_code),
    .rsp_data           (rsp_data),
    .rsp_engine         (rsp_engine),
    .rsp_tag            (rsp_tag),
    .rsp_accept         (rsp_accept)
  );

  bsu_slice_bist u_bist (
    .clk               (gated_clk),
    .rst               (rst),
    .mbist_mode        (mbist_mode),
    .bist_we           (bist_we),
    .bist_waddr        (bist_waddr),
    .bist_wdata_invert (bist_wdata_invert),
    .bist_re           (bist_re),
    .bist_raddr        (bist_raddr),
    .bist_expect_invert(bist_expect_invert),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .macro_wen         (bist_wen),
    .macro_waddr       (bist_waddr_q),
    .macro_wdata       (bist_wdata),
    .macro_ren         (bist_ren),
    .macro_raddr       (bist_raddr_q),
    .bank0_rdata       (bank0_rdata),
    .bank1_rdata       (bank1_rdata),
    .waiter_rdata      (waiter_rdata),
    .bist_fail         (bist_fail),
    .busy              (bist_busy)
  );

  // chains are stitched by the flow
  assign scan_out = 6'd0;

endmodule
