`timescale 1ns / 1ps

module bsu_tb;

  import bsu_ref_pkg::*;
  import bsu_tb_pkg::*;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_DIAGONAL = 1;
  localparam int TRAFFIC_RANDOM_SLICE = 2;
  localparam int TRAFFIC_MIXED = 3;
  localparam int TRAFFIC_ANSWERED = 4;

  localparam int PORT_D2D0 = 6;
  localparam int PORT_D2D1 = 7;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_MBIST_CTRL = 12'h008;
  localparam bit [11:0] REG_MBIST_FAIL = 12'h00C;
  localparam bit [11:0] REG_MBIST_CYCLES = 12'h010;
  localparam bit [11:0] REG_ERR_INFO = 12'h014;
  localparam bit [11:0] REG_ERR_COUNT = 12'h018;
  localparam bit [11:0] REG_ERR_CLEAR = 12'h01C;
  localparam bit [11:0] REG_OPS = 12'h020;
  localparam bit [11:0] REG_WAKE_COUNT = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h4253_0100;
  localparam int MBIST_RUN_CYCLES = 5411;

  // release to wakeup, one cycle for every register on the way
  localparam int INGRESS_CYCLES = 2;
  localparam int REQUEST_CROSSBAR_CYCLES = 2;
  localparam int SLICE_CYCLES = 3;
  localparam int SLICE_OUTPUT_CYCLES = 1;
  localparam int RETURN_CROSSBAR_CYCLES = 2;
  localparam int EGRESS_CYCLES = 1;
  localparam int WAKEUP_CYCLES = INGRESS_CYCLES + REQUEST_CROSSBAR_CYCLES + SLICE_CYCLES + SLICE_OUTPUT_CYCLES +
                                 RETURN_CROSSBAR_CYCLES + EGRESS_CYCLES;

  // Requests that make no wakeup are admitted every cycle while the wakeup FIFO holds at most its depth
  // less four (the request at the pins, the two already admitted and the one being admitted). Wakeups
  // for a port without credit also fill the slice's output register and its return buffer entry.
  localparam int WAKE_FIFO_DEPTH = 24;
  localparam int HELD_AHEAD_OF_FIFO = 2;
  localparam int FULL_RATE_HELD = WAKE_FIFO_DEPTH - 4 + HELD_AHEAD_OF_FIFO;

  // Six RELEASEs that each make a wakeup are all admitted while the FIFO starts at most six short
  // of full, and the walk passes behind them find no room only when it starts exactly that short.
  localparam int WALK_QUEUE_DEPTH = 6;
  localparam int WALK_FILL_HELD = WAKE_FIFO_DEPTH - WALK_QUEUE_DEPTH + HELD_AHEAD_OF_FIFO;
  localparam bit [31:0] ERR_INFO_MASK = 32'h800F_77FF;
  localparam bit [31:0] STATUS_MASK = 32'h0000_FF1F;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  // clocks, resets and test pins
  logic        core_clk;
  logic        reg_clk_en;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [55:0] scan_in;
  logic [55:0] scan_out;
  logic        mbist_mode;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_pass;

  // request ports, index 0 to 5 for noc0 to noc5, 6 and 7 for d2d0 and d2d1
  logic [7:0]       req_valid;
  logic [7:0][63:0] req_data;
  logic [7:0]       req_credit;
  logic [7:0]       rsp_valid;
  logic [7:0][31:0] rsp_data;
  logic [7:0]       rsp_credit;
  logic [7:0]       link_up;
  logic [7:0]       peer_up;

  // register port
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  bsu dut (
    .core_clk       (core_clk),
    .reg_clk_en     (reg_clk_en),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .noc0_req_valid (req_valid[0]),
    .noc0_req_data  (req_data[0]),
    .noc0_req_credit(req_credit[0]),
    .noc0_rsp_valid (rsp_valid[0]),
    .noc0_rsp_data  (rsp_data[0]),
    .noc0_rsp_credit(rsp_credit[0]),
    .noc0_link_up   (link_up[0]),
    .noc0_peer_up   (peer_up[0]),
    .noc1_req_valid (req_valid[1]),
    .noc1_req_data  (req_data[1]),
    .noc1_req_credit(req_credit[1]),
    .noc1_rsp_valid (rsp_valid[1]),
    .noc1_rsp_data  (rsp_data[1]),
    .noc1_rsp_credit(rsp_credit[1]),
    .noc1_link_up   (link_up[1]),
    .noc1_peer_up   (peer_up[1]),
    .noc2_req_valid (req_valid[2]),
    .noc2_req_data  (req_data[2]),
    .noc2_req_credit(req_credit[2]),
    .noc2_rsp_valid (rsp_valid[2]),
    .noc2_rsp_data  (rsp_data[2]),
    .noc2_rsp_credit(rsp_credit[2]),
    .noc2_link_up   (link_up[2]),
    .noc2_peer_up   (peer_up[2]),
    .noc3_req_valid (req_valid[3]),
    .noc3_req_data  (req_data[3]),
    .noc3_req_credit(req_credit[3]),
    .noc3_rsp_valid (rsp_valid[3]),
    .noc3_rsp_data  (rsp_data[3]),
    .noc3_rsp_credit(rsp_credit[3]),
    .noc3_link_up   (link_up[3]),
    .noc3_peer_up   (peer_up[3]),
    .noc4_req_valid (req_valid[4]),
    .noc4_req_data  (req_data[4]),
    .noc4_req_credit(req_credit[4]),
    .noc4_rsp_valid (rsp_valid[4]),
    .noc4_rsp_data  (rsp_data[4]),
    .noc4_rsp_credit(rsp_credit[4]),
    .noc4_link_up   (link_up[4]),
    .noc4_peer_up   (peer_up[4]),
    .noc5_req_valid (req_valid[5]),
    .noc5_req_data  (req_data[5]),
    .noc5_req_credit(req_credit[5]),
    .noc5_rsp_valid (rsp_valid[5]),
    .noc5_rsp_data  (rsp_data[5]),
    .noc5_rsp_credit(rsp_credit[5]),
    .noc5_link_up   (link_up[5]),
    .noc5_peer_up   (peer_up[5]),
    .d2d0_req_valid (req_valid[6]),
    .d2d0_req_data  (req_data[6]),
    .d2d0_req_credit(req_credit[6]),
    .d2d0_rsp_valid (rsp_valid[6]),
    .d2d0_rsp_data  (rsp_data[6]),
    .d2d0_rsp_credit(rsp_credit[6]),
    .d2d0_link_up   (link_up[6]),
    .d2d0_peer_up   (peer_up[6]),
    .d2d1_req_valid (req_valid[7]),
    .d2d1_req_data  (req_data[7]),
    .d2d1_req_credit(req_credit[7]),
    .d2d1_rsp_valid (rsp_valid[7]),
    .d2d1_rsp_data  (rsp_data[7]),
    .d2d1_rsp_credit(rsp_credit[7]),
    .d2d1_link_up   (link_up[7]),
    .d2d1_peer_up   (peer_up[7]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass)
  );

  scoreboard sb;

  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  longint cycle_limit;
  bit     checks_on;
  bit     flushing;
  longint core_reset_at;
  longint core_release_at;
  int     reg_reset_edges;
  int     reg_edges_since_release;
  bit     reg_released;
  bit [63:0] random_state;
  int     accept_after_release;
  int     trace_port;
  int     errors_before_clear;
  longint error_cycles [$];
  bit     logging;
  seen_t  response_log [$];
  seen_t  sent_log [$];
  longint credit_log [PORTS][$];
  bit     credits_home [PORTS];

  // port state, as the neighbour sees it
  int     credits [PORTS];
  int     block_credits [PORTS];
  int     allowance [PORTS];
  int     initial_to_return [PORTS];
  longint return_due [PORTS][$];
  int     return_delay [PORTS];
  bit     random_delay [PORTS];
  bit     withhold [PORTS];
  bit     junk_credit [PORTS];
  bit     peer_ctl [PORTS];
  bit     was_up [PORTS];
  bit     down_before [PORTS];
  longint rise_cycle [PORTS];
  bit     first_credit_due [PORTS];
  longint first_credit_at [PORTS];
  int     falls [PORTS];
  longint last_fall [PORTS];
  bit [63:0] send_queue [PORTS][$];
  longint accepted [PORTS];
  longint last_sent [PORTS];
  longint first_sent_after_rise [PORTS];
  int     starved [PORTS];
  bit     watch_starve [PORTS];
  int     link_rises [PORTS];
  longint link_rise_at [PORTS];
  bit     link_high [PORTS];
  int     rises_mark [PORTS];

  // traffic
  int     traffic_mode [PORTS];
  bit     traffic_on [PORTS];
  int     traffic_rate;
  int     workload_step [PORTS][SLICES];
  int     workload_slot [PORTS][SLICES];
  int     workload_epoch [PORTS];
  bit     forgotten [SEMAPHORES];
  int     mixed_sems [$];
  int     owner [SEMAPHORES];
  bit     handing [SEMAPHORES];
  longint cooldown_until [SEMAPHORES];
  longint window_start;
  longint window_end;
  longint window_ops;
  longint window_responses;
  longint window_port_responses [PORTS];
  longint window_slice_responses [SLICES];
  int     answered_step [PORTS][SLICES];

  // register master
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
  } axi_op_t;
  axi_op_t   axi_queue [$];
  bit        axi_busy;
  bit        axi_done;
  bit [31:0] axi_result;
  bit [1:0]  axi_result_resp;
  bit        handshake_aw;
  bit        handshake_w;
  bit        handshake_ar;
  bit        handshake_b;
  bit        handshake_r;
  bit        aw_open;
  bit        w_open;
  bit        ar_open;
  bit        b_open;
  bit        r_open;
  int        axi_accept_edge;
  longint    last_write_edge;
  longint    last_response_edge;
  bit [40:0] axi_outputs;
  bit        axi_outputs_known;
  int        axi_wait_edges;
  int        ready_in_reset;
  int        taken_in_reset;

  // mbist timing
  longint mbist_start_edge;
  longint mbist_done_edge;
  bit     mbist_done_low;
  bit     mbist_second_start;

  // clock

  initial begin
    core_clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // helpers

  function automatic int rand_below(int n);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return n <= 1 ? 0 : int'(random_state[62:31] % 32'(n));
  endfunction

  function automatic void fail(string text);
    sb.fail($sformatf("cycle %0d: %s", cycle, text));
    if (sb.errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", sb.errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  function automatic bit [63:0] make_request(int port, bit [2:0] op, int sem, int amount = 0,
                                             int target = 0, bit ack = 0);
    request_t request;
    bit [12:0] id;
    id = sb.allocate(port);
    request.op = op;
    request.ack = ack;
    request.sem = 11'(sem);
    request.engine = id[12:8];
    request.tag = id[7:0];
    request.amount = 16'(amount);
    request.target = 8'(target);
    return encode(request);
  endfunction

  function automatic void push(int port, bit [2:0] op, int sem, int amount = 0, int target = 0, bit ack = 0);
    send_queue[port].push_back(make_request(port, op, sem, amount, target, ack));
  endfunction

  function automatic int sem_id(int slice, int index);
    return index * SLICES + slice;
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() > 0 || traffic_on[p])
        return 0;
    return 1;
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_idle(int quiet = 40, int timeout = 20000);
    int still;
    longint start;
    still = 0;
    start = cycle;
    while (still < quiet) begin
      @(posedge core_clk);
      if (ports_idle() && sb.outstanding() == 0 && !flushing)
        still++;
      else
        still = 0;
      if (cycle - start > timeout) begin
        fail($sformatf("traffic did not drain in %0d cycles, %0d responses outstanding", timeout, sb.outstanding()));
        sb.report_outstanding(12);
        return;
      end
    end
  endtask

  task automatic wait_links(int timeout = 1000);
    longint start;
    bit all;
    start = cycle;
    do begin
      @(posedge core_clk);
      all = 1;
      for (int p = 0; p < PORTS; p++)
        if (peer_ctl[p] && (!was_up[p] || credits[p] < REQ_CREDITS))
          all = 0;
      if (cycle - start > timeout) begin
        fail("links did not come up with their request credits");
        return;
      end
    end while (!all);
  endtask

  task automatic begin_case(string name);
    $display("CASE %s (cycle %0d)", name, cycle);
    sb.clear_tallies();
  endtask

  task automatic query(int port, int sem, int expected);
    push(port, OP_QUERY, sem);
    wait_idle(20);
    check(sb.last_count_seen(sem) == expected,
          $sformatf("QUERY of semaphore %0d gave %0d, expected %0d", sem, sb.last_count_seen(sem), expected));
  endtask

  function automatic bit [63:0] send(int port, bit [2:0] op, int sem, int amount = 0, int target = 0, bit ack = 0);
    bit [63:0] word;
    word = make_request(port, op, sem, amount, target, ack);
    send_queue[port].push_back(word);
    return word;
  endfunction

  // the next request of the port takes a new engine number
  function automatic void next_engine(int port);
    sb.next_id[port] = ((sb.next_id[port] + 255) / 256 * 256) % IDS;
  endfunction

  task automatic wait_sent(int port);
    while (send_queue[port].size() > 0)
      @(posedge core_clk);
  endtask

  // a semaphore in a known state for a case
  task automatic fresh(int sem, int count = 0, int target = 0);
    push(0, OP_INIT, sem, count, target);
    wait_idle(20);
    check(!sb.model.unknown[sem] && sb.model.count[sem] == count && sb.model.target[sem] == target &&
          sb.model.queue[sem].size() == 0, $sformatf("INIT of semaphore %0d to count %0d target %0d did not apply", sem, count,
                                                     target));
  endtask

  function automatic void check_pool_empty(int slice);
    check(sb.model.parked_waits[slice] == 0 && sb.model.reserved[slice] == 0,
          $sformatf("bench: slice %0d starts a case with %0d parked WAITs and %0d reserved entries", slice,
                    sb.model.parked_waits[slice], sb.model.reserved[slice]));
  endfunction

  // the neighbour keeps every response credit, and QUERYs use up those that the block holds
  task automatic use_up_response_credits(int port, int sem);
    withhold[port] = 1;
    repeat (block_credits[port])
      push(port, OP_QUERY, sem);
    cycles(40);
    check(block_credits[port] == 0, $sformatf("bench: port %0d still has %0d response credits", port, block_credits[port]));
  endtask

  // peer_up is low at the one edge that ends cycle `at`
  task automatic peer_pulse(int port, longint at);
    while (cycle < at - 1)
      @(posedge core_clk);
    peer_ctl[port] = 0;
    @(posedge core_clk);
    peer_ctl[port] = 1;
  endtask

  // the logged responses on a port to these requests, in this order and with these codes
  function automatic void check_order(string name, int port, bit [63:0] requests [$], bit [2:0] codes [$]);
    string seen;
    string expected;
    int next;
    bit good;
    seen = "";
    expected = "";
    next = 0;
    good = 1;
    foreach (requests[k])
      expected = {expected, $sformatf(" %s(%0d)", code_name(codes[k]), k)};
    foreach (response_log[i])
      if (response_log[i].port == port)
        foreach (requests[k])
          if (response_log[i].word[28:16] == requests[k][44:32]) begin
            seen = {seen, $sformatf(" %s(%0d)", code_name(response_log[i].word[31:29]), k)};
            if (k != next || response_log[i].word[31:29] != codes[k])
              good = 0;
            next++;
          end
    check(good && next == requests.size(), $sformatf("%s: port %0d received%s, expected%s", name, port, seen, expected));
  endfunction

  // Responses, requests and request credits from here on. A port whose credits are all home has an
  // empty request buffer, so its k-th logged credit is that of its k-th logged request.
  task automatic start_log();
    logging = 1;
    response_log.delete();
    sent_log.delete();
    foreach (credit_log[p]) begin
      credit_log[p].delete();
      credits_home[p] = credits[p] == REQ_CREDITS;
    end
  endtask

  // the cycle in which a logged request left its port's request buffer, as its credit shows
  function automatic longint left_buffer(int port, bit [63:0] request);
    int index;
    index = 0;
    if (!credits_home[port])
      return -1;
    foreach (sent_log[i])
      if (sent_log[i].port == port) begin
        if (sent_log[i].request == request)
          return index < credit_log[port].size() ? credit_log[port][index] : -1;
        index++;
      end
    return -1;
  endfunction

  // the logged answer of a port to a request, as an index into the log
  function automatic int answer_of(int port, bit [63:0] request);
    foreach (response_log[i])
      if (response_log[i].port == port && response_log[i].word[28:16] == request[44:32])
        return i;
    return -1;
  endfunction

  function automatic longint answered_at(int port, bit [63:0] request, bit [2:0] code);
    int index;
    index = answer_of(port, request);
    return index >= 0 && response_log[index].word[31:29] == code ? response_log[index].cycle : -1;
  endfunction

  function automatic string loose_text();
    string text;
    text = "";
    foreach (sb.loose_seen[i])
      text = {text, i > 0 ? ", " : "", response_text(sb.loose_seen[i].word)};
    return sb.loose_seen.size() > 0 ? text : "nothing";
  endfunction

  // traffic

  // port p sends a five-step sequence to each of its own semaphores. No step pays more than one
  // waiter, and none answers twice, so every port needs at most one response a cycle.
  function automatic bit [63:0] workload_request(int p, int slice);
    int sem;
    bit [63:0] word;
    sem = sem_id(slice, 32 * p + 4 * workload_epoch[p] + workload_slot[p][slice]);
    case (workload_step[p][slice])
      0: word = make_request(p, OP_WAIT, sem, 1);
      1: word = make_request(p, OP_RELEASE, sem, 1);
      2: word = make_request(p, OP_RELEASE, sem, 2, 0, 1);
      3: word = make_request(p, OP_WAIT, sem, 2);
      default: word = make_request(p, OP_QUERY, sem);
    endcase
    workload_step[p][slice]++;
    if (workload_step[p][slice] == 5) begin
      workload_step[p][slice] = 0;
      workload_slot[p][slice] = (workload_slot[p][slice] + 1) % 4;
    end
    return word;
  endfunction

  // every request of this pattern answers exactly once
  function automatic bit [63:0] answered_request(int p, int slice);
    int sem;
    bit [63:0] word;
    sem = sem_id(slice, 32 * p + 20);
    case (answered_step[p][slice])
      0: word = make_request(p, OP_RELEASE, sem, 1, 0, 1);
      1: word = make_request(p, OP_WAIT, sem, 1);
      default: word = make_request(p, OP_QUERY, sem);
    endcase
    answered_step[p][slice] = (answered_step[p][slice] + 1) % 3;
    return word;
  endfunction

  // the slice of the request that a response answers, read before the scoreboard retires it
  function automatic void count_window_response(int port, bit [31:0] word);
    int key;
    key = sb.key_of(port, word[28:24], word[23:16]);
    window_responses++;
    window_port_responses[port]++;
    if (sb.records.exists(key))
      window_slice_responses[sb.records[key].sem % SLICES]++;
  endfunction

  function automatic int slice_load(int slice);
    return sb.model.parked_waits[slice] + sb.model.reserved[slice];
  endfunction

  function automatic bit mixed_request(int p, output bit [63:0] word);
    int choices [$];
    int sem;
    int pick;
    int slice;
    bit barrier;
    bit quiet_queue;
    bit cool;
    word = '0;
    if (rand_below(100) >= traffic_rate)
      return 0;
    foreach (mixed_sems[i])
      if (owner[mixed_sems[i]] == p && !handing[mixed_sems[i]])
        choices.push_back(mixed_sems[i]);
    if (choices.size() == 0)
      return 0;
    sem = choices[rand_below(choices.size())];
    slice = sem % SLICES;
    barrier = sb.model.target[sem] > 0;
    quiet_queue = sb.walk_pending[sem] == 0;
    cool = cycle >= cooldown_until[sem];
    pick = rand_below(100);

    // hand the semaphore to another port once this port's requests to it have applied
    if ((barrier && pick >= 78 && pick < 90) || (!barrier && pick >= 80 && pick < 88)) begin
      word = make_request(p, OP_QUERY, sem);
      handing[sem] = 1;
      sb.handover_key[sem] = sb.key_of(p, word[44:40], word[39:32]);
      return 1;
    end

    if (barrier) begin
      if (pick < 55 && cool) begin
        if (sb.model.count[sem] + 1 >= sb.model.target[sem])
          cooldown_until[sem] = cycle + 300;
        word = make_request(p, OP_ARRIVE, sem);
      end else if (pick >= 65 && pick < 72 && cool && quiet_queue)
        word = init_request(p, sem);
      else if (pick >= 72 && pick < 78)
        word = make_request(p, rand_below(2) ? OP_WAIT : OP_RELEASE, sem, 1 + rand_below(3), 0, 1);
      else
        word = make_request(p, OP_QUERY, sem);
      return 1;
    end

    if (pick < 32 && sb.model.queue[sem].size() < 6 && slice_load(slice) < 80)
      word = make_request(p, OP_WAIT, sem, 1 + rand_below(3));
    else if (pick < 64)
      word = make_request(p, OP_RELEASE, sem, 1 + rand_below(4), 0, rand_below(2));
    else if (pick < 74)
      word = make_request(p, OP_QUERY, sem);
    else if (pick < 80 && quiet_queue && cool)
      word = init_request(p, sem);
    else if (pick >= 88 && pick < 93) begin
      case (rand_below(5))
        0: word = make_request(p, 3'd5 + 3'(rand_below(3)), sem, 1);
        1: word = make_request(p, OP_WAIT, sem, 0);
        2: word = make_request(p, OP_RELEASE, sem, 32768 + rand_below(32768), 0, 1);
        3: word = make_request(p, OP_ARRIVE, sem);
        default: word = make_request(p, OP_INIT, sem, 5, 3);
      endcase
    end else if (pick >= 93 && pick < 94)
      word = make_request(p, OP_RELEASE, sem, 32000 + rand_below(768), 0, 1);
    else
      word = make_request(p, OP_QUERY, sem);
    return 1;
  endfunction

  function automatic bit [63:0] init_request(int p, int sem);
    int slice;
    int target;
    slice = sem % SLICES;
    target = rand_below(5) < 2 ? 2 + rand_below(4) : 0;
    if (target > 0 && slice_load(slice) - sb.model.reservation(sem) + target - 1 > 88)
      target = 0;
    return make_request(p, OP_INIT, sem, target > 0 ? rand_below(target) : rand_below(4), target);
  endfunction

  function automatic bit next_request(int p, output bit [63:0] word);
    int slice;
    word = '0;
    if (send_queue[p].size() > 0) begin
      word = send_queue[p].pop_front();
      return 1;
    end
    if (!traffic_on[p])
      return 0;
    case (traffic_mode[p])
      TRAFFIC_DIAGONAL: begin
        slice = int'((p + cycle) % SLICES);
        word = workload_request(p, slice);
        return 1;
      end
      TRAFFIC_RANDOM_SLICE: begin
        word = workload_request(p, rand_below(SLICES));
        return 1;
      end
      TRAFFIC_ANSWERED: begin
        slice = int'((p + cycle) % SLICES);
        word = answered_request(p, slice);
        return 1;
      end
      TRAFFIC_MIXED:
        return mixed_request(p, word);
      default:
        return 0;
    endcase
  endfunction

  // port agents, on the falling edge: outputs seen here are the values at the next rising edge

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test did not finish in %0d cycles", cycle_limit));
      sb.report_outstanding(12);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (sb.errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", sb.errors);
      $finish;
    end
    check_axi_timing();
    reg_clk_en = ~reg_clk_en;
    step_ports();
    if (reg_clk_en)
      step_axi();
    step_mbist();
  end

  task automatic step_ports();
    bit up;
    bit [63:0] word;
    int delay;
    bit all_low;

    if (flushing) begin
      all_low = 1;
      for (int p = 0; p < PORTS; p++)
        if (link_up[p] !== 1'b0)
          all_low = 0;
      if (all_low)
        flushing = 0;
      else if (cycle - core_reset_at > 5)
        fail("link_up still high five cycles after core reset was asserted");
    end

    for (int p = 0; p < PORTS; p++) begin
      peer_up[p] = peer_ctl[p];
      up = checks_on && link_up[p] === 1'b1 && peer_up[p];

      // rises of link_up itself, whatever the neighbour
      if (link_up[p] === 1'b1 && !link_high[p]) begin
        link_rises[p]++;
        link_rise_at[p] = cycle;
      end
      link_high[p] = link_up[p] === 1'b1;

      if (checks_on && !flushing) begin
        if (!core_rst_n && cycle - core_reset_at > 5)
          check(link_up[p] === 1'b0, $sformatf("port %0d: link_up high during core reset", p));
        if (down_before[p]) begin
          check(rsp_valid[p] === 1'b0, $sformatf("port %0d: rsp_valid after an edge with the link down", p));
          check(req_credit[p] === 1'b0, $sformatf("port %0d: req_credit after an edge with the link down", p));
        end else begin
          check(!$isunknown(rsp_valid[p]) && !$isunknown(req_credit[p]) && !$isunknown(link_up[p]),
                $sformatf("port %0d: unknown control output", p));
        end
      end

      // response
      if (checks_on && !flushing && !down_before[p] && rsp_valid[p] === 1'b1) begin
        if (block_credits[p] <= 0)
          fail($sformatf("port %0d: response %s sent without a response credit", p, response_text(rsp_data[p])));
        else
          block_credits[p]--;
        check(!$isunknown(rsp_data[p]), $sformatf("port %0d: unknown bits in response data", p));
        if (cycle >= window_start && cycle < window_end)
          count_window_response(p, rsp_data[p]);
        sb.received(p, rsp_data[p], cycle);
        if (logging)
          response_log.push_back('{p, rsp_data[p], 64'd0, cycle});
        if (rsp_data[p][31:29] == RSP_ERROR)
          error_cycles.push_back(cycle);
        delay = random_delay[p] ? 1 + rand_below(6) : return_delay[p];
        return_due[p].push_back(cycle + delay);
      end

      // link edges
      if (was_up[p] && !up) begin
        falls[p]++;
        last_fall[p] = cycle;
        credits[p] = 0;
        block_credits[p] = 0;
        initial_to_return[p] = 0;
        return_due[p].delete();
        first_credit_due[p] = 0;
        if (!flushing && core_rst_n)
          sb.link_fell(p, cycle);
      end
      if (!was_up[p] && up) begin
        rise_cycle[p] = cycle;
        first_credit_due[p] = 1;
        initial_to_return[p] = allowance[p];
        first_sent_after_rise[p] = -1;
      end

      // request, with the credits seen at earlier edges
      req_valid[p] = 1'b0;
      if (up && credits[p] > 0 && !flushing) begin
        if (next_request(p, word)) begin
          req_valid[p] = 1'b1;
          req_data[p] = word;
          credits[p]--;
          accepted[p]++;
          last_sent[p] = cycle;
          if (first_sent_after_rise[p] < 0)
            first_sent_after_rise[p] = cycle;
          if (cycle >= window_start && cycle < window_end)
            window_ops++;
          if (logging)
            sent_log.push_back('{p, 32'd0, word, cycle});
          sb.sent(p, word, cycle);
        end
      end else if (up && !flushing && watch_starve[p] && first_sent_after_rise[p] >= 0)
        starved[p]++;

      // request credit seen at this edge
      if (checks_on && !flushing && up && !down_before[p] && req_credit[p] === 1'b1) begin
        credits[p]++;
        if (logging)
          credit_log[p].push_back(cycle);
        if (first_credit_due[p])
          first_credit_at[p] = cycle;
        first_credit_due[p] = 0;
        if (credits[p] > REQ_CREDITS)
          fail($sformatf("port %0d: %0d request credits held, above the allowance of %0d", p, credits[p], REQ_CREDITS));
      end
      // the allowance returned at a link rise comes one credit a cycle
      if (checks_on && !flushing && up && first_credit_at[p] >= 0 && cycle < first_credit_at[p] + REQ_CREDITS) begin
        if (req_credit[p] !== 1'b1) begin
          fail($sformatf("port %0d: request credits after the link rose stopped at cycle %0d", p, cycle));
          first_credit_at[p] = -1;
        end
      end else
        first_credit_at[p] = -1;
      if (checks_on && !flushing && first_credit_due[p] && up && cycle > rise_cycle[p] + 2) begin
        fail($sformatf("port %0d: no request credit within two cycles of the link rising at cycle %0d", p, rise_cycle[p]));
        first_credit_due[p] = 0;
      end

      // response credit returned at this edge
      rsp_credit[p] = 1'b0;
      if (up && !withhold[p] && cycle > rise_cycle[p]) begin
        if (initial_to_return[p] > 0) begin
          rsp_credit[p] = 1'b1;
          initial_to_return[p]--;
          block_credits[p]++;
        end else if (return_due[p].size() > 0 && return_due[p][0] <= cycle) begin
          rsp_credit[p] = 1'b1;
          void'(return_due[p].pop_front());
          block_credits[p]++;
        end
      end else if (!up && junk_credit[p])
        rsp_credit[p] = cycle[0];

      if (p == trace_port)
        $display("trace %0d port %0d: link_up %b peer_up %b req %b credit %b held %0d rsp %b rsp_credit %b block %0d",
                 cycle, p, link_up[p], peer_up[p], req_valid[p], req_credit[p], credits[p], rsp_valid[p],
                 rsp_credit[p], block_credits[p]);
      down_before[p] = !up;
      was_up[p] = up;
    end

    // ownership of a semaphore moves once the old owner's last request has answered
    while (sb.handover_done.size() > 0) begin
      int sem;
      sem = sb.handover_done.pop_front();
      handing[sem] = 0;
      owner[sem] = rand_below(PORTS);
    end
  endtask

  // register master: inputs change only before a reg_clk edge, and outputs are read before it

  // AXI outputs are registers on reg_clk, so they hold across a core_clk edge without reg_clk
  task automatic check_axi_timing();
    bit [40:0] now;
    bit [40:0] moved;
    now = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
    moved = now ^ axi_outputs;

    // the ready outputs may fall with the reset pin, between reg_clk edges
    if (!reg_rst_n) begin
      moved[40] &= now[40];
      moved[39] &= now[39];
      moved[35] &= now[35];
    end
    if (checks_on && axi_outputs_known && !reg_clk_en && moved != '0)
      fail($sformatf("AXI outputs changed at a core_clk edge without a reg_clk edge (bits 0x%011h)", moved));
    axi_outputs = now;
    axi_outputs_known = checks_on;
  endtask

  task automatic step_axi();
    if (!reg_rst_n) begin
      reg_reset_edges++;
      reg_released = 0;
      reg_edges_since_release = 0;
      if (checks_on && reg_reset_edges > 3) begin
        check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
              "AXI ready high during register reset");
      end
    end else begin
      reg_reset_edges = 0;
      reg_edges_since_release++;
    end

    if (handshake_aw)
      axi_awvalid = 1'b0;
    if (handshake_w)
      axi_wvalid = 1'b0;
    if (handshake_ar)
      axi_arvalid = 1'b0;
    if (handshake_b) begin
      axi_bready = 1'b0;
      b_open = 0;
    end
    if (handshake_r) begin
      axi_rready = 1'b0;
      r_open = 0;
    end
    if (axi_busy && !aw_open && !w_open && !ar_open && !b_open && !r_open) begin
      axi_busy = 0;
      axi_done = 1;
    end

    if (!axi_busy && axi_queue.size() > 0) begin
      axi_op_t op;
      op = axi_queue.pop_front();
      axi_busy = 1;
      axi_done = 0;
      axi_wait_edges = 0;
      axi_accept_edge = -1;
      if (op.write) begin
        axi_awvalid = 1'b1;
        axi_awaddr = op.addr;
        axi_wvalid = 1'b1;
        axi_wdata = op.data;
        axi_bready = 1'b1;
        aw_open = 1;
        w_open = 1;
        b_open = 1;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = op.addr;
        axi_rready = 1'b1;
        ar_open = 1;
        r_open = 1;
      end
    end

    handshake_aw = axi_awvalid && axi_awready === 1'b1;
    handshake_w = axi_wvalid && axi_wready === 1'b1;
    handshake_ar = axi_arvalid && axi_arready === 1'b1;
    handshake_b = axi_bready && axi_bvalid === 1'b1 && !aw_open && !w_open;
    if (handshake_b)
      last_response_edge = cycle;
    handshake_r = axi_rready && axi_rvalid === 1'b1 && !ar_open;
    if (handshake_aw)
      aw_open = 0;
    if (handshake_w)
      w_open = 0;
    if (handshake_ar) begin
      ar_open = 0;
      axi_accept_edge = axi_wait_edges;
    end
    if ((handshake_ar || handshake_aw) && !reg_released && reg_rst_n) begin
      accept_after_release = reg_edges_since_release;
      reg_released = 1;
    end
    if (!reg_rst_n) begin
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
        ready_in_reset++;
      if (handshake_aw || handshake_w || handshake_ar)
        taken_in_reset++;
    end
    if (handshake_aw)
      axi_accept_edge = axi_wait_edges;
    if ((handshake_aw && !w_open) || (handshake_w && !aw_open))
      last_write_edge = cycle;
    if (handshake_b)
      axi_result_resp = axi_bresp;
    if (handshake_r) begin
      axi_result = axi_rdata;
      axi_result_resp = axi_rresp;
    end
    if (checks_on && reg_rst_n && reg_edges_since_release > 3) begin
      if (axi_bvalid === 1'b1 && !b_open)
        fail("AXI write response with no write outstanding");
      if (axi_rvalid === 1'b1 && !r_open)
        fail("AXI read data with no read outstanding");
    end
    if (axi_busy) begin
      axi_wait_edges++;
      if (axi_wait_edges > 4000) begin
        fail("AXI access not answered in 4000 reg_clk cycles");
        axi_wait_edges = -100000;
      end
    end
  endtask

  task automatic axi_access(bit write, bit [11:0] addr, bit [31:0] data, output bit [31:0] result,
                            output bit [1:0] resp);
    axi_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    axi_queue.push_back(op);
    @(posedge core_clk);
    while (axi_queue.size() > 0 || axi_busy || !axi_done)
      @(posedge core_clk);
    axi_done = 0;
    result = axi_result;
    resp = axi_result_resp;
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    axi_access(0, addr, '0, data, resp);
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, output bit [1:0] resp);
    bit [31:0] unused;
    axi_access(1, addr, data, unused, resp);
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = '1, bit [1:0] resp_expected = OKAY);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == resp_expected, $sformatf("read of 0x%03h answered %0d, expected %0d", addr, resp, resp_expected));
    if (resp == OKAY && resp_expected == OKAY)
      check((data & mask) == (expected & mask),
            $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  task automatic write_expect(bit [11:0] addr, bit [31:0] data, bit [1:0] resp_expected = OKAY);
    bit [1:0] resp;
    axi_write(addr, data, resp);
    check(resp == resp_expected, $sformatf("write of 0x%03h answered %0d, expected %0d", addr, resp, resp_expected));
  endtask

  // mbist monitor

  // a new run lowers mbist_done, and its end raises it again
  task automatic step_mbist();
    if (checks_on && core_rst_n && mbist_start_edge >= 0 && cycle > mbist_start_edge && mbist_done === 1'b0)
      mbist_done_low = 1;
    if (checks_on && core_rst_n && mbist_done_low && mbist_done_edge < 0 && mbist_done === 1'b1)
      mbist_done_edge = cycle;
  endtask

  // resets

  task automatic power_on(bit mode);
    mbist_mode = mode;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_at = cycle;
    cycles(8);
    checks_on = 1;
    cycles(4);
    off_edge();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_release_at = cycle;
    if (!mode)
      wait_links();
  endtask

  // asynchronous inputs change away from the clock edges
  task automatic off_edge();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic start_core_reset();
    off_edge();
    core_rst_n = 1'b0;
    core_reset_at = cycle;
    flushing = 1;
    sb.clear();
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p].delete();
      traffic_on[p] = 0;
      accepted[p] = 0;
      workload_epoch[p] = 0;
      for (int s = 0; s < SLICES; s++) begin
        workload_step[p][s] = 0;
        workload_slot[p][s] = 0;
      end
    end
    for (int s = 0; s < SEMAPHORES; s++) begin
      forgotten[s] = 0;
      handing[s] = 0;
      cooldown_until[s] = 0;
    end
  endtask

  task automatic end_core_reset();
    off_edge();
    core_rst_n = 1'b1;
    core_release_at = cycle;
  endtask

  // the links must stay down while the slices clear 128 rows, and rise soon after
  task automatic check_link_rise_time();
    longint start;
    start = core_release_at;
    while (!was_up[0] && cycle - start < 400)
      @(posedge core_clk);
    check(rise_cycle[0] - start >= 128 && rise_cycle[0] - start <= 160,
          $sformatf("links rose %0d cycles after core reset ended, expected 128 to 160", rise_cycle[0] - start));
  endtask

  // traffic phases

  task automatic start_traffic(int mode, int rate = 100);
    traffic_rate = rate;
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = mode;
      traffic_on[p] = 1;
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++)
      traffic_on[p] = 0;
  endtask

  // give up a port's workload semaphores after its link fell, and use fresh ones
  task automatic new_epoch(int p);
    for (int s = 0; s < SEMAPHORES; s++)
      if (sb.model.unknown[s])
        forgotten[s] = 1;
    workload_epoch[p]++;
    for (int s = 0; s < SLICES; s++) begin
      workload_step[p][s] = 0;
      workload_slot[p][s] = 0;
    end
  endtask

  // pay every parked waiter and complete every barrier that has arrivals parked
  task automatic drain_parked();
    wait_idle(40);
    for (int s = 0; s < SEMAPHORES; s++) begin
      int port;
      if (sb.model.queue[s].size() == 0 || sb.loose[s])
        continue;
      port = sb.model.queue[s][0].port;
      if (!peer_ctl[port])
        port = 0;
      if (sb.model.target[s] == 0)
        push(port, OP_RELEASE, s, sb.model.unpaid_total(s), 0, 1);
      else
        for (int k = sb.model.count[s]; k < sb.model.target[s]; k++)
          push(port, OP_ARRIVE, s);
    end
    wait_idle(40);
    check(sb.parked_total() == 0, $sformatf("%0d waiters still parked after the drain", sb.parked_total()));
  endtask

  // the block must hold no waiter of a port whose link fell, so an INIT of its semaphores is acknowledged
  task automatic settle_forgotten();
    for (int s = 0; s < SEMAPHORES; s++) begin
      if (sb.model.unknown[s])
        forgotten[s] = 1;
      if (forgotten[s]) begin
        push(s % 6, OP_INIT, s, 0, 0);
        forgotten[s] = 0;
      end
    end
    wait_idle(40);
  endtask

  // runs

  task automatic run_workload(int mode);
    longint start;
    power_on(0);
    start = cycle;
    window_start = cycle + 400;
    window_end = cycle + 2400;
    window_ops = 0;
    start_traffic(mode);
    while (cycle < window_start)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      starved[p] = 0;
      watch_starve[p] = 1;
    end
    while (cycle < window_end)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      watch_starve[p] = 0;
      $display("port %0d held no request credit in %0d of %0d cycles", p, starved[p], window_end - window_start);
    end
    cycles(10);
    stop_traffic();
    drain_parked();
    if (mode == TRAFFIC_DIAGONAL)
      $display("FIGURE ops_per_cycle %0.3f", real'(window_ops) / real'(window_end - window_start));
    else
      $display("FIGURE random_ops_per_cycle %0.3f", real'(window_ops) / real'(window_end - window_start));
    $display("responses checked %0d, requests %0d", sb.received_total, window_ops);
  endtask

  // requests to one semaphore follow each other every cycle, and none of these leaves walk work
  // before the last ARRIVE
  task automatic same_semaphore_burst(int sem, output real rate);
    longint first;
    int ops;
    sb.clear_tallies();
    for (int i = 0; i < 64; i++)
      push(0, OP_WAIT, sem, 1);
    for (int i = 0; i < 64; i++)
      push(0, OP_RELEASE, sem, 1, 0, i == 63);
    push(0, OP_INIT, sem, 0, 16);
    for (int i = 0; i < 16; i++)
      push(0, OP_ARRIVE, sem);
    ops = send_queue[0].size();
    first = -1;
    while (send_queue[0].size() > 0) begin
      @(posedge core_clk);
      if (first < 0 && send_queue[0].size() < ops)
        first = last_sent[0];
    end
    @(posedge core_clk);
    wait_idle(40);
    check(sb.by_code[sem][RSP_WAKE] == 79 && sb.by_code[sem][RSP_GRANT] == 1 && sb.by_code[sem][RSP_ACK] == 2,
          $sformatf("same semaphore: %0d WAKE, %0d GRANT, %0d ACK, expected 79, 1 and 2",
                    sb.by_code[sem][RSP_WAKE], sb.by_code[sem][RSP_GRANT], sb.by_code[sem][RSP_ACK]));
    cycles(300);
    query(1, sem, 0);
    push(1, OP_INIT, sem, 0, 0);
    wait_idle(20);
    rate = real'(ops) / real'(last_sent[0] - first + 1);
    $display("semaphore %0d: %0d requests at %0.3f a cycle", sem, ops, rate);
    check(rate > 0.99, $sformatf("same semaphore: %0.3f requests a cycle to semaphore %0d, expected one", rate, sem));
  endtask

  task automatic run_same_semaphore();
    real rate;
    real worst;
    power_on(0);
    same_semaphore_burst(sem_id(5, 17), worst);
    same_semaphore_burst(sem_id(0, 17), rate);
    if (rate < worst)
      worst = rate;
    $display("FIGURE same_semaphore_ops_per_cycle %0.3f", worst);
  endtask

  task automatic run_latency();
    int pairs [6][3] = '{'{0, 1, 3}, '{5, 2, 12}, '{6, 7, 21}, '{7, 0, 30}, '{3, 6, 47}, '{1, 1, 36}};
    int worst;
    longint released;
    int latency;
    power_on(0);
    worst = 0;
    foreach (pairs[i]) begin
      int waiter = pairs[i][0];
      int releaser = pairs[i][1];
      int sem = pairs[i][2];
      push(waiter, OP_WAIT, sem, 1);
      wait_idle(40);
      push(releaser, OP_RELEASE, sem, 1);
      while (send_queue[releaser].size() > 0)
        @(posedge core_clk);
      released = last_sent[releaser];
      wait_idle(30);
      latency = int'(sb.last_wake_cycle[waiter] - released);
      check(sb.last_wake_sem[waiter] == sem && latency > 0, $sformatf("no WAKE for semaphore %0d", sem));
      $display("release on port %0d to wakeup on port %0d: %0d cycles", releaser, waiter, latency);
      check(latency == WAKEUP_CYCLES, $sformatf("release on port %0d to wakeup on port %0d took %0d cycles, expected %0d",
                                                releaser, waiter, latency, WAKEUP_CYCLES));
      start_log();
      push(waiter, OP_QUERY, sem);
      wait_sent(waiter);
      released = last_sent[waiter];
      wait_idle(20);
      logging = 0;
      latency = response_log.size() == 1 ? int'(response_log[0].cycle - released) : -1;
      check(latency == WAKEUP_CYCLES, $sformatf("QUERY on port %0d answered after %0d cycles, expected %0d", waiter, latency,
                                                WAKEUP_CYCLES));
      if (latency > worst)
        worst = latency;
    end
    case_last_credit();
    case_admission_near_full_fifo();
    case_purge_pay_on_into_full_fifo();
    $display("FIGURE wakeup_latency_cycles %0d", worst);
  endtask

  // one response credit is enough for an answer at the full speed of the return path
  task automatic case_last_credit();
    begin_case("QUERY answered with one response credit left, on every port");
    for (int p = 0; p < PORTS; p++) begin
      int sem;
      longint sent_at;
      int latency;
      sem = sem_id(p, 192);
      withhold[p] = 1;
      repeat (block_credits[p] - 1)
        push(p, OP_QUERY, sem);
      cycles(40);
      check(block_credits[p] == 1, $sformatf("bench: port %0d holds %0d response credits, expected one", p, block_credits[p]));
      start_log();
      push(p, OP_QUERY, sem);
      wait_sent(p);
      sent_at = last_sent[p];
      cycles(WAKEUP_CYCLES + 10);
      logging = 0;
      latency = response_log.size() == 1 ? int'(response_log[0].cycle - sent_at) : -1;
      check(latency == WAKEUP_CYCLES, $sformatf("port %0d with its last response credit: QUERY answered after %0d cycles, expected %0d",
                                                p, latency, WAKEUP_CYCLES));
      withhold[p] = 0;
      wait_idle(20);
    end
  endtask

  // noc2 has no response credit, so `held` wakeups for it wait in the slice, and noc0 then streams
  // WAITs that park, which the slice must admit one a cycle exactly up to the FIFO level of the test
  task automatic case_admission_near_full_fifo();
    localparam int STREAM = 32;
    int fewer_span;
    begin_case("admission of parking WAITs with the wakeup FIFO near its limit, in every slice");
    for (int slice = 0; slice < SLICES; slice++)
      for (int held = FULL_RATE_HELD - 1; held <= FULL_RATE_HELD + 1; held++) begin
        int woken;
        int parked;
        longint first;
        int span;
        woken = sem_id(slice, 190);
        parked = sem_id(slice, 191);
        sb.clear_tallies();
        for (int i = 0; i < held; i++)
          push(2, OP_WAIT, woken, 1);
        wait_idle(20);
        use_up_response_credits(2, sem_id((slice + 1) % SLICES, 252));
        push(3, OP_RELEASE, woken, held);
        cycles(4 * held + 40);

        for (int i = 0; i < STREAM; i++)
          push(0, OP_WAIT, parked, 1);
        first = -1;
        while (send_queue[0].size() > 0) begin
          @(posedge core_clk);
          if (first < 0 && send_queue[0].size() < STREAM)
            first = last_sent[0];
        end
        span = int'(last_sent[0] - first + 1);
        $display("slice %0d, %0d wakeups held: %0d parking WAITs sent in %0d cycles", slice, held, STREAM, span);
        if (held <= FULL_RATE_HELD)
          check(span == STREAM, $sformatf("admission: slice %0d with %0d wakeups held took %0d cycles for %0d WAITs, expected one a cycle",
                                          slice, held, span, STREAM));
        else
          check(span > fewer_span, $sformatf("admission: slice %0d with %0d wakeups held sent %0d WAITs in %0d cycles, as fast as with one fewer",
                                             slice, held, STREAM, span));
        fewer_span = span;

        withhold[2] = 0;
        wait_idle(20);
        push(3, OP_RELEASE, parked, STREAM);
        wait_idle(20);
        check(sb.by_code[woken][RSP_WAKE] == held && sb.by_code[parked][RSP_WAKE] == STREAM,
              $sformatf("admission: slice %0d woke %0d of %0d and %0d of %0d", slice, sb.by_code[woken][RSP_WAKE], held,
                        sb.by_code[parked][RSP_WAKE], STREAM));
      end
  endtask

  // d2d0's WAIT(5) parks on a count of 4 in every slice, with five WAIT(1) of noc1 behind it, and
  // every wakeup FIFO is full of wakeups for noc2, which holds no response credit. When d2d0's link
  // falls the purge can pay noc1 only once noc2 takes its wakeups.
  task automatic case_purge_pay_on_into_full_fifo();
    localparam int HELD = WAKE_FIFO_DEPTH + HELD_AHEAD_OF_FIFO;
    localparam int PAID = 4;
    int filled [SLICES];
    int paid_on [SLICES];
    int wakes [PORTS];
    longint returned;
    begin_case("purge paying units on while noc2's wakeups fill the wakeup FIFO, in every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      filled[slice] = sem_id(slice, 196);
      paid_on[slice] = sem_id(slice, 197);
      fresh(filled[slice]);
      fresh(paid_on[slice], PAID);
    end

    // waiters
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int i = 0; i < HELD; i++)
        push(2, OP_WAIT, filled[slice], 1);
      push(PORT_D2D0, OP_WAIT, paid_on[slice], PAID + 1);
    end
    wait_idle(20);
    for (int slice = 0; slice < SLICES; slice++)
      for (int i = 0; i <= PAID; i++)
        push(1, OP_WAIT, paid_on[slice], 1);
    wait_idle(20);
    for (int slice = 0; slice < SLICES; slice++)
      query(PORT_D2D0, paid_on[slice], -PAID - 2);
    foreach (wakes[p])
      wakes[p] = sb.wakes_seen[p];

    // fill every wakeup FIFO
    use_up_response_credits(2, sem_id(0, 252));
    for (int slice = 0; slice < SLICES; slice++)
      push(3, OP_RELEASE, filled[slice], HELD);
    cycles(4 * HELD + 40);

    // purge of d2d0, held until noc2 takes its wakeups
    peer_ctl[PORT_D2D0] = 0;
    cycles(20);
    peer_ctl[PORT_D2D0] = 1;
    cycles(2000);
    check(!was_up[PORT_D2D0], "purge into a full FIFO: d2d0's link came back while noc2's wakeups were still held");
    withhold[2] = 0;
    returned = cycle;
    while (!was_up[PORT_D2D0] && cycle - returned < 2000)
      @(posedge core_clk);
    check(was_up[PORT_D2D0], "purge into a full FIFO: d2d0's link not back 2000 cycles after noc2's credits returned");
    $display("port %0d: link back up %0d cycles after noc2's response credits returned", PORT_D2D0, cycle - returned);
    cycles(5);
    wait_idle(20);

    // every paid waiter woken once
    for (int slice = 0; slice < SLICES; slice++) begin
      check(sb.by_code[filled[slice]][RSP_WAKE] == HELD,
            $sformatf("purge into a full FIFO: slice %0d sent %0d of %0d wakeups for noc2", slice,
                      sb.by_code[filled[slice]][RSP_WAKE], HELD));
      check(sb.by_code[paid_on[slice]][RSP_WAKE] == PAID,
            $sformatf("purge into a full FIFO: slice %0d woke %0d of noc1's WAITs, expected the %0d paid by the purge", slice,
                      sb.by_code[paid_on[slice]][RSP_WAKE], PAID));
      query(3, paid_on[slice], -1);
    end
    check(sb.wakes_seen[1] == wakes[1] + SLICES * PAID && sb.wakes_seen[PORT_D2D0] == wakes[PORT_D2D0],
          $sformatf("purge into a full FIFO: %0d wakeups for noc1 and %0d for d2d0, expected %0d and none",
                    sb.wakes_seen[1] - wakes[1], sb.wakes_seen[PORT_D2D0] - wakes[PORT_D2D0], SLICES * PAID));

    // the waiter left unpaid
    for (int slice = 0; slice < SLICES; slice++)
      push(3, OP_RELEASE, paid_on[slice], 1);
    wait_idle(20);
    for (int slice = 0; slice < SLICES; slice++) begin
      check(sb.by_code[paid_on[slice]][RSP_WAKE] == PAID + 1,
            $sformatf("purge into a full FIFO: RELEASE(1) did not wake noc1's last WAIT in slice %0d", slice));
      query(3, paid_on[slice], 0);
    end
  endtask

  task automatic check_traffic_after_mbist();
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(300);
    stop_traffic();
    drain_parked();
    check(sb.received_total > 1000, $sformatf("only %0d responses after MBIST", sb.received_total));
  endtask

  task automatic run_mbist_once(bit by_register, bit expect_pass, bit [23:0] expected_fail, bit first = 1);
    bit [31:0] data;
    bit [1:0] resp;
    mbist_start_edge = -1;
    mbist_done_edge = -1;
    mbist_done_low = 0;
    if (first) begin
      check(mbist_done === 1'b0, "mbist_done high before MBIST started");
      read_expect(REG_STATUS, 32'h0, 32'h0000_0006);
    end
    if (by_register) begin
      write_expect(REG_MBIST_CTRL, 32'h1);
      mbist_start_edge = last_write_edge;
    end else begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      mbist_start = 1'b1;
      mbist_start_edge = cycle + 1;
      cycles(6);
      mbist_start = 1'b0;
    end
    cycles(200);
    read_expect(REG_STATUS, 32'h2, 32'h0000_0006);
    if (mbist_second_start) begin
      cycles(1500);
      pulse_start();
      write_expect(REG_MBIST_CTRL, 32'h1);
    end
    while (mbist_done_edge < 0 && cycle - mbist_start_edge < 25000)
      @(posedge core_clk);
    check(mbist_done_edge >= 0, "MBIST did not finish");
    cycles(2);
    check(mbist_pass === expect_pass, $sformatf("mbist_pass is %b, expected %b", mbist_pass, expect_pass));
    for (int p = 0; p < PORTS; p++)
      check(link_up[p] === 1'b0, "link_up high during or after MBIST");
    cycles(20);
    read_expect(REG_STATUS, {27'd0, 1'b1, expect_pass, 1'b1, 1'b0, 1'b0}, 32'h0000_001E);
    read_expect(REG_MBIST_FAIL, {8'd0, expected_fail});
    axi_read(REG_MBIST_CYCLES, data, resp);
    check(resp == OKAY && data == MBIST_RUN_CYCLES, $sformatf("MBIST_CYCLES reads %0d, expected %0d", data, MBIST_RUN_CYCLES));
    check(mbist_done_edge - mbist_start_edge >= MBIST_RUN_CYCLES && mbist_done_edge - mbist_start_edge <= MBIST_RUN_CYCLES + 6,
          $sformatf("MBIST took %0d cycles at the ports, expected %0d and the start latency", mbist_done_edge - mbist_start_edge,
                    MBIST_RUN_CYCLES));
    $display("MBIST: %0d cycles at the ports, MBIST_CYCLES %0d, pass %b", mbist_done_edge - mbist_start_edge, data, mbist_pass);
  endtask

  task automatic leave_mbist();
    off_edge();
    mbist_mode = 1'b0;
    cycles(100);
    for (int p = 0; p < PORTS; p++)
      check(link_up[p] === 1'b0, $sformatf("port %0d opened after MBIST without a core reset", p));
    read_expect(REG_STATUS, 32'h10, 32'h0000_0010);
    start_core_reset();
    cycles(10);
    end_core_reset();
    wait_links();
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
    read_expect(REG_MBIST_FAIL, 32'h0);
    check_traffic_after_mbist();
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    bit [1:0] resp;
    for (int i = 0; i < 100; i++) begin
      axi_read(REG_STATUS, data, resp);
      if (resp == OKAY && data[0])
        return;
      cycles(10);
    end
    fail("STATUS never showed the core ready");
  endtask

  task automatic pulse_start();
    @(posedge core_clk);
    #(period_ns / 4.0);
    mbist_start = 1'b1;
    cycles(6);
    mbist_start = 1'b0;
  endtask

  task automatic run_mbist();
    power_on(1);
    cycles(200);
    for (int p = 0; p < PORTS; p++)
      check(link_up[p] === 1'b0, "link_up high with mbist_mode high");
    case_mbist_lock_power_up(0);

    // MBIST_CYCLES counts from the start at the controller to the edge that sees mbist_mode low,
    // which is within a cycle of what the bench counts from the rise of the start pin to the fall
    begin_case("runs stopped by mbist_mode falling after an even and an odd number of cycles");
    for (int length = 1000; length < 1002; length++) begin
      longint rise;
      longint cut;
      bit [31:0] data;
      bit [1:0] resp;
      @(posedge core_clk);
      #(period_ns / 4.0);
      mbist_start = 1'b1;
      rise = cycle;
      cycles(6);
      mbist_start = 1'b0;
      cycles(length - 6);
      off_edge();
      mbist_mode = 1'b0;
      cut = cycle;
      for (int i = 0; i < 5000; i++) begin
        @(posedge core_clk);
        if (mbist_done === 1'b1) begin
          fail("mbist_done rose after mbist_mode fell during the run");
          break;
        end
      end
      for (int p = 0; p < PORTS; p++)
        check(link_up[p] === 1'b0, "link_up high after a cut MBIST run without a core reset");
      axi_read(REG_MBIST_CYCLES, data, resp);
      $display("run cut %0d cycles after the start pin rose: MBIST_CYCLES %0d", cut - rise, data);
      check(resp == OKAY && data >= 32'(cut - rise - 1) && data <= 32'(cut - rise + 1),
            $sformatf("MBIST_CYCLES reads %0d after a run cut %0d cycles after the start pin rose", data, cut - rise));
      off_edge();
      mbist_mode = 1'b1;
      cycles(20);
    end

    begin_case("a run with a second start during it");
    mbist_second_start = 1;
    run_mbist_once(0, 1, '0);
    mbist_second_start = 0;
    $display("FIGURE mbist_cycles %0d", mbist_done_edge - mbist_start_edge);
    leave_mbist();

    case_mbist_lock_core_reset();
    case_mbist_lock_run_cut_at_start(0);
    case_mbist_lock_power_up(1);
    core_reset_in_mode(0);
    check_traffic_after_mbist();
  endtask

  // a core reset in which mbist_mode is set, the way the memory test is entered
  task automatic core_reset_in_mode(bit mode);
    start_core_reset();
    cycles(2);
    off_edge();
    mbist_mode = mode;
    cycles(12);
    end_core_reset();
    if (!mode)
      wait_links();
  endtask

  task automatic mark_links();
    foreach (rises_mark[p])
      rises_mark[p] = link_rises[p];
  endtask

  // no link_up has been high since mark_links
  function automatic void check_closed(string name);
    bit [PORTS-1:0] opened;
    for (int p = 0; p < PORTS; p++)
      opened[p] = link_rises[p] != rises_mark[p] || link_high[p];
    check(opened == '0, $sformatf("%s: link_up rose on ports 0x%02h while the ports were held closed", name, opened));
  endfunction

  task automatic check_held_closed(string name);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(REG_STATUS, data, resp);
    check(resp == OKAY && data[4] && data[15:8] == 8'h00,
          $sformatf("%s: STATUS reads 0x%08h with the ports held closed", name, data));
    check_closed(name);
  endtask

  // mbist_mode is high through the power-up reset and falls with no run. The bench starts every
  // register at zero, which leaves a lock that keeps its power-up value open. A start from random
  // values or all ones, as in gate simulation, can pass the first part whatever the RTL. The second
  // part opens the lock first with a functional reset and then repeats the power-up sequence, with
  // mbist_mode raised one cycle into both resets, so it rests on no start value. Neither can show
  // which value an unreset lock takes.
  task automatic case_mbist_lock_power_up(bit opened_first);
    string name;
    name = "mbist_lock_power_up";
    if (opened_first)
      name = "mbist_lock_power_up_after_open";
    begin_case(name);
    if (opened_first) begin
      start_core_reset();
      reg_rst_n = 1'b0;
      off_edge();
      mbist_mode = 1'b1;
      cycles(12);
      off_edge();
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      core_release_at = cycle;
    end
    mark_links();
    cycles(300);
    check_held_closed(name);
    off_edge();
    mbist_mode = 1'b0;
    cycles(300);
    check_held_closed(name);
    off_edge();
    mbist_mode = 1'b1;
    cycles(20);
    check_closed(name);
  endtask

  // a core reset with mbist_mode high and no run must hold the ports closed, and the core reset with
  // mbist_mode low that follows must leave every semaphore as after power-up
  task automatic case_mbist_lock_core_reset();
    int released [$];
    int parked [$];
    int wakes;
    string name;
    name = "mbist_lock_core_reset";
    begin_case(name);
    for (int i = 0; i < 16; i++) begin
      released.push_back(sem_id(i % SLICES, 220 + i / SLICES));
      push(i % 6, OP_RELEASE, released[i], 80 + i, 0, 1);
    end
    for (int i = 0; i < 8; i++) begin
      parked.push_back(sem_id(i, 222));
      push(i, OP_WAIT, parked[i], 1 + i);
    end
    wait_idle(20);
    check(sb.parked_total() == 8, $sformatf("%s: %0d of 8 WAITs parked before the reset", name, sb.parked_total()));

    core_reset_in_mode(1);
    mark_links();
    cycles(300);
    check_held_closed(name);
    off_edge();
    mbist_mode = 1'b0;
    cycles(300);
    check_held_closed(name);

    core_reset_in_mode(0);
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
    foreach (released[i])
      push(i % 6, OP_QUERY, released[i]);
    foreach (parked[i])
      push(i, OP_QUERY, parked[i]);
    wait_idle(20);
    foreach (released[i])
      check(sb.last_count_seen(released[i]) == 0,
            $sformatf("%s: QUERY of semaphore %0d gave %0d after the reset, expected 0", name, released[i],
                      sb.last_count_seen(released[i])));
    foreach (parked[i])
      check(sb.last_count_seen(parked[i]) == 0,
            $sformatf("%s: QUERY of semaphore %0d gave %0d after the reset, expected 0", name, parked[i],
                      sb.last_count_seen(parked[i])));

    // the waiters parked before the reset are gone, so a RELEASE wakes nobody
    wakes = sb.wakes_total();
    foreach (parked[i])
      push((i + 1) % PORTS, OP_RELEASE, parked[i], 1, 0, 1);
    wait_idle(20);
    check(sb.wakes_total() == wakes, $sformatf("%s: %0d wakeups from RELEASEs after the reset", name, sb.wakes_total() - wakes));
    foreach (parked[i])
      push(i, OP_WAIT, parked[i], 1);
    wait_idle(20);
    foreach (parked[i]) begin
      check(sb.by_code[parked[i]][RSP_ACK] == 1 && sb.by_code[parked[i]][RSP_GRANT] == 1,
            $sformatf("%s: RELEASE(1) and WAIT(1) of semaphore %0d were not answered ACK and GRANT", name, parked[i]));
      query(i, parked[i], 0);
    end
  endtask

  // mbist_mode falls a few cycles after a start pin, and one of the lengths stops the run in its
  // first cycle (MBIST_CYCLES 2). After a core reset with mbist_mode high the ports are held closed
  // before the run, so the second part raises mbist_mode with no reset, and only the run holds them.
  // The memory test never enters that way. The links fall when mbist_mode rises, and the purge of
  // every port then runs on the macros' test side, so the second part stays out of the mbist run.
  task automatic case_mbist_lock_run_cut_at_start(bit raised_alone);
    string name;
    bit [31:0] data;
    bit [1:0] resp;
    bit first_cycle;
    name = "mbist_lock_run_cut_at_start";
    if (raised_alone)
      name = "mbist_lock_run_cut_at_start_without_reset";
    begin_case(name);
    first_cycle = 0;
    for (int length = raised_alone ? 3 : 1; length <= 5; length++) begin
      core_reset_in_mode(0);
      if (raised_alone) begin
        off_edge();
        mbist_mode = 1'b1;
        cycles(2000);
      end else
        core_reset_in_mode(1);
      cycles(200);
      mark_links();
      off_edge();
      mbist_start = 1'b1;
      for (int i = 1; i <= 12; i++) begin
        off_edge();
        if (i == length)
          mbist_mode = 1'b0;
        if (i == 6)
          mbist_start = 1'b0;
      end
      cycles(200);
      axi_read(REG_MBIST_CYCLES, data, resp);
      $display("%s: mbist_mode low %0d cycles after the start pin, MBIST_CYCLES %0d", name, length, data);
      if (resp == OKAY && data == 2)
        first_cycle = 1;
      if (raised_alone)
        check(resp == OKAY && data >= 2, $sformatf("%s: no run started for a cut %0d cycles after the start pin", name, length));
      check(mbist_done === 1'b0, $sformatf("%s: mbist_done high after a run cut %0d cycles after the start pin", name, length));
      check_held_closed($sformatf("%s (mbist_mode low %0d cycles after the start pin)", name, length));
    end
    check(first_cycle, $sformatf("%s: no length stopped a run in its first cycle", name));
    core_reset_in_mode(0);
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
  endtask

  task automatic plant(int slice, int macro, int bit_index, bit value);
    bsu_fault_pkg::stuck_macro = 3 * slice + macro;
    bsu_fault_pkg::stuck_bit = bit_index;
    bsu_fault_pkg::stuck_value = value;
    $display("stuck-at-%0d on bit %0d of macro %0d of slice %0d", value, bit_index, macro, slice);
  endtask

  // each run must report its own failing macro alone, with no trace of an earlier run
  task automatic run_mbist_fault();
    plant(5, 2, 41, 1'b1);
    power_on(1);
    wait_core_ready();
    run_mbist_once(1, 0, 24'(1) << (3 * 5 + 2));
    plant(0, 1, 63, 1'b0);
    run_mbist_once(0, 0, 24'(1) << 1, 0);
    start_core_reset();
    cycles(10);
    end_core_reset();
    wait_core_ready();
    read_expect(REG_MBIST_FAIL, 32'h0);
    read_expect(REG_STATUS, 32'h0, 32'h0000_000E);
    plant(7, 0, 5, 1'b1);
    run_mbist_once(0, 0, 24'(1) << (3 * 7));
    bsu_fault_pkg::stuck_macro = -1;
    leave_mbist();
  endtask

  // design review cases

  // Each RELEASE after the first must reach S2 in the cycle after the one before it, whose part
  // payment of the head it then takes from the waiter forward register.
  task automatic case_r1();
    int sem;
    bit [63:0] releases [$];
    begin_case("R1 partial payments back to back");
    sem = sem_id(1, 9);
    push(0, OP_WAIT, sem, 2);
    wait_idle(20);
    start_log();
    for (int i = 0; i < 2; i++)
      releases.push_back(send(0, OP_RELEASE, sem, 1));
    wait_idle(20);
    check(sb.by_code[sem][RSP_WAKE] == 1, $sformatf("R1: %0d wakeups, expected 1", sb.by_code[sem][RSP_WAKE]));
    check_back_to_back("R1", 0, releases);
    query(0, sem, 0);

    sb.clear_tallies();
    push(3, OP_WAIT, sem, 3);
    wait_idle(20);
    start_log();
    releases.delete();
    for (int i = 0; i < 3; i++)
      releases.push_back(send(2, OP_RELEASE, sem, 1));
    wait_idle(20);
    logging = 0;
    check(sb.by_code[sem][RSP_WAKE] == 1, $sformatf("R1: %0d wakeups, expected 1", sb.by_code[sem][RSP_WAKE]));
    check_back_to_back("R1", 2, releases);
    query(2, sem, 0);
  endtask

  // logged requests of one port that left its buffer in consecutive cycles, so that they reached
  // their slices in consecutive cycles
  function automatic void check_back_to_back(string name, int port, bit [63:0] requests [$]);
    string spacing;
    bit good;
    spacing = "";
    good = 1;
    foreach (requests[i]) begin
      spacing = {spacing, $sformatf(" %0d", left_buffer(port, requests[i]))};
      if (left_buffer(port, requests[i]) < 0 || (i > 0 && left_buffer(port, requests[i]) != left_buffer(port, requests[i - 1]) + 1))
        good = 0;
    end
    check(good, $sformatf("%s: requests of port %0d left its buffer in cycles%s, not one a cycle", name, port, spacing));
  endfunction

  task automatic case_r2();
    int wakes;
    int sems [7];
    begin_case("R2 six releases in one cycle, each waking two waiters");
    for (int i = 0; i < 6; i++) begin
      sems[i] = sem_id(0, i);
      push(i, OP_WAIT, sems[i], 1);
      push((i + 3) % 8, OP_WAIT, sems[i], 1);
    end
    wait_idle(30);
    for (int i = 0; i < 6; i++)
      push(i, OP_RELEASE, sems[i], 2);
    wait_idle(30);
    wakes = 0;
    for (int i = 0; i < 6; i++)
      wakes += sb.by_code[sems[i]][RSP_WAKE];
    check(wakes == 12, $sformatf("R2: %0d wakeups, expected 12", wakes));
    for (int i = 0; i < 6; i++)
      query(7, sems[i], 0);

    begin_case("R2 seven releases in consecutive cycles on one port");
    for (int i = 0; i < 7; i++) begin
      sems[i] = sem_id(0, 10 + i);
      push(i, OP_WAIT, sems[i], 1);
      push(7 - i, OP_WAIT, sems[i], 1);
    end
    wait_idle(30);
    for (int i = 0; i < 7; i++)
      push(PORT_D2D0, OP_RELEASE, sems[i], 2);
    wait_idle(30);
    wakes = 0;
    for (int i = 0; i < 7; i++)
      wakes += sb.by_code[sems[i]][RSP_WAKE];
    check(wakes == 14, $sformatf("R2: %0d wakeups, expected 14", wakes));
    for (int i = 0; i < 7; i++)
      query(1, sems[i], 0);

    begin_case("R2 two target-3 barriers completed a cycle apart");
    sems[0] = sem_id(0, 30);
    sems[1] = sem_id(0, 31);
    push(0, OP_INIT, sems[0], 0, 3);
    push(0, OP_INIT, sems[1], 0, 3);
    wait_idle(20);
    push(1, OP_ARRIVE, sems[0]);
    push(2, OP_ARRIVE, sems[1]);
    push(3, OP_ARRIVE, sems[0]);
    push(4, OP_ARRIVE, sems[1]);
    wait_idle(20);
    push(5, OP_ARRIVE, sems[0]);
    push(5, OP_ARRIVE, sems[1]);
    wait_idle(30);
    for (int i = 0; i < 2; i++)
      check(sb.by_code[sems[i]][RSP_WAKE] == 2 && sb.by_code[sems[i]][RSP_GRANT] == 1,
            $sformatf("R2: barrier %0d gave %0d WAKE and %0d GRANT", sems[i], sb.by_code[sems[i]][RSP_WAKE],
                      sb.by_code[sems[i]][RSP_GRANT]));
    cycles(200);
    push(0, OP_INIT, sems[0], 0, 0);
    push(0, OP_INIT, sems[1], 0, 0);
    wait_idle(20);

    begin_case("R2 two target-30 barriers completed a cycle apart above 60 parked WAITs");
    sems[2] = sem_id(0, 32);
    for (int i = 0; i < 60; i++)
      push(i % 8, OP_WAIT, sems[2], 1);
    wait_idle(20);
    push(0, OP_INIT, sems[0], 0, 30);
    push(0, OP_INIT, sems[1], 0, 30);
    wait_idle(20);
    for (int i = 0; i < 29; i++) begin
      push(i % 8, OP_ARRIVE, sems[0]);
      push((i + 4) % 8, OP_ARRIVE, sems[1]);
    end
    wait_idle(20);
    push(5, OP_ARRIVE, sems[0]);
    push(5, OP_ARRIVE, sems[1]);
    wait_idle(30);
    for (int i = 0; i < 2; i++)
      check(sb.by_code[sems[i]][RSP_WAKE] == 29 && sb.by_code[sems[i]][RSP_GRANT] == 1,
            $sformatf("R2: barrier %0d gave %0d WAKE and %0d GRANT", sems[i], sb.by_code[sems[i]][RSP_WAKE],
                      sb.by_code[sems[i]][RSP_GRANT]));
    push(6, OP_RELEASE, sems[2], 60, 0, 1);
    wait_idle(30);
    check(sb.by_code[sems[2]][RSP_WAKE] == 60, "R2: the 60 WAITs were not all woken");
    cycles(200);
    push(0, OP_INIT, sems[0], 0, 0);
    push(0, OP_INIT, sems[1], 0, 0);
    wait_idle(20);
    pool_holds(0, 128);
  endtask

  // exactly `room` WAITs park in a slice, and the next one gets POOL_FULL
  task automatic pool_holds(int slice, int room, bit named = 1);
    int sem;
    if (named)
      begin_case($sformatf("slice %0d holds %0d parked WAITs", slice, room));
    sem = sem_id(slice, 200);
    for (int i = 0; i < room; i++)
      push(i % 8, OP_WAIT, sem, 1);
    wait_idle(30);
    push(1, OP_WAIT, sem_id(slice, 201), 1);
    wait_idle(20);
    check(sb.by_code[sem_id(slice, 201)][RSP_ERROR] == 1, "the WAIT beyond the pool did not get ERROR");
    check(sb.parked_total() == room, $sformatf("%0d parked, expected %0d", sb.parked_total(), room));
    push(2, OP_RELEASE, sem, room, 0, 1);
    wait_idle(30);
    check(sb.by_code[sem][RSP_WAKE] == room, $sformatf("%0d wakeups, expected %0d", sb.by_code[sem][RSP_WAKE], room));
    query(3, sem, 0);
  endtask

  task automatic case_r3();
    int sem;
    int barrier;
    begin_case("R3 64 parking WAITs on one semaphore from eight ports");
    sem = sem_id(2, 40);
    for (int i = 0; i < 64; i++)
      push(i % 8, OP_WAIT, sem, 1);
    wait_idle(30);
    query(0, sem, -64);
    push(3, OP_RELEASE, sem, 64, 0, 1);
    wait_idle(30);
    check(sb.by_code[sem][RSP_WAKE] == 64, $sformatf("R3: %0d wakeups, expected 64", sb.by_code[sem][RSP_WAKE]));
    query(0, sem, 0);

    begin_case("R3 16-party barrier");
    barrier = sem_id(2, 41);
    push(1, OP_INIT, barrier, 0, 16);
    wait_idle(20);
    for (int i = 0; i < 15; i++)
      push(i % 8, OP_ARRIVE, barrier);
    wait_idle(30);
    query(4, barrier, 15);
    push(6, OP_ARRIVE, barrier);
    wait_idle(30);
    check(sb.by_code[barrier][RSP_WAKE] == 15 && sb.by_code[barrier][RSP_GRANT] == 1,
          $sformatf("R3: barrier gave %0d WAKE and %0d GRANT", sb.by_code[barrier][RSP_WAKE], sb.by_code[barrier][RSP_GRANT]));
    query(4, barrier, 0);
    cycles(100);
    push(1, OP_INIT, barrier, 0, 0);
    wait_idle(20);
  endtask

  task automatic case_r4();
    int barrier;
    begin_case("R4 three ARRIVEs back to back on a target-3 barrier");
    barrier = sem_id(3, 50);
    push(4, OP_INIT, barrier, 0, 3);
    wait_idle(20);
    for (int i = 0; i < 3; i++)
      push(4, OP_ARRIVE, barrier);
    wait_idle(30);
    check(sb.by_code[barrier][RSP_WAKE] == 2 && sb.by_code[barrier][RSP_GRANT] == 1,
          $sformatf("R4: %0d WAKE and %0d GRANT, expected 2 and 1", sb.by_code[barrier][RSP_WAKE], sb.by_code[barrier][RSP_GRANT]));
    query(4, barrier, 0);
    cycles(100);

    begin_case("R4 INIT, WAIT and RELEASE on a barrier with arrivals parked");
    push(1, OP_ARRIVE, barrier);
    push(2, OP_ARRIVE, barrier);
    wait_idle(20);
    push(3, OP_INIT, barrier, 0, 3);
    push(3, OP_WAIT, barrier, 1);
    push(3, OP_RELEASE, barrier, 1, 0, 1);
    push(3, OP_INIT, barrier, 0, 0);
    wait_idle(20);
    check(sb.by_code[barrier][RSP_ERROR] == 4, $sformatf("R4: %0d errors, expected 4", sb.by_code[barrier][RSP_ERROR]));
    query(3, barrier, 2);
    push(5, OP_ARRIVE, barrier);
    wait_idle(30);
    check(sb.by_code[barrier][RSP_WAKE] == 2, "R4: parked arrivals not woken");
    cycles(100);
    push(4, OP_INIT, barrier, 0, 0);
    wait_idle(20);
  endtask

  task automatic case_r5();
    int first;
    int second;
    begin_case("R5 two target-100 barriers in one slice");
    first = sem_id(0, 0);
    second = sem_id(0, 1);
    push(0, OP_INIT, first, 0, 100);
    wait_idle(20);
    push(1, OP_INIT, second, 0, 100);
    wait_idle(20);
    check(sb.by_code[second][RSP_ERROR] == 1, "R5: the second INIT was not refused");
    for (int i = 0; i < 99; i++)
      push(i % 8, OP_ARRIVE, first);
    wait_idle(30);
    push(2, OP_ARRIVE, first);
    wait_idle(30);
    check(sb.by_code[first][RSP_WAKE] == 99 && sb.by_code[first][RSP_GRANT] == 1,
          $sformatf("R5: %0d WAKE and %0d GRANT, expected 99 and 1", sb.by_code[first][RSP_WAKE], sb.by_code[first][RSP_GRANT]));
    query(0, first, 0);
    cycles(200);
    push(0, OP_INIT, first, 0, 0);
    wait_idle(20);
  endtask

  task automatic case_r6();
    int p;
    p = PORT_D2D0;
    begin_case("R6 d2d0 neighbour held in reset for 20 cycles in mid-traffic");
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(300);
    peer_ctl[p] = 0;
    cycles(20);
    new_epoch(p);
    peer_ctl[p] = 1;
    watch_starve[p] = 1;
    starved[p] = 0;
    while (!was_up[p])
      @(posedge core_clk);
    cycles(200);
    watch_starve[p] = 0;
    check(starved[p] == 0, $sformatf("R6: d2d0 lacked a credit in %0d of 200 cycles after the link rose", starved[p]));
    check(cycle - last_sent[p] < 3, "R6: d2d0 stopped sending");
    stop_traffic();
    drain_parked();
    settle_forgotten();
  endtask

  // d2d0 sends RELEASE(a) then RELEASE(b) while slice a is held by a payment walk, and port 1 asks
  // for b then a. Seeing b's release but not a's would mean that d2d0's requests overtook.
  task automatic case_r8();
    int a;
    int b;
    int hold;
    int seen_b;
    int seen_a;
    int trial;
    bit [63:0] first;
    bit [63:0] second;
    int parkers [6] = '{0, 2, 3, 4, 5, 7};
    int together;
    begin_case("R8 issue order of a neighbouring die across slices");
    trial = 0;
    together = 0;
    for (int offset = -2; offset <= 8; offset++) begin
      for (int pair = 0; pair < 4; pair++) begin
        a = sem_id(pair, 60 + trial);
        b = sem_id(pair + 4, 60 + trial);
        hold = sem_id(pair, 150);
        trial++;
        foreach (parkers[i]) begin
          push(parkers[i], OP_WAIT, hold, 1);
          push(parkers[i], OP_WAIT, hold, 1);
        end
        wait_idle(10);
        sb.loose[a] = 1;
        sb.loose[b] = 1;
        sb.loose_seen.delete();
        push(parkers[trial % 6], OP_RELEASE, hold, 12);
        cycles(2 + trial % 3);
        start_log();
        if (offset < 0) begin
          push(1, OP_QUERY, b);
          push(1, OP_QUERY, a);
          cycles(-offset);
          first = send(PORT_D2D0, OP_RELEASE, a, 1, 0, 1);
          second = send(PORT_D2D0, OP_RELEASE, b, 1, 0, 1);
        end else begin
          first = send(PORT_D2D0, OP_RELEASE, a, 1, 0, 1);
          second = send(PORT_D2D0, OP_RELEASE, b, 1, 0, 1);
          cycles(offset);
          push(1, OP_QUERY, b);
          push(1, OP_QUERY, a);
        end
        wait_loose(4);
        wait_idle(10);
        logging = 0;

        // b leaves the cycle after a, so both are between d2d0's buffer and their slices at once
        if (left_buffer(PORT_D2D0, first) >= 0 && left_buffer(PORT_D2D0, second) == left_buffer(PORT_D2D0, first) + 1)
          together++;
        seen_a = -1;
        seen_b = -1;
        foreach (sb.loose_seen[i]) begin
          bit [31:0] word;
          request_t request;
          word = sb.loose_seen[i].word;
          request = decode(sb.loose_seen[i].request);
          if (request.op == OP_QUERY && word[31:29] == RSP_COUNT) begin
            if (int'(request.sem) == a)
              seen_a = int'(word[15:0]);
            else
              seen_b = int'(word[15:0]);
          end else if (!(request.op == OP_RELEASE && word[31:29] == RSP_ACK))
            fail($sformatf("R8: %s answered %s", request_text(request), response_text(word)));
        end
        check(sb.loose_seen.size() == 4, $sformatf("R8: %0d responses, expected 4", sb.loose_seen.size()));
        check(seen_a >= 0 && seen_a <= 1 && seen_b >= 0 && seen_b <= 1, "R8: counts out of range");
        check(!(seen_b == 1 && seen_a == 0),
              $sformatf("R8: d2d0's release of %0d was seen before its earlier release of %0d", b, a));
        unloose(a);
        unloose(b);
      end
    end
    $display("R8: in %0d of %0d trials d2d0's two RELEASEs were on their way to both slices at once", together, trial);
    check(together > 0, "R8: d2d0's two RELEASEs never left its buffer in consecutive cycles, so they were never in flight to both slices at once");
  endtask

  task automatic wait_loose(int count);
    longint start;
    start = cycle;
    while (sb.loose_seen.size() < count && cycle - start < 2000)
      @(posedge core_clk);
  endtask

  task automatic unloose(int sem);
    sb.loose[sem] = 0;
    sb.model.forget(sem);
    push(0, OP_INIT, sem, 0, 0);
    wait_idle(10);
  endtask

  task automatic case_surplus();
    int sem;
    bit [63:0] first;
    begin_case("surplus left by a release walked behind later requests");
    sem = sem_id(4, 70);
    push(0, OP_WAIT, sem, 1);
    wait_idle(20);
    push(1, OP_WAIT, sem, 1);
    wait_idle(20);
    query(2, sem, -2);
    sb.clear_tallies();
    start_log();
    push(2, OP_RELEASE, sem, 2);
    push(2, OP_RELEASE, sem, 1);
    first = send(2, OP_WAIT, sem, 1);
    push(2, OP_WAIT, sem, 1);
    wait_idle(30);
    logging = 0;
    check(answered_at(2, first, RSP_GRANT) >= 0, "surplus: the first WAIT, which meets an empty queue with the walk of RELEASE(2) pending, was not granted");
    check(sb.by_code[sem][RSP_WAKE] + sb.by_code[sem][RSP_GRANT] == 3,
          $sformatf("surplus: %0d grants and wakeups, expected 3", sb.by_code[sem][RSP_WAKE] + sb.by_code[sem][RSP_GRANT]));
    check(sb.parked_total() == 1, "surplus: the last WAIT is not parked");
    query(2, sem, -1);
    push(5, OP_RELEASE, sem, 1);
    wait_idle(20);
    query(2, sem, 0);
  endtask

  // parked requests answer nothing, so a QUERY from every port shows that they have all applied
  task automatic settle_ports();
    for (int p = 0; p < PORTS; p++)
      if (peer_ctl[p])
        push(p, OP_QUERY, sem_id(p, 251));
    wait_idle(20);
  endtask

  // the second release meets the first in S2 and takes over what is left after the head
  task automatic case_surplus_carried();
    int sem;
    int amounts [2][3] = '{'{1, 5, 5}, '{3, 20, 30}};
    begin_case("releases back to back in slice 0, the second one adding to a surplus left past the head");
    foreach (amounts[i]) begin
      sem = sem_id(0, 60 + i);
      push(3, OP_WAIT, sem, amounts[i][0]);
      wait_idle(20);
      push(4, OP_WAIT, sem, 100);
      wait_idle(20);
      push(2, OP_RELEASE, sem, amounts[i][1]);
      push(2, OP_RELEASE, sem, amounts[i][2]);
      wait_idle(20);
      check(sb.by_code[sem][RSP_WAKE] == 1, $sformatf("carried surplus: %0d wakeups, expected 1", sb.by_code[sem][RSP_WAKE]));
      query(5, sem, amounts[i][1] + amounts[i][2] - amounts[i][0] - 100);
      push(5, OP_RELEASE, sem, 100 + amounts[i][0] - amounts[i][1] - amounts[i][2], 0, 1);
      wait_idle(20);
      check(sb.by_code[sem][RSP_WAKE] == 2, "carried surplus: the second waiter was not woken by the rest of its amount");
      query(5, sem, 0);
    end
  endtask

  // the fifth completion lands in the fifth slot of the walk queue, with a list from entry 0 to entry 64
  task automatic case_detach_slots();
    int barriers [5];
    int targets [5] = '{8, 4, 4, 4, 3};
    int sem;
    begin_case("five barriers of slice 0 completed back to back, the last list running from entry 0 to entry 64");
    sem = sem_id(0, 50);
    foreach (barriers[k]) begin
      barriers[k] = sem_id(0, 40 + k);
      push(0, OP_INIT, barriers[k], 0, targets[k]);
    end
    wait_idle(20);
    push(1, OP_ARRIVE, barriers[4]);
    wait_idle(20);
    for (int i = 0; i < 63; i++)
      push(i % 8, OP_WAIT, sem, 1);
    settle_ports();
    push(1, OP_ARRIVE, barriers[4]);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < targets[k] - 1; i++)
        push((k + i) % 8, OP_ARRIVE, barriers[k]);
    settle_ports();
    foreach (barriers[k])
      push(PORT_D2D1, OP_ARRIVE, barriers[k]);
    wait_idle(30);
    foreach (barriers[k])
      check(sb.by_code[barriers[k]][RSP_WAKE] == targets[k] - 1 && sb.by_code[barriers[k]][RSP_GRANT] == 1,
            $sformatf("barrier %0d gave %0d WAKE and %0d GRANT, expected %0d and 1", barriers[k],
                      sb.by_code[barriers[k]][RSP_WAKE], sb.by_code[barriers[k]][RSP_GRANT], targets[k] - 1));
    check(sb.by_code[sem][RSP_WAKE] == 0, "a WAIT was woken by a barrier's walk");
    push(2, OP_RELEASE, sem, 63, 0, 1);
    wait_idle(30);
    check(sb.by_code[sem][RSP_WAKE] == 63, $sformatf("%0d of 63 WAITs woken", sb.by_code[sem][RSP_WAKE]));
    cycles(200);
    foreach (barriers[k])
      push(0, OP_INIT, barriers[k], 0, 0);
    wait_idle(20);
  endtask

  // barriers 36 and 4 of slice 0 differ only in bit 5 of the index, and only 36 is being freed
  task automatic case_detach_neighbour();
    int freed;
    int other;
    int retries;
    begin_case("ARRIVEs on one barrier while another barrier of slice 0 is freed");
    freed = sem_id(0, 36);
    other = sem_id(0, 4);
    push(0, OP_INIT, freed, 0, 6);
    push(0, OP_INIT, other, 0, 8);
    wait_idle(20);
    for (int i = 0; i < 5; i++)
      push(i, OP_ARRIVE, freed);
    settle_ports();
    retries = sb.retries;
    push(5, OP_ARRIVE, freed);
    for (int i = 0; i < 5; i++)
      push(5, OP_ARRIVE, other);
    wait_idle(30);
    check(sb.retries == retries, "an ARRIVE on a barrier with no list being freed got RETRY");
    check(sb.by_code[freed][RSP_WAKE] == 5 && sb.by_code[freed][RSP_GRANT] == 1, "the freed barrier did not complete");
    query(5, other, 5);
    push(6, OP_ARRIVE, other);
    push(6, OP_ARRIVE, other);
    push(6, OP_ARRIVE, other);
    wait_idle(30);
    check(sb.by_code[other][RSP_WAKE] == 7 && sb.by_code[other][RSP_GRANT] == 1,
          $sformatf("barrier %0d gave %0d WAKE and %0d GRANT, expected 7 and 1", other, sb.by_code[other][RSP_WAKE],
                    sb.by_code[other][RSP_GRANT]));
    cycles(200);
    push(0, OP_INIT, freed, 0, 0);
    push(0, OP_INIT, other, 0, 0);
    wait_idle(20);
  endtask

  task automatic case_reservation();
    int barrier;
    int sem;
    int retries;
    begin_case("barrier reservation with the rest of the pool held");
    barrier = sem_id(3, 80);
    sem = sem_id(3, 81);
    push(0, OP_INIT, barrier, 0, 2);
    wait_idle(20);
    for (int i = 0; i < 127; i++)
      push(i % 8, OP_WAIT, sem, 1);
    wait_idle(30);
    push(1, OP_WAIT, sem, 1);
    wait_idle(20);
    check(sb.by_code[sem][RSP_ERROR] == 1, "reservation: the 128th WAIT did not get POOL_FULL");
    retries = sb.retries;
    push(2, OP_ARRIVE, barrier);
    push(2, OP_ARRIVE, barrier);
    push(2, OP_ARRIVE, barrier);
    wait_idle(30);
    check(sb.by_code[barrier][RSP_WAKE] == 1 && sb.by_code[barrier][RSP_GRANT] == 1,
          "reservation: the first round did not complete");
    if (sb.retries > retries) begin
      $display("the third ARRIVE got RETRY");
      push(2, OP_ARRIVE, barrier);
    end else
      $display("the third ARRIVE parked");
    wait_idle(20);
    query(2, barrier, 1);
    push(3, OP_ARRIVE, barrier);
    wait_idle(30);
    check(sb.by_code[barrier][RSP_WAKE] == 2 && sb.by_code[barrier][RSP_GRANT] == 2,
          "reservation: the second round did not complete");
    push(4, OP_RELEASE, sem, 127);
    wait_idle(30);
    check(sb.by_code[sem][RSP_WAKE] == 127, "reservation: not every WAIT woken");
    cycles(100);
    push(0, OP_INIT, barrier, 0, 0);
    wait_idle(20);
  endtask

  task automatic case_purge();
    int sem;
    int barrier;
    int p;
    int wakes;
    p = PORT_D2D1;
    begin_case("purge of a neighbour's waiters");
    sem = sem_id(6, 90);
    barrier = sem_id(6, 91);
    push(0, OP_INIT, barrier, 0, 3);
    push(p, OP_WAIT, sem, 1);
    push(p, OP_ARRIVE, barrier);
    wait_idle(20);
    // the answer to a later request from the same port shows that both have parked
    query(p, sem, -1);
    push(3, OP_WAIT, sem, 1);
    push(3, OP_ARRIVE, barrier);
    wait_idle(20);
    query(4, sem, -2);
    query(4, barrier, 2);
    wakes = sb.wakes_seen[p];
    peer_ctl[p] = 0;
    cycles(20);
    peer_ctl[p] = 1;
    while (!was_up[p])
      @(posedge core_clk);
    cycles(5);
    query(4, sem, -1);
    query(4, barrier, 1);
    sb.clear_tallies();
    push(4, OP_RELEASE, sem, 1, 0, 1);
    wait_idle(20);
    check(sb.by_code[sem][RSP_WAKE] == 1 && sb.last_wake_sem[3] == sem, "purge: the local waiter was not woken");
    push(4, OP_ARRIVE, barrier);
    wait_idle(20);
    push(5, OP_ARRIVE, barrier);
    wait_idle(20);
    check(sb.by_code[barrier][RSP_WAKE] == 2 && sb.by_code[barrier][RSP_GRANT] == 1,
          "purge: the barrier did not complete with the remaining arrivals");
    check(sb.wakes_seen[p] == wakes, "purge: the neighbour got a wakeup after its reset");
    query(4, sem, 0);
    cycles(100);
    push(0, OP_INIT, barrier, 0, 0);
    wait_idle(20);
  endtask

  // d2d1's waiter sits between two local ones, and d2d0's link falls while d2d1's purge runs
  task automatic case_purge_overlap();
    int middle;
    int other;
    int deeper;
    int wakes [2];
    begin_case("purge of an entry inside a queue, with a second purge starting during the first");
    middle = sem_id(6, 92);
    other = sem_id(2, 93);
    deeper = sem_id(6, 94);
    push(3, OP_WAIT, middle, 1);
    wait_idle(10);
    push(PORT_D2D1, OP_WAIT, middle, 2);
    wait_idle(10);
    push(3, OP_WAIT, middle, 1);
    push(PORT_D2D0, OP_WAIT, other, 4);
    wait_idle(10);
    push(3, OP_WAIT, deeper, 1);
    wait_idle(10);
    push(4, OP_WAIT, deeper, 1);
    wait_idle(10);
    push(PORT_D2D1, OP_WAIT, deeper, 2);
    wait_idle(10);
    push(3, OP_WAIT, deeper, 1);
    wait_idle(10);
    query(PORT_D2D1, middle, -4);
    query(PORT_D2D0, other, -4);
    wakes[0] = sb.wakes_seen[PORT_D2D0];
    wakes[1] = sb.wakes_seen[PORT_D2D1];
    peer_ctl[PORT_D2D1] = 0;
    cycles(20);
    peer_ctl[PORT_D2D1] = 1;
    cycles(100);
    peer_ctl[PORT_D2D0] = 0;
    cycles(20);
    peer_ctl[PORT_D2D0] = 1;
    while (!was_up[PORT_D2D0] || !was_up[PORT_D2D1])
      @(posedge core_clk);
    cycles(5);
    query(4, middle, -2);
    query(4, other, 0);
    push(5, OP_RELEASE, middle, 2, 0, 1);
    wait_idle(20);
    check(sb.by_code[middle][RSP_WAKE] == 2, "purge: the two local waiters around the removed entry were not woken");
    check(sb.wakes_seen[PORT_D2D0] == wakes[0] && sb.wakes_seen[PORT_D2D1] == wakes[1],
          "purge: a neighbour got a wakeup after its reset");
    query(4, middle, 0);
    query(4, deeper, -3);
    push(5, OP_RELEASE, deeper, 3, 0, 1);
    wait_idle(20);
    check(sb.by_code[deeper][RSP_WAKE] == 3, "purge: a waiter around the entry removed third in its queue was not woken");
    query(4, deeper, 0);
  endtask

  // eight saturated ports on one slice share it evenly
  task automatic case_round_robin();
    longint earlier [PORTS];
    longint start;
    int least;
    int most;
    begin_case("R7 round-robin among eight ports on one slice (throughput is measured by workload and random_targets)");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 40; i++)
          push(p, OP_QUERY, sem_id(slice, 160 + (i % 16)));
      cycles(60);
      for (int p = 0; p < PORTS; p++)
        earlier[p] = accepted[p];
      start = cycle;
      cycles(160);
      least = 1000;
      most = 0;
      for (int p = 0; p < PORTS; p++) begin
        int served;
        served = int'(accepted[p] - earlier[p]);
        if (served < least)
          least = served;
        if (served > most)
          most = served;
      end
      check(most - least <= 2 && least >= 18,
            $sformatf("slice %0d: ports got between %0d and %0d requests in 160 cycles", slice, least, most));
      wait_idle(10);
    end
  endtask

  // a purge takes at most 1,532 cycles once the pipeline is empty, so the link is back within 2,000
  task automatic link_cycle(int p);
    peer_ctl[p] = 0;
    cycles(20);
    peer_ctl[p] = 1;
    link_cycle_end(p);
  endtask

  task automatic link_cycle_end(int p);
    longint fell;
    fell = last_fall[p];
    while (!was_up[p] && cycle - fell < 2000)
      @(posedge core_clk);
    check(was_up[p], $sformatf("port %0d: link not back up 2000 cycles after it fell", p));
    $display("port %0d: link back up %0d cycles after it fell", p, cycle - fell);
    cycles(5);
  endtask

  // a purge must not start while requests that were let in before it are still in the pipeline.
  // Each trial purges noc5 first, which leaves slice 1 idle with nothing to remove, and then
  // drops noc4, whose waiter heads one queue of slice 1, while noc0 streams WAITs that alternate
  // between that queue and another one. The two phases put either queue last before the purge.
  task automatic case_purge_in_flight();
    int sems [2];
    begin_case("purge of a queue head while WAITs from another port stream into the same queue");
    for (int trial = 0; trial < 8; trial++) begin
      sems[0] = sem_id(1, trial / 2);
      sems[1] = sem_id(1, 8 + trial / 2);
      sb.clear_tallies();
      push(4, OP_WAIT, sems[0], 5);
      settle_ports();
      query(4, sems[0], -5);
      link_cycle(5);
      for (int i = 0; i < 40; i++)
        push(0, OP_WAIT, sems[(i + trial) % 2], 1);
      cycles(12);
      link_cycle(4);
      wait_idle(20);
      foreach (sems[i]) begin
        query(0, sems[i], -20);
        push(0, OP_RELEASE, sems[i], 20, 0, 1);
      end
      wait_idle(20);
      foreach (sems[i]) begin
        check(sb.by_code[sems[i]][RSP_WAKE] == 20, $sformatf("purge in flight: %0d of 20 wakeups on semaphore %0d",
                                                           sb.by_code[sems[i]][RSP_WAKE], sems[i]));
        query(0, sems[i], 0);
      end
    end
  endtask

  task automatic case_purge_slices();
    int p;
    int wakes;
    p = PORT_D2D1;
    begin_case("purge of head, middle and tail entries and of the first and last words in every slice");
    for (int slice = 0; slice < SLICES; slice++)
      push(3, OP_INIT, sem_id(slice, 254), 0, 4);
    wait_idle(10);
    for (int slice = 0; slice < SLICES; slice++) begin
      push(p, OP_WAIT, sem_id(slice, 255), 1);
      push(p, OP_ARRIVE, sem_id(slice, 254));
      push(4, OP_WAIT, sem_id(slice, 0), 1);
      push(5, OP_WAIT, sem_id(slice, 128), 1);
    end
    wait_idle(10);
    for (int slice = 0; slice < SLICES; slice++) begin
      push(3, OP_WAIT, sem_id(slice, 255), 1);
      push(3, OP_ARRIVE, sem_id(slice, 254));
      push(p, OP_WAIT, sem_id(slice, 0), 2);
      push(p, OP_WAIT, sem_id(slice, 128), 3);
    end
    wait_idle(10);
    for (int slice = 0; slice < SLICES; slice++)
      push(4, OP_WAIT, sem_id(slice, 0), 1);
    query(p, sem_id(0, 0), -4);
    wakes = sb.wakes_seen[p];
    peer_ctl[p] = 0;
    cycles(20);
    peer_ctl[p] = 1;
    while (!was_up[p])
      @(posedge core_clk);
    cycles(5);
    for (int slice = 0; slice < SLICES; slice++) begin
      query(6, sem_id(slice, 255), -1);
      query(6, sem_id(slice, 254), 1);
      query(6, sem_id(slice, 0), -2);
      query(6, sem_id(slice, 128), -1);
      push(0, OP_RELEASE, sem_id(slice, 255), 1);
      push(0, OP_RELEASE, sem_id(slice, 0), 2);
      push(0, OP_RELEASE, sem_id(slice, 128), 1);
      for (int i = 0; i < 3; i++)
        push(0, OP_ARRIVE, sem_id(slice, 254));
    end
    wait_idle(20);
    for (int slice = 0; slice < SLICES; slice++) begin
      check(sb.by_code[sem_id(slice, 255)][RSP_WAKE] == 1 && sb.by_code[sem_id(slice, 0)][RSP_WAKE] == 2 &&
            sb.by_code[sem_id(slice, 128)][RSP_WAKE] == 1 && sb.by_code[sem_id(slice, 254)][RSP_WAKE] == 3,
            $sformatf("purge: slice %0d did not wake the local waiters", slice));
      query(6, sem_id(slice, 0), 0);
    end
    check(sb.wakes_seen[p] == wakes, "purge: the neighbour got a wakeup after its reset");
    cycles(100);
    for (int slice = 0; slice < SLICES; slice++)
      push(3, OP_INIT, sem_id(slice, 254), 0, 0);
    wait_idle(20);
  endtask

  // test plan cases from the pipeline and message models

  // noc0's WAKE waits in slice 2's output for a response credit, and d2d0's ACK waits behind it
  // when d2d0's link falls. The pulse comes first just after the RELEASE has left the buffer,
  // then once its ACK is surely held.
  task automatic case_stale_ack_after_link_fall();
    int p;
    int waited;
    int released;
    int offsets [2] = '{3, 12};
    bit held_once;
    p = PORT_D2D0;
    waited = sem_id(2, 130);
    released = sem_id(2, 131);
    held_once = 0;
    begin_case("stale_ack_after_link_fall");
    fresh(waited);
    fresh(released);
    foreach (offsets[i]) begin
      bit [63:0] ack_request;
      longint fell;
      int errors;
      int stale;
      int count;
      errors = sb.errors;
      push(0, OP_WAIT, waited, 1);
      wait_idle(20);
      use_up_response_credits(0, sem_id(5, 252));
      push(1, OP_RELEASE, waited, 1);
      cycles(30);
      start_log();
      ack_request = send(p, OP_RELEASE, released, 1, 0, 1);
      wait_sent(p);
      peer_pulse(p, last_sent[p] + offsets[i]);
      fell = cycle;
      cycles(1700);
      withhold[0] = 0;
      while (!was_up[p] && cycle - fell < 4000)
        @(posedge core_clk);
      check(was_up[p], "stale_ack_after_link_fall: d2d0's link did not come back");
      cycles(40);
      wait_idle(20);
      logging = 0;
      check(sb.by_code[waited][RSP_WAKE] == i + 1, "stale_ack_after_link_fall: noc0's WAKE did not arrive");
      check(rise_cycle[p] > sb.last_wake_cycle[0],
            $sformatf("stale_ack_after_link_fall: d2d0_link_up rose at cycle %0d, before noc0's WAKE left at cycle %0d",
                      rise_cycle[p], sb.last_wake_cycle[0]));
      stale = 0;
      foreach (response_log[k])
        if (response_log[k].port == p && response_log[k].word[28:16] == ack_request[44:32])
          stale++;
      check(stale == 0, $sformatf("stale_ack_after_link_fall: d2d0 received %0d responses to the RELEASE sent before its link fell",
                                  stale));

      // the count shows whether the RELEASE left the buffer before the fall
      sb.loose[released] = 1;
      sb.loose_seen.delete();
      push(1, OP_QUERY, released);
      wait_loose(1);
      wait_idle(10);
      count = sb.loose_seen.size() == 1 ? int'($signed(sb.loose_seen[0].word[15:0])) : -1;
      check(count == 0 || count == 1, $sformatf("stale_ack_after_link_fall: QUERY after the fall read %0d", count));
      $display("pulse %0d cycles after the RELEASE: %s", offsets[i], count == 1 ? "applied, its ACK held" : "dropped in the buffer");
      if (count == 1)
        held_once = 1;
      unloose(released);
      if (sb.errors > errors)
        break;
    end
    check(held_once, "stale_ack_after_link_fall: the RELEASE was dropped in every trial, so no ACK was held");
  endtask

  task automatic case_wait_in_flight_at_link_fall();
    int p;
    int sem;
    p = PORT_D2D0;
    sem = sem_id(3, 132);
    begin_case("wait_in_flight_at_link_fall");
    for (int offset = 2; offset <= 5; offset++) begin
      longint fell;
      int wakes;
      fresh(sem);
      wakes = sb.wakes_seen[p];
      push(p, OP_WAIT, sem, 1);
      wait_sent(p);
      peer_pulse(p, last_sent[p] + offset);
      fell = cycle;
      while (!was_up[p] && cycle - fell < 2000)
        @(posedge core_clk);
      check(was_up[p], "wait_in_flight_at_link_fall: d2d0's link did not come back");
      cycles(5);
      sb.loose[sem] = 1;
      sb.loose_seen.delete();
      push(0, OP_RELEASE, sem, 1, 0, 1);
      push(0, OP_QUERY, sem);
      wait_loose(2);
      wait_idle(20);
      check(sb.wakes_seen[p] == wakes, $sformatf("wait_in_flight_at_link_fall: d2d0 was woken (pulse %0d cycles after the WAIT)",
                                                 offset));
      check(sb.loose_seen.size() == 2 && sb.loose_seen[0].word[31:29] == RSP_ACK && sb.loose_seen[1].word[31:29] == RSP_COUNT &&
            sb.loose_seen[1].word[15:0] == 16'd1,
            $sformatf("wait_in_flight_at_link_fall: RELEASE and QUERY got %s, expected ACK and COUNT 1 (pulse %0d cycles after the WAIT)",
                      loose_text(), offset));
      unloose(sem);
    end
  endtask

  task automatic case_purge_head_with_waiter_behind();
    int sem;
    int wakes;
    sem = sem_id(4, 133);
    begin_case("purge_head_with_waiter_behind");
    fresh(sem);
    push(1, OP_WAIT, sem, 1);
    wait_idle(20);
    push(PORT_D2D0, OP_WAIT, sem, 1);
    wait_idle(20);
    query(1, sem, -2);
    wakes = sb.wakes_seen[PORT_D2D0];
    link_cycle(1);
    check(sb.wakes_seen[PORT_D2D0] == wakes, "purge_head_with_waiter_behind: d2d0 was woken by the purge of noc1's WAIT");
    query(2, sem, -1);
    push(2, OP_RELEASE, sem, 1);
    wait_idle(20);
    check(sb.wakes_seen[PORT_D2D0] == wakes + 1 && sb.last_wake_sem[PORT_D2D0] == sem,
          "purge_head_with_waiter_behind: RELEASE(1) did not wake d2d0");
    query(2, sem, 0);
  endtask

  // d2d0's WAIT(2) parks on a count of 1, so it holds one unit when it is purged, and that unit
  // pays noc0's WAIT(1) behind it
  task automatic case_purge_partly_paid_head();
    int sem;
    sem = sem_id(5, 134);
    begin_case("purge_partly_paid_head");
    fresh(sem, 1);
    push(PORT_D2D0, OP_WAIT, sem, 2);
    wait_idle(20);
    push(0, OP_WAIT, sem, 1);
    wait_idle(20);
    query(PORT_D2D0, sem, -2);
    link_cycle(PORT_D2D0);
    wait_idle(20);
    check(sb.by_code[sem][RSP_WAKE] == 1 && sb.last_wake_sem[0] == sem,
          "purge_partly_paid_head: noc0 was not woken by the unit paid on from d2d0's WAIT");
    query(0, sem, 0);
    check(sb.last_count_seen(sem) == 0,
          $sformatf("purge_partly_paid_head: count %0d after the purge, expected 0", sb.last_count_seen(sem)));
    push(1, OP_RELEASE, sem, 1, 0, 1);
    wait_idle(20);
    check(sb.by_code[sem][RSP_WAKE] == 1, "purge_partly_paid_head: RELEASE(1) with no waiter parked woke a port");
    query(0, sem, 1);
  endtask

  // The head's units come from a RELEASE. In the second part they pay one waiter in full and the
  // next in part, which a walk of the slice finishes.
  task automatic case_purge_head_paid_by_release();
    int sem;
    int wakes [PORTS];
    sem = sem_id(3, 143);
    begin_case("purge_head_paid_by_release");
    fresh(sem);
    push(0, OP_WAIT, sem, 3);
    query(0, sem, -3);
    push(1, OP_WAIT, sem, 2);
    query(1, sem, -5);
    sb.clear_tallies();
    push(2, OP_RELEASE, sem, 2, 0, 1);
    wait_idle(20);
    check(sb.by_code[sem][RSP_ACK] == 1 && sb.by_code[sem][RSP_WAKE] == 0,
          "purge_head_paid_by_release: RELEASE(2) was not acknowledged alone");
    query(2, sem, -3);
    foreach (wakes[p])
      wakes[p] = sb.wakes_seen[p];
    peer_ctl[0] = 0;
    cycles(10);
    peer_ctl[0] = 1;
    link_cycle_end(0);
    wait_idle(20);
    check(sb.wakes_seen[1] == wakes[1] + 1 && sb.last_wake_sem[1] == sem,
          "purge_head_paid_by_release: noc1's WAIT(2) was not woken by the 2 units paid on from noc0's WAIT(3)");
    check(sb.wakes_seen[0] == wakes[0], "purge_head_paid_by_release: noc0 got a wakeup for its purged WAIT");
    query(2, sem, 0);
    check(sb.last_count_seen(sem) == 0,
          $sformatf("purge_head_paid_by_release: count %0d after the purge, expected 0", sb.last_count_seen(sem)));

    sem = sem_id(2, 144);
    fresh(sem);
    push(0, OP_WAIT, sem, 4);
    query(0, sem, -4);
    push(1, OP_WAIT, sem, 1);
    query(1, sem, -5);
    push(3, OP_WAIT, sem, 3);
    query(3, sem, -8);
    push(2, OP_RELEASE, sem, 3, 0, 1);
    wait_idle(20);
    query(2, sem, -5);
    foreach (wakes[p])
      wakes[p] = sb.wakes_seen[p];
    peer_ctl[0] = 0;
    cycles(10);
    peer_ctl[0] = 1;
    link_cycle_end(0);
    wait_idle(20);
    check(sb.wakes_seen[1] == wakes[1] + 1 && sb.wakes_seen[3] == wakes[3],
          "purge_head_paid_by_release: 3 units paid on did not wake noc1's WAIT(1) alone");
    query(2, sem, -1);
    check(sb.last_count_seen(sem) == -1,
          $sformatf("purge_head_paid_by_release: count %0d after the second purge, expected -1", sb.last_count_seen(sem)));
    push(2, OP_RELEASE, sem, 1, 0, 1);
    wait_idle(20);
    check(sb.wakes_seen[3] == wakes[3] + 1 && sb.last_wake_sem[3] == sem,
          "purge_head_paid_by_release: RELEASE(1) did not wake noc3's WAIT(3), paid 2 by the purge");
    query(2, sem, 0);
  endtask

  // wakeups for noc2, which keeps its response credits, fill slice 6's FIFO and hold its walk
  task automatic case_link_fall_with_full_buffer();
    int p;
    int busy;
    int buffered;
    longint fell;
    longint first;
    p = PORT_D2D0;
    busy = sem_id(6, 135);
    buffered = sem_id(6, 136);
    begin_case("link_fall_with_full_buffer");
    fresh(busy);
    for (int i = 0; i < 32; i++)
      push(2, OP_WAIT, busy, 1);
    wait_idle(20);
    use_up_response_credits(2, sem_id(1, 252));
    push(3, OP_RELEASE, busy, 32);
    cycles(60);
    check(credits[p] == REQ_CREDITS, $sformatf("link_fall_with_full_buffer: d2d0 holds %0d request credits at the start", credits[p]));
    for (int i = 0; i < REQ_CREDITS; i++)
      push(p, OP_QUERY, buffered);
    cycles(40);
    check(credits[p] == 0 && send_queue[p].size() == 0,
          $sformatf("link_fall_with_full_buffer: d2d0's buffer does not hold eight requests (%0d credits back)", credits[p]));
    peer_pulse(p, cycle + 1);
    fell = cycle;
    cycles(10);
    withhold[2] = 0;
    while (!was_up[p] && cycle - fell < 3000)
      @(posedge core_clk);
    check(was_up[p], "link_fall_with_full_buffer: d2d0's link did not come back");
    cycles(30);
    check(credits[p] == REQ_CREDITS, $sformatf("link_fall_with_full_buffer: %0d request credits came back, expected exactly %0d",
                                               credits[p], REQ_CREDITS));
    for (int i = 0; i < 48; i++)
      push(p, OP_QUERY, sem_id(i % SLICES, 253));
    first = -1;
    while (send_queue[p].size() > 0) begin
      @(posedge core_clk);
      if (first < 0 && send_queue[p].size() < 48)
        first = last_sent[p];
    end
    check(last_sent[p] - first == 47, $sformatf("link_fall_with_full_buffer: d2d0 took %0d cycles to send 48 requests",
                                                last_sent[p] - first + 1));
    wait_idle(20);
    check(sb.by_code[busy][RSP_WAKE] == 32, "link_fall_with_full_buffer: not every wakeup for noc2 arrived");
    push(0, OP_INIT, buffered, 0, 0);
    wait_idle(20);
  endtask

  // The pair goes with no gap, one and two empty cycles between, and the triple right behind it.
  // The last RELEASE of the triple reads the word on the edge that writes its first one, with a
  // RELEASE of another word between them, so it takes the word from the S3 register.
  task automatic case_same_semaphore_one_cycle_apart();
    int sem;
    sem = sem_id(6, 40);
    begin_case("same_semaphore_one_cycle_apart");
    for (int gap = 0; gap < 3; gap++) begin
      bit [63:0] pair [2];
      bit [63:0] triple [$];
      fresh(sem);
      fresh(sem + 16);
      sb.clear_tallies();
      push(5, OP_WAIT, sem, 2);
      wait_idle(20);
      start_log();
      pair[0] = send(0, OP_RELEASE, sem, 1);
      cycles(gap + 1);
      pair[1] = send(0, OP_RELEASE, sem, 1);
      triple.push_back(send(0, OP_RELEASE, sem, 1));
      triple.push_back(send(0, OP_RELEASE, sem + 16, 1));
      triple.push_back(send(0, OP_RELEASE, sem, 1));
      wait_idle(20);
      logging = 0;
      check(left_buffer(0, pair[0]) >= 0 && left_buffer(0, pair[1]) - left_buffer(0, pair[0]) == gap + 1,
            $sformatf("same_semaphore_one_cycle_apart: the pair with %0d cycles between left noc0's buffer %0d cycles apart", gap,
                      left_buffer(0, pair[1]) - left_buffer(0, pair[0])));
      check_back_to_back("same_semaphore_one_cycle_apart", 0, triple);
      check(sb.by_code[sem][RSP_WAKE] == 1, $sformatf("same_semaphore_one_cycle_apart: WAIT(2) woken %0d times with %0d cycles between",
                                                      sb.by_code[sem][RSP_WAKE], gap));
      query(1, sem, 2);
      query(1, sem + 16, 1);
    end
    fresh(sem);
    fresh(sem + 16);
  endtask

  task automatic case_append_then_release();
    int sem;
    bit [63:0] waiters [$];
    sem = sem_id(7, 137);
    begin_case("append_then_release");
    fresh(sem);
    waiters.push_back(send(4, OP_WAIT, sem, 1));
    wait_idle(20);
    waiters.push_back(send(4, OP_WAIT, sem, 1));
    wait_idle(20);
    start_log();
    push(4, OP_RELEASE, sem, 1);
    waiters.push_back(send(4, OP_WAIT, sem, 1));
    push(4, OP_RELEASE, sem, 1);
    wait_idle(20);
    push(4, OP_RELEASE, sem, 1);
    wait_idle(20);
    logging = 0;
    check_order("append_then_release", 4, waiters, '{RSP_WAKE, RSP_WAKE, RSP_WAKE});
    query(4, sem, 0);
  endtask

  // Offset d puts the second request d cycles behind the completing ARRIVE at the slice. The parked
  // arrival is woken by the pass that frees its entry, and slice 5 answers reach noc3 a fixed time
  // after their S2, so the WAKE marks that pass. A request's S2 is as far behind the completing
  // ARRIVE's as it left noc3's buffer behind it, which gives its distance from the pass in S2.
  task automatic case_init_after_detach();
    int barrier;
    barrier = sem_id(5, 138);
    begin_case("init_after_detach");
    check_pool_empty(5);
    for (int variant = 0; variant < 2; variant++) begin
      string name;
      string seen;
      bit held_seen;
      bit free_seen;
      name = variant == 0 ? "INIT" : "ARRIVE";
      seen = "";
      held_seen = 0;
      free_seen = 0;
      for (int offset = 1; offset <= 6; offset++) begin
        bit [63:0] parked;
        bit [63:0] completing;
        longint woken;
        longint transit;
        int attempts;
        bit retry;
        fresh(barrier, 0, 2);
        parked = send(3, OP_ARRIVE, barrier);
        wait_idle(20);
        start_log();
        completing = send(3, OP_ARRIVE, barrier);
        cycles(offset);
        attempts = 0;
        do begin
          bit [63:0] attempt;
          longint left;
          longint distance;
          int answer;
          string outcome;
          outcome = variant == 0 ? "acknowledged" : "parked";
          attempt = variant == 0 ? send(3, OP_INIT, barrier, 0, 2) : send(3, OP_ARRIVE, barrier);
          wait_idle(30);
          woken = answered_at(3, parked, RSP_WAKE);
          transit = answered_at(3, completing, RSP_GRANT) - left_buffer(3, completing);
          left = left_buffer(3, attempt);
          answer = answer_of(3, attempt);
          retry = answer >= 0 && response_log[answer].word[31:29] == RSP_RETRY;
          if (woken < 0 || left < 0 || left_buffer(3, completing) < 0 || answered_at(3, completing, RSP_GRANT) < 0) begin
            fail($sformatf("bench: init_after_detach, %s at offset %0d: the WAKE, the GRANT or a request credit is missing", name,
                           offset));
            break;
          end
          if (answer >= 0)
            check(response_log[answer].cycle - left == transit,
                  $sformatf("bench: init_after_detach, %s at offset %0d answered %0d cycles after it left noc3's buffer, the completing ARRIVE %0d",
                            name, offset, response_log[answer].cycle - left, transit));
          distance = left + transit - woken;
          if (retry)
            check(distance <= 1, $sformatf("init_after_detach: %s sent %0d cycles behind the completing ARRIVE got RETRY, but reached S2 %0d cycles after the pass that frees the detached entry (RETRY is due up to 1)",
                                           name, offset, distance));
          else
            check(distance >= 2, $sformatf("init_after_detach: %s sent %0d cycles behind the completing ARRIVE was %s, but reached S2 %0d cycles after the pass that frees the detached entry (RETRY is due up to 1)",
                                           name, offset, outcome, distance));
          if (attempts == 0) begin
            seen = {seen, $sformatf(" %0d:%0d%s", offset, distance, retry ? "R" : "")};
            held_seen |= distance <= 1;
            free_seen |= distance >= 2;
          end
          attempts++;
        end while (retry && attempts < 4);
        logging = 0;
        check(!retry, $sformatf("init_after_detach: %s %0d cycles after the completion still got RETRY at its fourth attempt", name,
                                offset));
        if (variant == 1) begin
          query(3, barrier, 1);
          push(3, OP_ARRIVE, barrier);
          wait_idle(20);
        end
        cycles(40);
      end
      $display("%s: offset:distance in S2 from the freeing pass, R for RETRY:%s", name, seen);
      check(held_seen && free_seen, $sformatf("init_after_detach: the first %s attempts did not fall on both sides of the freeing pass (%s)",
                                             name, seen));
    end
    fresh(barrier);
    fresh(sem_id(5, 200));
    fresh(sem_id(5, 201));
    pool_holds(5, WAITERS, 0);
  endtask

  // noc2 keeps its response credits, so `held` wakeups for it wait in slice 4 when noc1's releases
  // arrive. The walk queue fills only at the level where all six releases are still admitted and
  // the passes then find the wakeup FIFO full, so the case runs the levels around it. The ports
  // show how many releases were admitted one a cycle, and that the seventh waits for the walk, but
  // not the queue itself.
  task automatic case_seven_releases_held_passes();
    int sem;
    int other;
    string admitted_seen;
    sem = sem_id(4, 139);
    other = sem_id(4, 140);
    begin_case("seven_releases_held_passes");
    fresh(sem);
    fresh(other);
    admitted_seen = "";
    for (int held = WALK_FILL_HELD - 6; held <= WALK_FILL_HELD + 2; held++) begin
      bit [63:0] waiters [$];
      bit [2:0] codes [$];
      bit [63:0] releases [$];
      longint returned;
      int admitted;
      sb.clear_tallies();
      for (int i = 0; i < 8; i++) begin
        next_engine(1);
        waiters.push_back(send(1, OP_WAIT, sem, 1));
        codes.push_back(RSP_WAKE);
      end
      for (int i = 0; i < held; i++)
        push(2, OP_WAIT, other, 1);
      wait_idle(20);
      use_up_response_credits(2, sem_id(0, 252));
      push(3, OP_RELEASE, other, held);
      cycles(held + 20);
      start_log();
      releases.push_back(send(1, OP_RELEASE, sem, 2));
      for (int i = 0; i < 6; i++)
        releases.push_back(send(1, OP_RELEASE, sem, 1));
      cycles(60);
      withhold[2] = 0;
      returned = cycle;
      wait_idle(20);
      logging = 0;

      // releases that left noc1's buffer one a cycle from the first
      admitted = 0;
      while (admitted < releases.size() && left_buffer(1, releases[admitted]) >= 0 &&
             left_buffer(1, releases[admitted]) == left_buffer(1, releases[0]) + admitted)
        admitted++;
      admitted_seen = {admitted_seen, $sformatf(" %0d:%0d", held, admitted)};
      check(held <= WALK_FILL_HELD ? admitted == 6 : admitted < 6,
            $sformatf("seven_releases_held_passes: with %0d wakeups held, %0d of the RELEASEs left noc1's buffer one a cycle, expected six up to %0d held and fewer above",
                      held, admitted, WALK_FILL_HELD));
      if (held == WALK_FILL_HELD)
        check(left_buffer(1, releases[6]) > returned,
              $sformatf("seven_releases_held_passes: with %0d wakeups held the seventh RELEASE left noc1's buffer at cycle %0d, before the walk could use the FIFO again at cycle %0d",
                        held, left_buffer(1, releases[6]), returned));
      check_order($sformatf("seven_releases_held_passes with %0d wakeups held", held), 1, waiters, codes);
      check(sb.by_code[other][RSP_WAKE] == held, "seven_releases_held_passes: not every wakeup for noc2 arrived");
      query(1, sem, 0);
    end
    $display("seven_releases_held_passes: wakeups held:RELEASEs admitted one a cycle%s", admitted_seen);
  endtask

  task automatic case_wait_after_last_entry_freed();
    int barrier;
    int first;
    int second;
    barrier = sem_id(7, 141);
    first = sem_id(7, 142);
    second = sem_id(7, 143);
    begin_case("wait_after_last_entry_freed");
    check_pool_empty(7);
    fresh(first);
    fresh(second);
    fresh(sem_id(7, 144));
    fresh(barrier, 0, MAX_TARGET);
    push(1, OP_WAIT, first, 1);
    wait_idle(20);
    error_case(2, OP_WAIT, sem_id(7, 144), 1, 0, ERR_POOL_FULL);
    push(3, OP_RELEASE, first, 1);
    push(3, OP_WAIT, second, 1);
    wait_idle(20);
    check(sb.by_code[first][RSP_WAKE] == 1, "wait_after_last_entry_freed: A was not woken");
    check(sb.by_code[second][RSP_ERROR] == 0, "wait_after_last_entry_freed: C got ERROR after the RELEASE that freed A's entry");
    query(3, second, -1);
    push(4, OP_RELEASE, second, 1);
    wait_idle(20);
    check(sb.by_code[second][RSP_WAKE] == 1, "wait_after_last_entry_freed: C was not woken");
    fresh(barrier);
  endtask

  task automatic case_wait_behind_walk();
    int sem;
    bit [63:0] waiters [$];
    sem = sem_id(3, 137);
    begin_case("wait_behind_walk");
    fresh(sem);
    waiters.push_back(send(4, OP_WAIT, sem, 1));
    wait_idle(20);
    waiters.push_back(send(4, OP_WAIT, sem, 1));
    wait_idle(20);
    start_log();
    push(4, OP_RELEASE, sem, 3);
    waiters.push_back(send(4, OP_WAIT, sem, 1));
    wait_idle(20);
    logging = 0;
    check_order("wait_behind_walk", 4, waiters, '{RSP_WAKE, RSP_WAKE, RSP_WAKE});
    query(4, sem, 0);
  endtask

  // E's semaphore is left out of the model, which frees B's and C's entries at the RELEASE
  task automatic case_pool_full_during_walk();
    int barrier;
    int sem;
    int elsewhere;
    int late;
    barrier = sem_id(2, 145);
    sem = sem_id(2, 146);
    elsewhere = sem_id(2, 147);
    late = sem_id(2, 148);
    begin_case("pool_full_during_walk");
    check_pool_empty(2);
    fresh(sem);
    fresh(elsewhere);
    fresh(late);
    fresh(sem_id(2, 149));
    fresh(barrier, 0, WAITERS - 3);
    for (int i = 0; i < 3; i++)
      push(4, OP_WAIT, sem, 1);
    push(5, OP_WAIT, elsewhere, 1);
    wait_idle(20);
    error_case(0, OP_WAIT, sem_id(2, 149), 1, 0, ERR_POOL_FULL);
    sb.loose[late] = 1;
    sb.loose_seen.delete();
    push(4, OP_RELEASE, sem, 3);
    push(4, OP_WAIT, sem, 1);
    push(4, OP_WAIT, late, 1);
    wait_loose(1);
    wait_idle(20);
    check(sb.loose_seen.size() == 1 && sb.loose_seen[0].word[31:29] == RSP_ERROR &&
          sb.loose_seen[0].word[15:12] == 4'(ERR_POOL_FULL) && sb.loose_seen[0].word[10:0] == 11'(late),
          $sformatf("pool_full_during_walk: E got %s, expected ERROR POOL_FULL",
                    loose_text()));
    check(sb.by_code[sem][RSP_WAKE] == 3 && sb.by_code[sem][RSP_ERROR] == 0,
          $sformatf("pool_full_during_walk: %0d WAKE and %0d ERROR on A's semaphore, expected 3 and 0 with D parked",
                    sb.by_code[sem][RSP_WAKE], sb.by_code[sem][RSP_ERROR]));
    query(4, sem, -1);
    unloose(late);
    push(4, OP_RELEASE, sem, 1);
    push(5, OP_RELEASE, elsewhere, 1);
    wait_idle(20);
    fresh(barrier);
  endtask

  // the INIT is left out of the model, which has paid B at the RELEASE
  task automatic case_init_with_paid_waiters();
    int sem;
    int acks;
    sem = sem_id(1, 150);
    begin_case("init_with_paid_waiters");
    fresh(sem);
    push(3, OP_WAIT, sem, 1);
    wait_idle(20);
    push(3, OP_WAIT, sem, 1);
    wait_idle(20);
    sb.loose_seen.delete();
    push(3, OP_RELEASE, sem, 2);
    @(posedge core_clk);
    sb.loose[sem] = 1;
    push(3, OP_INIT, sem, 0, 0);
    wait_sent(3);
    sb.loose[sem] = 0;
    wait_loose(1);
    wait_idle(20);
    check(sb.loose_seen.size() == 1 && sb.loose_seen[0].word[31:29] == RSP_ERROR &&
          sb.loose_seen[0].word[15:12] == 4'(ERR_PARKED) && sb.loose_seen[0].word[10:0] == 11'(sem),
          $sformatf("init_with_paid_waiters: INIT behind RELEASE(2) got %s, expected ERROR PARKED",
                    loose_text()));
    check(sb.by_code[sem][RSP_WAKE] == 2, "init_with_paid_waiters: A and B were not both woken");
    acks = sb.by_code[sem][RSP_ACK];
    push(3, OP_INIT, sem, 0, 0);
    wait_idle(20);
    check(sb.by_code[sem][RSP_ACK] == acks + 1, "init_with_paid_waiters: INIT after B's WAKE did not get ACK");
  endtask

  task automatic case_barrier_grant_before_wakes();
    int barrier;
    bit [63:0] arrivals [$];
    barrier = sem_id(0, 151);
    begin_case("barrier_grant_before_wakes");
    fresh(barrier, 0, 3);
    arrivals.push_back(send(5, OP_ARRIVE, barrier));
    wait_idle(20);
    arrivals.push_back(send(5, OP_ARRIVE, barrier));
    wait_idle(20);
    start_log();
    arrivals.push_front(send(5, OP_ARRIVE, barrier));
    wait_idle(20);
    logging = 0;
    check_order("barrier_grant_before_wakes", 5, arrivals, '{RSP_GRANT, RSP_WAKE, RSP_WAKE});
    cycles(100);
    fresh(barrier);
  endtask

  // ACKs for d2d0 queue in a slice's response buffer behind a WAKE for noc0, which has no response
  // credits, when d2d0's link falls. Only one slice holds responses in each trial, because d2d0's
  // link waits for the slowest slice and would hide the others.
  task automatic case_acks_queued_behind_wake();
    localparam int RELEASES = 6;
    int p;
    p = PORT_D2D0;
    begin_case("acks_queued_behind_wake");
    for (int slice = 0; slice < SLICES; slice++) begin
      int waited;
      int released [RELEASES];
      bit [63:0] requests [RELEASES];
      int counts [RELEASES];
      int falls_before;
      int stale;
      int applied;
      bit up_while_held;
      bit in_order;
      longint start;

      waited = sem_id(slice, 180);
      foreach (released[j])
        released[j] = sem_id(slice, 181 + j);
      fresh(waited);
      foreach (released[j])
        fresh(released[j]);
      sb.clear_tallies();

      // noc0's WAKE held in the slice output
      push(0, OP_WAIT, waited, 1);
      wait_idle(20);
      use_up_response_credits(0, waited);
      push(1, OP_RELEASE, waited, 1);
      cycles(30);

      // ACKs queued behind it
      start_log();
      foreach (released[j])
        requests[j] = send(p, OP_RELEASE, released[j], 1, 0, 1);
      wait_sent(p);

      // every RELEASE out of d2d0's request buffer before the fall
      start = cycle;
      while (credits[p] < REQ_CREDITS && cycle - start < 100)
        @(posedge core_clk);
      cycles(10);
      falls_before = falls[p];
      peer_pulse(p, cycle + 2);
      start = cycle;
      while (falls[p] == falls_before && cycle - start < 20)
        @(posedge core_clk);
      check(falls[p] > falls_before, $sformatf("bench: slice %0d, d2d0's link was not up before the pulse", slice));

      // the purge ends long before noc0's credits return
      up_while_held = 0;
      repeat (1700) begin
        @(posedge core_clk);
        if (link_up[p] !== 1'b0)
          up_while_held = 1;
      end
      check(!up_while_held, $sformatf("acks_queued_behind_wake: slice %0d, d2d0_link_up rose while noc0's WAKE had no credit",
                                      slice));
      withhold[0] = 0;
      start = cycle;
      while (!was_up[p] && cycle - start < 2000)
        @(posedge core_clk);
      check(was_up[p], $sformatf("acks_queued_behind_wake: slice %0d, d2d0's link did not come back after noc0's credits",
                                 slice));
      cycles(40);
      wait_idle(20);
      logging = 0;
      check(sb.by_code[waited][RSP_WAKE] == 1, $sformatf("acks_queued_behind_wake: slice %0d, noc0's WAKE did not arrive", slice));
      stale = 0;
      foreach (response_log[k])
        foreach (requests[j])
          if (response_log[k].port == p && response_log[k].word[28:16] == requests[j][44:32])
            stale++;
      check(stale == 0, $sformatf("acks_queued_behind_wake: slice %0d, d2d0 received %0d ACKs to RELEASEs sent before its link fell",
                                  slice, stale));

      // applied RELEASEs, which must be the first ones sent
      sb.loose_seen.delete();
      foreach (released[j]) begin
        sb.loose[released[j]] = 1;
        counts[j] = -1;
        push(1, OP_QUERY, released[j]);
      end
      wait_loose(RELEASES);
      wait_idle(10);
      foreach (sb.loose_seen[k])
        foreach (released[j])
          if (sb.loose_seen[k].request[55:45] == 11'(released[j]) && sb.loose_seen[k].word[31:29] == RSP_COUNT)
            counts[j] = int'($signed(sb.loose_seen[k].word[15:0]));
      applied = 0;
      in_order = 1;
      foreach (counts[j]) begin
        check(counts[j] == 0 || counts[j] == 1, $sformatf("acks_queued_behind_wake: slice %0d, QUERY of semaphore %0d read %0d",
                                                          slice, released[j], counts[j]));
        if (counts[j] == 1) begin
          if (applied < j)
            in_order = 0;
          applied++;
        end
      end
      check(in_order, $sformatf("acks_queued_behind_wake: slice %0d, d2d0's RELEASEs applied out of order (%0d applied)",
                                slice, applied));
      $display("slice %0d: %0d of %0d RELEASEs applied before the fall", slice, applied, RELEASES);
      // fewer held ACKs would all leave before the link could rise, even from a slice that forgot them
      check(applied >= 4, $sformatf("bench: slice %0d applied only %0d RELEASEs before the fall, too few ACKs were held",
                                    slice, applied));
      foreach (released[j])
        unloose(released[j]);
    end
  endtask

  // a request every four cycles keeps every slice clocked for about 1,600 cycles without
  // lowering its req_ready, and a link fall afterwards must still be purged in every slice
  task automatic case_purge_after_sparse_traffic();
    int senders [SLICES] = '{0, 1, 2, 3, 4, 5, PORT_D2D1, PORT_D2D1};
    int sem;
    begin_case("purge_after_sparse_traffic");
    repeat (400) begin
      for (int slice = 0; slice < SLICES; slice++)
        push(senders[slice], OP_QUERY, sem_id(slice, 188));
      cycles(4);
    end
    wait_idle(20);
    link_cycle(PORT_D2D0);
    for (int slice = 0; slice < SLICES; slice++) begin
      sem = sem_id(slice, 188);
      push(PORT_D2D0, OP_RELEASE, sem, 1, 0, 1);
      query(PORT_D2D0, sem, 1);
      push(PORT_D2D0, OP_WAIT, sem, 1);
      wait_idle(20);
    end
  endtask

  task automatic run_review();
    power_on(0);
    case_r1();
    case_r5();
    case_r2();
    case_r3();
    case_r4();
    case_surplus();
    case_surplus_carried();
    case_detach_slots();
    case_detach_neighbour();
    case_reservation();
    case_purge();
    case_purge_overlap();
    case_purge_slices();
    case_purge_in_flight();
    case_r8();
    case_r6();
    case_round_robin();
    case_stale_ack_after_link_fall();
    case_wait_in_flight_at_link_fall();
    case_purge_head_with_waiter_behind();
    case_purge_partly_paid_head();
    case_purge_head_paid_by_release();
    case_link_fall_with_full_buffer();
    case_same_semaphore_one_cycle_apart();
    case_append_then_release();
    case_init_after_detach();
    case_seven_releases_held_passes();
    case_wait_after_last_entry_freed();
    case_wait_behind_walk();
    case_pool_full_during_walk();
    case_init_with_paid_waiters();
    case_barrier_grant_before_wakes();
    case_acks_queued_behind_wake();
    case_purge_after_sparse_traffic();
  endtask

  // return buffer

  // how often the port received an answer with this code to this request
  function automatic int answers(int port, bit [63:0] request, bit [2:0] code);
    int total;
    total = 0;
    foreach (response_log[i])
      if (response_log[i].port == port && response_log[i].word[28:16] == request[44:32] &&
          response_log[i].word[31:29] == code)
        total++;
    return total;
  endfunction

  // each request answered exactly once with its code, and the answers from one slice in the listed order
  function automatic void check_slice_order(string name, int port, bit [63:0] requests [$], bit [2:0] codes [$]);
    int last [SLICES];
    int seen [$];
    foreach (last[s])
      last[s] = -1;
    foreach (requests[k])
      seen.push_back(0);
    foreach (response_log[i])
      if (response_log[i].port == port)
        foreach (requests[k])
          if (response_log[i].word[28:16] == requests[k][44:32]) begin
            int slice;
            slice = int'(requests[k][47:45]);
            seen[k]++;
            check(response_log[i].word[31:29] == codes[k],
                  $sformatf("%s: port %0d got %s for %s, expected %s", name, port, response_text(response_log[i].word),
                            request_text(decode(requests[k])), code_name(codes[k])));
            check(k > last[slice], $sformatf("%s: port %0d got %s for %s at cycle %0d, after the answer to a later request to slice %0d",
                                             name, port, response_text(response_log[i].word), request_text(decode(requests[k])),
                                             response_log[i].cycle, slice));
            last[slice] = k;
          end
    foreach (seen[k])
      check(seen[k] == 1, $sformatf("%s: port %0d answered %s %0d times", name, port, request_text(decode(requests[k])), seen[k]));
  endfunction

  task automatic case_return_rate();
    int span;
    real rate;
    begin_case("every slice returning one response a cycle");
    window_start = cycle + 200;
    window_end = cycle + 2200;
    window_responses = 0;
    foreach (window_port_responses[p])
      window_port_responses[p] = 0;
    foreach (window_slice_responses[s])
      window_slice_responses[s] = 0;
    start_traffic(TRAFFIC_ANSWERED);
    while (cycle < window_end)
      @(posedge core_clk);
    stop_traffic();
    wait_idle(20);
    span = int'(window_end - window_start);
    rate = real'(window_responses) / real'(span);
    $display("responses per cycle %0.3f over %0d cycles", rate, span);
    check(rate >= 7.9995, $sformatf("return rate: %0.3f responses a cycle, expected 8.0", rate));
    foreach (window_slice_responses[s])
      check(window_slice_responses[s] >= span - 1, $sformatf("return rate: slice %0d returned %0d responses in %0d cycles",
                                                              s, window_slice_responses[s], span));
    foreach (window_port_responses[p])
      check(window_port_responses[p] >= span - 1, $sformatf("return rate: port %0d took %0d responses in %0d cycles",
                                                             p, window_port_responses[p], span));
    window_end = 0;
  endtask

  // The ACKs of one combined RELEASE share a slice's return buffer entry. Ports with credits must take
  // theirs at once, because a neighbour may hold its credits back for as long as it likes.
  task automatic case_multicast_in_parts();
    int held [3] = '{2, 5, PORT_D2D1};
    int taking [2] = '{0, 3};
    int streams [3] = '{1, 4, PORT_D2D0};
    int trial_slices [2] = '{3, 6};
    begin_case("combined RELEASE acknowledged in parts while three of its ports have no response credit");
    foreach (trial_slices[t]) begin
      int slice;
      int sem;
      bit [63:0] acks [PORTS];
      bit [63:0] queries [PORTS];
      bit [63:0] others [$];
      int other_ports [$];
      int delivered;
      slice = trial_slices[t];
      sem = sem_id(slice, 40);
      fresh(sem);
      foreach (held[i])
        use_up_response_credits(held[i], sem_id((slice + 1) % SLICES, 252));
      start_log();

      // the combined RELEASE, a QUERY behind each held ACK, and traffic to the other slices
      foreach (held[i])
        acks[held[i]] = send(held[i], OP_RELEASE, sem, 1, 0, 1);
      foreach (taking[i])
        acks[taking[i]] = send(taking[i], OP_RELEASE, sem, 1, 0, 1);
      foreach (held[i])
        queries[held[i]] = send(held[i], OP_QUERY, sem);
      foreach (taking[i])
        for (int j = 0; j < 8; j++) begin
          others.push_back(send(taking[i], OP_QUERY, sem_id((slice + 1 + j % 7) % SLICES, 41)));
          other_ports.push_back(taking[i]);
        end
      foreach (streams[i])
        for (int j = 0; j < 40; j++) begin
          others.push_back(send(streams[i], OP_QUERY, sem_id((slice + 1 + i) % SLICES, 42 + j % 4)));
          other_ports.push_back(streams[i]);
        end
      cycles(70);

      // one combined request takes every RELEASE from its buffer in the same cycle, and its ACKs
      // reach the ports with credits from one return buffer entry in the same cycle
      begin
        string cycles_seen;
        bit together;
        cycles_seen = "";
        together = left_buffer(held[0], acks[held[0]]) >= 0;
        foreach (held[i]) begin
          cycles_seen = {cycles_seen, $sformatf(" %0d", left_buffer(held[i], acks[held[i]]))};
          together &= left_buffer(held[i], acks[held[i]]) == left_buffer(held[0], acks[held[0]]);
        end
        foreach (taking[i]) begin
          cycles_seen = {cycles_seen, $sformatf(" %0d", left_buffer(taking[i], acks[taking[i]]))};
          together &= left_buffer(taking[i], acks[taking[i]]) == left_buffer(held[0], acks[held[0]]);
        end
        check(together, $sformatf("multicast in parts: the RELEASEs of noc2, noc5, d2d1, noc0 and noc3 left their buffers in cycles%s, not together as one combined request",
                                  cycles_seen));
        check(answered_at(taking[0], acks[taking[0]], RSP_ACK) >= 0 &&
              answered_at(taking[0], acks[taking[0]], RSP_ACK) == answered_at(taking[1], acks[taking[1]], RSP_ACK),
              $sformatf("multicast in parts: noc0 and noc3 got the ACK of the combined RELEASE in cycles %0d and %0d, not together",
                        answered_at(taking[0], acks[taking[0]], RSP_ACK), answered_at(taking[1], acks[taking[1]], RSP_ACK)));
      end

      foreach (taking[i])
        check(answers(taking[i], acks[taking[i]], RSP_ACK) == 1,
              $sformatf("multicast in parts: port %0d did not get its ACK while ports without credit waited for theirs", taking[i]));
      delivered = 0;
      foreach (others[j])
        delivered += answers(other_ports[j], others[j], RSP_COUNT);
      check(delivered == others.size(), $sformatf("multicast in parts: the other slices answered %0d of %0d QUERYs meanwhile",
                                                  delivered, others.size()));

      // credits come back one port at a time, and each QUERY answers after its port's ACK
      foreach (held[i]) begin
        check(answers(held[i], acks[held[i]], RSP_ACK) == 0, $sformatf("bench: port %0d got its ACK without a credit", held[i]));
        withhold[held[i]] = 0;
        cycles(30);
        check(answers(held[i], acks[held[i]], RSP_ACK) == 1,
              $sformatf("multicast in parts: port %0d did not get its ACK once its credits came back", held[i]));
      end
      wait_idle(20);
      logging = 0;
      foreach (held[i])
        check(answers(held[i], queries[held[i]], RSP_COUNT) == 1, $sformatf("multicast in parts: port %0d's QUERY answered %0d times",
                                                                             held[i], answers(held[i], queries[held[i]], RSP_COUNT)));
      query(0, sem, 5);
    end
  endtask

  // every answer from a slice to a port with one credit waits for that credit in the slice's entry
  task automatic case_single_credit();
    localparam int ROUNDS = 4;
    int p;
    bit [63:0] waits [SLICES];
    bit [63:0] requests [$];
    bit [2:0] codes [$];
    bit [63:0] shared [$];
    p = 4;
    begin_case("a neighbour with one response credit taking answers from every slice");
    allowance[p] = 1;
    random_delay[p] = 1;
    link_cycle(p);
    for (int s = 0; s < SLICES; s++) begin
      fresh(sem_id(s, 50));
      fresh(sem_id(s, 51));
      fresh(sem_id(s, 52), 1000);
      fresh(sem_id(s, 53));
    end
    start_log();

    // for each slice in turn: a WAIT that parks, QUERY, RELEASE with ACK, QUERY and a granted WAIT
    for (int round = 0; round < ROUNDS; round++)
      for (int step = 0; step < 5; step++)
        for (int s = 0; s < SLICES; s++)
          case (step)
            0: waits[s] = send(p, OP_WAIT, sem_id(s, 50), 1);
            1: begin
              requests.push_back(send(p, OP_QUERY, sem_id(s, 51)));
              codes.push_back(RSP_COUNT);
            end
            2: begin
              requests.push_back(send(p, OP_RELEASE, sem_id(s, 50), 1, 0, 1));
              codes.push_back(RSP_ACK);
              requests.push_back(waits[s]);
              codes.push_back(RSP_WAKE);
            end
            3: begin
              requests.push_back(send(p, OP_QUERY, sem_id(s, 50)));
              codes.push_back(RSP_COUNT);
            end
            default: begin
              requests.push_back(send(p, OP_WAIT, sem_id(s, 52), 1));
              codes.push_back(RSP_GRANT);
            end
          endcase
    for (int q = 0; q < PORTS; q++)
      if (q != p)
        for (int j = 0; j < 40; j++)
          push(q, OP_QUERY, sem_id((q + j) % SLICES, 54));
    wait_idle(40);
    check_slice_order("single credit", p, requests, codes);

    // combined RELEASEs with ACK from this port and two ports with credits, to every slice at once
    response_log.delete();
    sb.clear_tallies();
    for (int s = 0; s < SLICES; s++) begin
      shared.push_back(send(p, OP_RELEASE, sem_id(s, 53), 1, 0, 1));
      push(0, OP_RELEASE, sem_id(s, 53), 1, 0, 1);
      push(1, OP_RELEASE, sem_id(s, 53), 1, 0, 1);
    end
    wait_idle(40);
    logging = 0;
    codes.delete();
    foreach (shared[k])
      codes.push_back(RSP_ACK);
    check_slice_order("single credit, combined RELEASEs", p, shared, codes);
    for (int s = 0; s < SLICES; s++) begin
      check(sb.by_code[sem_id(s, 53)][RSP_ACK] == 3, $sformatf("single credit: %0d of 3 ACKs for the combined RELEASE of slice %0d",
                                                            sb.by_code[sem_id(s, 53)][RSP_ACK], s));
      query(0, sem_id(s, 50), 0);
      query(0, sem_id(s, 52), 1000 - ROUNDS);
      query(0, sem_id(s, 53), 3);
    end

    allowance[p] = 8;
    random_delay[p] = 0;
    link_cycle(p);
  endtask

  // d2d1's link falls while a WAKE and a combined ACK for it leave slice 5, wait in its return buffer
  // entry for a credit, are granted as a credit comes back, or sit in the egress register
  task automatic case_link_fall_around_response();
    int first [3] = '{1, 8, 1};
    int last [3] = '{16, 40, 6};
    begin_case("d2d1's link falling around a response to it");
    for (int variant = 0; variant < 3; variant++)
      for (int offset = first[variant]; offset <= last[variant]; offset += variant == 1 ? 4 : 1)
        link_fall_trial(variant, offset);
  endtask

  // variant 0: d2d1 has credits, 1: it has none, 2: its credits come back `offset` cycles before the fall
  task automatic link_fall_trial(int variant, int offset);
    int p;
    int slice;
    int parked;
    int shared;
    bit [63:0] wait_word;
    bit [63:0] own_release;
    bit [63:0] partner;
    longint fell;
    int falls_before;
    int counts [2];
    bit woken;
    bit acked;
    p = PORT_D2D1;
    slice = 5;
    parked = sem_id(slice, 60);
    shared = sem_id(slice, 61);
    fresh(parked);
    fresh(shared);
    sb.loose[parked] = 1;
    sb.loose[shared] = 1;
    sb.loose_seen.delete();
    wait_word = send(p, OP_WAIT, parked, 1);
    push(p, OP_QUERY, parked);
    wait_loose(1);
    wait_idle(20);
    check(sb.loose_seen.size() == 1 && sb.loose_seen[0].word[31:29] == RSP_COUNT && sb.loose_seen[0].word[15:0] == 16'hFFFF,
          $sformatf("link fall trial: d2d1's WAIT did not park (%s)", loose_text()));
    if (variant > 0)
      use_up_response_credits(p, sem_id((slice + 1) % SLICES, 252));
    start_log();
    sb.loose_seen.delete();

    partner = send(0, OP_RELEASE, shared, 1, 0, 1);
    own_release = send(p, OP_RELEASE, shared, 1, 0, 1);
    push(1, OP_RELEASE, parked, 1);
    for (int i = 0; i < 4; i++) begin
      push(0, OP_QUERY, sem_id(slice, 62 + i));
      push(1, OP_QUERY, sem_id((slice + 1 + i) % SLICES, 62));
    end
    wait_sent(p);
    falls_before = falls[p];
    if (variant == 2) begin
      cycles(30);
      withhold[p] = 0;
      peer_pulse(p, cycle + offset);
    end else
      peer_pulse(p, last_sent[p] + offset);
    withhold[p] = 0;
    cycles(2);
    check(falls[p] == falls_before + 1, "bench: d2d1's link did not fall once");
    fell = last_fall[p];
    while (!was_up[p] && cycle - fell < 4000)
      @(posedge core_clk);
    check(was_up[p], "link fall trial: d2d1's link did not come back");
    cycles(40);
    wait_idle(20);
    logging = 0;

    // nothing sent before the fall reaches d2d1 afterwards, and noc0 takes its part of the shared ACK
    woken = 0;
    acked = 0;
    foreach (response_log[i])
      if (response_log[i].port == p) begin
        check(response_log[i].cycle <= fell, $sformatf("link fall trial %0d/%0d: d2d1 got %s at cycle %0d, after its link fell at cycle %0d",
                                                        variant, offset, response_text(response_log[i].word),
                                                        response_log[i].cycle, fell));
        if (response_log[i].word[28:16] == wait_word[44:32])
          woken = 1;
        if (response_log[i].word[28:16] == own_release[44:32])
          acked = 1;
      end
    check(answers(0, partner, RSP_ACK) == 1, $sformatf("link fall trial %0d/%0d: noc0 got its ACK of the shared RELEASE %0d times",
                                                       variant, offset, answers(0, partner, RSP_ACK)));

    // the counts show which of d2d1's requests applied
    sb.loose_seen.delete();
    push(2, OP_QUERY, parked);
    push(2, OP_QUERY, shared);
    wait_loose(2);
    wait_idle(10);
    counts = '{-100, -100};
    foreach (sb.loose_seen[i])
      if (sb.loose_seen[i].word[31:29] == RSP_COUNT)
        counts[sb.loose_seen[i].request[55:45] == 11'(parked) ? 0 : 1] = int'($signed(sb.loose_seen[i].word[15:0]));
    $display("link fall trial %0d/%0d: fell at cycle %0d, WAKE %0s, ACK %0s, counts %0d and %0d", variant, offset, fell,
             woken ? "delivered" : "not delivered", acked ? "delivered" : "not delivered", counts[0], counts[1]);
    check(counts[0] == 0 || (counts[0] == 1 && !woken), $sformatf("link fall trial %0d/%0d: parked semaphore reads %0d",
                                                                   variant, offset, counts[0]));
    check(counts[1] == 2 || (counts[1] == 1 && !acked), $sformatf("link fall trial %0d/%0d: shared semaphore reads %0d",
                                                                   variant, offset, counts[1]));
    unloose(parked);
    unloose(shared);
  endtask

  task automatic run_return_buffer();
    power_on(0);
    case_return_rate();
    case_multicast_in_parts();
    case_single_credit();
    case_link_fall_around_response();
  endtask

  // resets and links

  task automatic run_resets();
    bit [31:0] data;
    bit [1:0] resp;
    power_on(0);
    check_link_rise_time();

    begin_case("core reset alone in mid-traffic");
    push(2, 3'd5, 7, 1);
    push(3, OP_WAIT, 8, 0);
    wait_idle(10);
    cycles(20);
    read_expect(REG_ERR_COUNT, 32'd2);
    read_expect(REG_ERR_INFO, 32'h8000_0000, 32'h8000_0000);
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(300);
    read_expect(REG_OPS, 32'h0, 32'h0);
    start_core_reset();
    cycles(12);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_STATUS, 32'h0, 32'h0000_FF01);
    read_expect(REG_ERR_INFO, 32'h0, 32'h0, SLVERR);
    read_expect(REG_OPS, 32'h0, 32'h0, SLVERR);
    read_expect(REG_MBIST_FAIL, 32'h0, 32'h0, SLVERR);
    write_expect(REG_ERR_CLEAR, 32'h1, SLVERR);
    cycles(8);
    end_core_reset();
    cycles(8);
    read_expect(REG_ERR_COUNT, 32'h0, 32'h0, SLVERR);
    read_expect(REG_STATUS, 32'h0, 32'h0000_0001);
    for (int p = 0; p < PORTS; p++)
      push(p, OP_QUERY, sem_id(p, 5));
    check_link_rise_time();
    wait_idle(20);
    for (int p = 0; p < PORTS; p++)
      check(last_sent[p] - rise_cycle[p] <= 3,
            $sformatf("port %0d: first request after core reset sent %0d cycles after the link rose", p, last_sent[p] - rise_cycle[p]));
    for (int p = 0; p < PORTS; p++)
      read_expect(REG_OPS + 12'(4 * p), 32'h1);
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
    read_expect(REG_ERR_COUNT, 32'h0);
    read_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000);
    read_expect(REG_WAKE_COUNT, 32'h0);
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(300);
    stop_traffic();
    drain_parked();

    begin_case("register reset alone in mid-traffic");
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(100);
    off_edge();
    reg_rst_n = 1'b0;
    cycles(10);
    axi_queue.push_back('{0, REG_ID, 32'h0});
    cycles(40);
    check(ar_open && !axi_done, "AXI read accepted during register reset");
    wait_axi_edge();
    #(period_ns / 4.0);
    reg_rst_n = 1'b1;
    while (!axi_done)
      @(posedge core_clk);
    axi_done = 0;
    check(axi_result_resp == OKAY && axi_result == ID_VALUE,
          $sformatf("read waiting through register reset gave 0x%08h, %0d", axi_result, axi_result_resp));
    $display("waiting read accepted at the %0d-th reg_clk edge after the register reset ended", accept_after_release);
    check(accept_after_release <= 4,
          "read waiting through register reset accepted later than the first reg_clk cycle after the synchroniser");
    cycles(100);
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
    off_edge();
    reg_rst_n = 1'b0;
    cycles(20);
    wait_axi_edge();
    #(period_ns / 4.0);
    reg_rst_n = 1'b1;
    cycles(6);
    read_expect(REG_ID, ID_VALUE);
    $display("read issued three reg_clk cycles after a register reset accepted after %0d reg_clk edges", axi_accept_edge);
    check(axi_accept_edge <= 2, "read issued after a register reset accepted late");
    for (int delay = 0; delay < 4; delay++) begin
      case_register_reset_access(0, delay);
      case_register_reset_access(1, delay);
    end
    stop_traffic();
    drain_parked();
    read_expect(REG_ERR_COUNT, 32'h0);

    case_short_core_reset(1);
    case_short_core_reset(2);
  endtask

  task automatic wait_axi_edge();
    @(posedge core_clk);
    while (reg_clk_en)
      @(posedge core_clk);
  endtask

  // reg_rst_n falls just after a reg_clk edge, and a read or a write is raised for the edge that
  // comes `delay` reg_clk edges later
  task automatic case_register_reset_access(bit write, int delay);
    string name;
    longint released;
    if (write)
      name = $sformatf("register_reset_write_%0d", delay);
    else
      name = $sformatf("register_reset_read_%0d", delay);
    begin_case(name);
    while (axi_busy || axi_queue.size() > 0)
      @(posedge core_clk);
    axi_done = 0;
    do
      @(posedge core_clk);
    while (!reg_clk_en);
    #(period_ns / 4.0);
    reg_rst_n = 1'b0;
    ready_in_reset = 0;
    taken_in_reset = 0;
    accept_after_release = -1;
    repeat (delay) begin
      @(posedge core_clk);
      while (!reg_clk_en)
        @(posedge core_clk);
    end
    axi_queue.push_back('{write, write ? REG_ERR_CLEAR : REG_ID, 32'h1});
    cycles(20);
    off_edge();
    reg_rst_n = 1'b1;
    released = cycle;
    while (!axi_done && cycle - released < 200)
      @(posedge core_clk);

    check(ready_in_reset == 0, $sformatf("%s: a ready output high at %0d reg_clk edges with reg_rst_n low", name, ready_in_reset));
    check(taken_in_reset == 0, $sformatf("%s: the access was taken at a reg_clk edge with reg_rst_n low", name));
    check(axi_done, $sformatf("%s: the access was not answered within 200 cycles of the reset ending", name));
    if (axi_done) begin
      axi_done = 0;
      check(axi_result_resp == OKAY && (write || axi_result == ID_VALUE),
            $sformatf("%s: answered 0x%08h with response %0d", name, axi_result, axi_result_resp));
      check(accept_after_release >= 0 && accept_after_release <= 4,
            $sformatf("%s: taken %0d reg_clk edges after the reset ended, expected at most 4", name, accept_after_release));
    end else begin
      axi_queue.delete();
      axi_busy = 0;
      {aw_open, w_open, ar_open, b_open, r_open} = '0;
      {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '0;
      {handshake_aw, handshake_w, handshake_ar, handshake_b, handshake_r} = '0;
      axi_wait_edges = 0;
    end
    cycles(10);
    read_expect(REG_ID, ID_VALUE);
  endtask

  // core_rst_n low at one or two rising edges of core_clk in mid-traffic. The links must fall, stay
  // low through the clear, and rise once.
  task automatic case_short_core_reset(int edges);
    string name;
    int rises_before [PORTS];
    name = $sformatf("core_reset_of_%0d_edges", edges);
    begin_case(name);
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(300);
    foreach (rises_before[p])
      rises_before[p] = link_rises[p];
    start_core_reset();
    cycles(edges - 1);
    end_core_reset();
    while (cycle - core_release_at < 2000)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      check(link_rises[p] - rises_before[p] == 1 && link_high[p],
            $sformatf("%s: port %0d link_up rose %0d times in 2,000 cycles after the reset, expected once", name, p,
                      link_rises[p] - rises_before[p]));
      check(link_rise_at[p] - core_release_at >= 128 && link_rise_at[p] - core_release_at <= 160,
            $sformatf("%s: port %0d link_up last rose %0d cycles after the reset ended, expected 128 to 160", name, p,
                      link_rise_at[p] - core_release_at));
    end
    wait_links();
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(200);
    stop_traffic();
    drain_parked();
  endtask

  // the wakeups go to noc2, which returns no response credit until each stream has stalled. Six
  // release walks in the walk queue at once give a pass in every cycle.
  task automatic wake_fifo_streams(int slice);
    int single;
    int walked [6];
    int wakes;
    single = sem_id(slice, 117);
    foreach (walked[k])
      walked[k] = sem_id(slice, 110 + k);
    sb.clear_tallies();
    for (int i = 0; i < 60; i++) begin
      push(2, OP_WAIT, single, 1);
      push(2, OP_WAIT, walked[i % 6], 1);
    end
    settle_ports();
    withhold[2] = 1;
    for (int i = 0; i < 60; i++)
      push(0, OP_RELEASE, single, 1);
    cycles(200);
    withhold[2] = 0;
    wait_idle(20);
    withhold[2] = 1;
    foreach (walked[k])
      push(1, OP_RELEASE, walked[k], 10, 0, 1);
    cycles(200);
    withhold[2] = 0;
    wait_idle(20);
    wakes = 0;
    foreach (walked[k])
      wakes += sb.by_code[walked[k]][RSP_WAKE];
    check(sb.by_code[single][RSP_WAKE] == 60 && wakes == 60,
          $sformatf("slice %0d: %0d and %0d of 60 wakeups for noc2 arrived", slice, sb.by_code[single][RSP_WAKE], wakes));
  endtask

  task automatic run_link();
    bit [31:0] data;
    bit [1:0] resp;
    longint sent_before;
    int open_ports [5] = '{0, 1, 4, 6, 7};
    allowance[0] = 1;
    allowance[1] = 31;
    allowance[4] = 3;
    power_on(0);

    begin_case("peer_up falls on noc3 and d2d1 in mid-traffic");
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(200);
    peer_ctl[3] = 0;
    junk_credit[3] = 1;
    cycles(60);
    axi_read(REG_STATUS, data, resp);
    check(resp == OKAY && data[11] == 1'b0 && data[8] == 1'b1, $sformatf("STATUS 0x%08h with noc3 down", data));
    new_epoch(3);
    junk_credit[3] = 0;
    peer_ctl[3] = 1;
    cycles(150);
    peer_ctl[PORT_D2D1] = 0;
    cycles(15);
    new_epoch(PORT_D2D1);
    peer_ctl[PORT_D2D1] = 1;
    cycles(150);

    begin_case("neighbour withholds response credits");
    withhold[2] = 1;
    cycles(300);
    withhold[2] = 0;
    return_delay[PORT_D2D0] = 9;
    cycles(300);
    return_delay[PORT_D2D0] = 1;

    begin_case("wakeups held back by a neighbour without response credits, in every slice");
    stop_traffic();
    drain_parked();
    settle_forgotten();
    for (int i = 0; i < 40; i++)
      for (int slice = 0; slice < SLICES; slice++) begin
        push(2, OP_WAIT, sem_id(slice, 120), 1);
        if (i < 24)
          push(5, OP_WAIT, sem_id(slice, 119), 1);
      end
    wait_idle(20);
    withhold[2] = 1;
    for (int slice = 0; slice < SLICES; slice++)
      push(open_ports[slice % 5], OP_RELEASE, sem_id(slice, 120), 40, 0, 1);
    for (int i = 0; i < 24; i++)
      for (int slice = 0; slice < SLICES; slice++)
        push(open_ports[(i + slice) % 5], OP_RELEASE, sem_id(slice, 119), 1, 0, i % 2);
    for (int i = 0; i < 8; i++)
      push(i == 2 ? 4 : i, OP_QUERY, sem_id(3, 121 + i));
    cycles(400);
    withhold[2] = 0;
    wait_idle(20);
    for (int slice = 0; slice < SLICES; slice++) begin
      check(sb.by_code[sem_id(slice, 119)][RSP_WAKE] == 24, $sformatf("slice %0d: the wakeups for noc5 did not all arrive", slice));
      check(sb.by_code[sem_id(slice, 120)][RSP_WAKE] == 40, $sformatf("slice %0d: %0d of 40 wakeups for noc2 arrived",
                                                                      slice, sb.by_code[sem_id(slice, 120)][RSP_WAKE]));
    end

    begin_case("wakeups from single releases for a neighbour without response credits, in every slice");
    for (int i = 0; i < 40; i++)
      for (int slice = 0; slice < SLICES; slice++)
        push(2, OP_WAIT, sem_id(slice, 118), 1);
    wait_idle(20);
    withhold[2] = 1;
    for (int i = 0; i < 40; i++)
      for (int slice = 0; slice < SLICES; slice++)
        push(open_ports[(i + slice) % 5], OP_RELEASE, sem_id(slice, 118), 1, 0, (i + slice) % 3 == 0);
    cycles(400);
    withhold[2] = 0;
    wait_idle(20);
    for (int slice = 0; slice < SLICES; slice++)
      check(sb.by_code[sem_id(slice, 118)][RSP_WAKE] == 40, $sformatf("slice %0d: %0d of 40 wakeups for noc2 arrived",
                                                                      slice, sb.by_code[sem_id(slice, 118)][RSP_WAKE]));

    begin_case("a stream of single releases, then six release walks, into each slice's wakeup FIFO held full");
    for (int slice = 0; slice < SLICES; slice++)
      wake_fifo_streams(slice);
    start_traffic(TRAFFIC_DIAGONAL);
    cycles(100);

    begin_case("credits at link rise");
    peer_ctl[5] = 0;
    cycles(10);
    new_epoch(5);
    withhold[5] = 1;
    peer_ctl[5] = 1;
    while (!was_up[5])
      @(posedge core_clk);
    sent_before = accepted[5];
    cycles(52);
    check(accepted[5] - sent_before >= 8, "credits at link rise: noc5 could not use its request credits");
    withhold[5] = 0;
    cycles(200);
    stop_traffic();
    drain_parked();
    settle_forgotten();
    for (int p = 0; p < PORTS; p++)
      check(falls[p] == (p == 3 || p == 5 || p == PORT_D2D1 ? 1 : 0), $sformatf("port %0d link fell %0d times", p, falls[p]));
  endtask

  // errors and registers

  task automatic error_case(int port, bit [2:0] op, int sem, int amount, int target, int cause);
    int earlier;
    earlier = sb.by_code[sem][RSP_ERROR];
    push(port, op, sem, amount, target, op == OP_RELEASE);
    wait_idle(20);
    check(sb.by_code[sem][RSP_ERROR] == earlier + 1, $sformatf("%s on %0d: no ERROR", op_name(op), sem));
    check(sb.last_error_cause(sem) == cause, $sformatf("%s on %0d: cause %0d, expected %0d", op_name(op), sem,
                                                       sb.last_error_cause(sem), cause));
  endtask

  task automatic run_errors();
    int sem;
    int barrier;
    power_on(0);

    begin_case("identification, status and decode errors");
    read_expect(REG_ID, ID_VALUE);
    write_expect(REG_ID, 32'h1234_5678);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
    read_expect(12'h044, 32'h0, 32'h0, DECERR);
    read_expect(12'h080, 32'h0, 32'h0, DECERR);
    read_expect(12'hFFC, 32'h0, 32'h0, DECERR);
    write_expect(12'h100, 32'h1, DECERR);
    write_expect(REG_MBIST_CTRL, 32'h1);
    cycles(50);
    read_expect(REG_STATUS, 32'h0000_FF01, STATUS_MASK);
    write_expect(REG_ERR_CLEAR, 32'h0);
    read_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000);
    read_expect(REG_ERR_COUNT, 32'h0);

    begin_case("OPCODE and the error log");
    error_case(2, 3'd5, 77, 0, 0, ERR_OPCODE);
    cycles(20);
    read_expect(REG_ERR_INFO, {1'b1, 11'd0, 4'(ERR_OPCODE), 1'b0, 3'd2, 1'b0, 11'd77}, ERR_INFO_MASK);
    read_expect(REG_ERR_COUNT, 32'd1);
    error_case(3, 3'd6, 78, 0, 0, ERR_OPCODE);
    error_case(PORT_D2D1, 3'd7, 79, 0, 0, ERR_OPCODE);
    cycles(20);
    read_expect(REG_ERR_INFO, {1'b1, 11'd0, 4'(ERR_OPCODE), 1'b0, 3'd2, 1'b0, 11'd77}, ERR_INFO_MASK);
    read_expect(REG_ERR_COUNT, 32'd3);
    write_expect(REG_ERR_CLEAR, 32'h0);
    errors_before_clear = sb.errors_total();
    read_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000);
    read_expect(REG_ERR_COUNT, 32'h0);
    error_case(PORT_D2D1, 3'd7, 2047, 0, 0, ERR_OPCODE);
    cycles(20);
    read_expect(REG_ERR_INFO, {1'b1, 11'd0, 4'(ERR_OPCODE), 1'b0, 3'd7, 1'b0, 11'd2047}, ERR_INFO_MASK);

    begin_case("AMOUNT and KIND");
    sem = sem_id(1, 20);
    error_case(0, OP_WAIT, sem, 0, 0, ERR_AMOUNT);
    error_case(0, OP_RELEASE, sem, 0, 0, ERR_AMOUNT);
    error_case(0, OP_WAIT, sem, 32768, 0, ERR_AMOUNT);
    error_case(0, OP_RELEASE, sem, 65535, 0, ERR_AMOUNT);
    error_case(1, OP_ARRIVE, sem, 0, 0, ERR_KIND);
    barrier = sem_id(1, 21);
    push(1, OP_INIT, barrier, 0, 4);
    wait_idle(20);
    error_case(1, OP_WAIT, barrier, 1, 0, ERR_KIND);
    error_case(1, OP_RELEASE, barrier, 1, 0, ERR_KIND);
    query(1, barrier, 0);
    push(1, OP_INIT, barrier, 0, 0);
    wait_idle(20);

    begin_case("OVERFLOW");
    sem = sem_id(2, 22);
    push(2, OP_INIT, sem, 32767, 0);
    wait_idle(20);
    error_case(2, OP_RELEASE, sem, 1, 0, ERR_OVERFLOW);
    query(2, sem, 32767);
    push(2, OP_WAIT, sem, 32767);
    wait_idle(20);
    query(2, sem, 0);
    push(2, OP_WAIT, sem, 32767);
    wait_idle(20);
    error_case(2, OP_WAIT, sem, 2, 0, ERR_OVERFLOW);
    push(2, OP_WAIT, sem, 1);
    wait_idle(20);
    query(2, sem, -32768);
    push(3, OP_RELEASE, sem, 32767, 0, 1);
    wait_idle(30);
    query(2, sem, -1);
    push(3, OP_RELEASE, sem, 1, 0, 1);
    wait_idle(30);
    check(sb.by_code[sem][RSP_WAKE] == 2, "OVERFLOW: the two waiters were not woken");
    query(2, sem, 0);

    begin_case("combined releases that would overflow");
    sem = sem_id(2, 23);
    push(2, OP_INIT, sem, 32760, 0);
    wait_idle(20);
    sb.loose[sem] = 1;
    sb.loose_seen.delete();
    for (int p = 0; p < 6; p++)
      push(p, OP_RELEASE, sem, 2, 0, 1);
    wait_loose(6);
    wait_idle(20);
    sb.loose[sem] = 0;
    begin
      int acks;
      int refused;
      acks = 0;
      refused = 0;
      foreach (sb.loose_seen[i]) begin
        bit [31:0] word;
        word = sb.loose_seen[i].word;
        if (word[31:29] == RSP_ACK && word[15:0] == 16'(sem))
          acks++;
        else if (word[31:29] == RSP_ERROR && word[15:12] == 4'(ERR_OVERFLOW) && word[10:0] == 11'(sem))
          refused++;
        else
          fail($sformatf("combined overflow: unexpected response %s", response_text(word)));
      end
      check(acks + refused == 6 && acks <= 3, $sformatf("combined overflow: %0d ACK and %0d ERROR", acks, refused));
      $display("combined overflow: %0d ACK and %0d ERROR OVERFLOW", acks, refused);
      sb.model.count[sem] = 32760 + 2 * acks;
    end
    query(2, sem, sb.model.count[sem]);

    begin_case("combined releases paying waiters on several ports");
    sem = sem_id(3, 24);
    for (int p = 0; p < 8; p++) begin
      push(p, OP_WAIT, sem, 1);
      wait_idle(10);
    end
    for (int p = 0; p < 6; p++)
      push(p, OP_RELEASE, sem, 1, 0, p % 2);
    wait_idle(30);
    check(sb.by_code[sem][RSP_WAKE] == 6, $sformatf("combined: %0d wakeups, expected 6", sb.by_code[sem][RSP_WAKE]));
    query(3, sem, -2);
    for (int p = 0; p < 5; p++)
      push(p, OP_RELEASE, sem, p == 4 ? 0 : 1, 0, 1);
    wait_idle(30);
    query(3, sem, 2);

    begin_case("every slice's pool filled at once and paid out by one release each");
    for (int i = 0; i < 128; i++)
      for (int slice = 0; slice < SLICES; slice++)
        push((slice + i) % PORTS, OP_WAIT, sem_id(slice, 210), 1);
    wait_idle(30);
    for (int slice = 0; slice < SLICES; slice++)
      push(slice, OP_WAIT, sem_id(slice, 211), 1);
    wait_idle(20);
    for (int slice = 0; slice < SLICES; slice++) begin
      check(sb.last_error_cause(sem_id(slice, 211)) == ERR_POOL_FULL, $sformatf("slice %0d: no POOL_FULL", slice));
      push((slice + 3) % PORTS, OP_RELEASE, sem_id(slice, 210), 128, 0, 1);
    end
    wait_idle(40);
    for (int slice = 0; slice < SLICES; slice++)
      check(sb.by_code[sem_id(slice, 210)][RSP_WAKE] == 128, $sformatf("slice %0d: %0d of 128 woken", slice,
                                                                       sb.by_code[sem_id(slice, 210)][RSP_WAKE]));

    begin_case("barriers of one and two arrivals completing in every slice, alone and above 100 parked WAITs");
    for (int slice = 0; slice < SLICES; slice++) begin
      push(slice, OP_INIT, sem_id(slice, 214), 0, 2);
      push(slice, OP_INIT, sem_id(slice, 215), 0, 3);
    end
    wait_idle(20);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int i = 0; i < 100; i++)
          for (int slice = 0; slice < SLICES; slice++)
            push((slice + i) % PORTS, OP_WAIT, sem_id(slice, 213), 1);
        wait_idle(20);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        push(slice, OP_ARRIVE, sem_id(slice, 214));
        push(slice, OP_ARRIVE, sem_id(slice, 215));
        push(slice, OP_ARRIVE, sem_id(slice, 215));
        push(slice, OP_ARRIVE, sem_id(slice, 214));
        push(slice, OP_ARRIVE, sem_id(slice, 215));
      end
      wait_idle(20);
      cycles(100);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      check(sb.by_code[sem_id(slice, 214)][RSP_WAKE] == 2 && sb.by_code[sem_id(slice, 215)][RSP_WAKE] == 4,
            $sformatf("slice %0d: barriers gave %0d and %0d wakeups, expected 2 and 4", slice,
                      sb.by_code[sem_id(slice, 214)][RSP_WAKE], sb.by_code[sem_id(slice, 215)][RSP_WAKE]));
      push(slice, OP_RELEASE, sem_id(slice, 213), 100, 0, 1);
      push(slice, OP_INIT, sem_id(slice, 214), 0, 0);
      push(slice, OP_INIT, sem_id(slice, 215), 0, 0);
    end
    wait_idle(30);
    for (int slice = 0; slice < SLICES; slice++)
      check(sb.by_code[sem_id(slice, 213)][RSP_WAKE] == 100, $sformatf("slice %0d: not every WAIT woken", slice));

    begin_case("combined releases beside an out-of-range amount on each port");
    for (int bad = 0; bad < PORTS; bad++) begin
      sem = sem_id(bad, 212);
      push(bad, OP_WAIT, sem, 3);
      wait_idle(10);
      for (int p = 0; p < PORTS; p++)
        push(p, OP_RELEASE, sem, p == bad ? (bad % 2 ? 32768 + 4096 * bad : 0) : 1, 0, 1);
      wait_idle(20);
      check(sb.by_code[sem][RSP_ERROR] == 1 && sb.by_code[sem][RSP_ACK] == 7 && sb.by_code[sem][RSP_WAKE] == 1,
            $sformatf("port %0d out of range: %0d ERROR, %0d ACK, %0d WAKE", bad, sb.by_code[sem][RSP_ERROR],
                      sb.by_code[sem][RSP_ACK], sb.by_code[sem][RSP_WAKE]));
      query(bad, sem, 4);
    end

    begin_case("POOL_FULL with and without a reservation");
    pool_holds(4, 128);
    barrier = sem_id(4, 25);
    push(4, OP_INIT, barrier, 0, 9);
    wait_idle(20);
    pool_holds(4, 120);
    push(4, OP_INIT, barrier, 0, 0);
    wait_idle(20);

    begin_case("PARKED, NO_ROOM and INIT_VALUE");
    sem = sem_id(5, 26);
    push(5, OP_WAIT, sem, 3);
    wait_idle(20);
    error_case(5, OP_INIT, sem, 1, 0, ERR_PARKED);
    push(5, OP_RELEASE, sem, 3);
    wait_idle(20);
    barrier = sem_id(6, 27);
    push(6, OP_INIT, barrier, 0, 128);
    wait_idle(20);
    error_case(6, OP_INIT, sem_id(6, 28), 0, 3, ERR_NO_ROOM);
    push(6, OP_INIT, sem_id(6, 28), 0, 2);
    wait_idle(20);
    error_case(6, OP_WAIT, sem_id(6, 29), 1, 0, ERR_POOL_FULL);
    push(6, OP_INIT, barrier, 0, 0);
    push(6, OP_INIT, sem_id(6, 28), 0, 0);
    wait_idle(20);
    sem = sem_id(7, 30);
    for (int i = 0; i < 100; i++)
      push(i % 8, OP_WAIT, sem, 1);
    wait_idle(30);
    error_case(7, OP_INIT, sem_id(7, 31), 0, 30, ERR_NO_ROOM);
    push(7, OP_INIT, sem_id(7, 31), 0, 29);
    wait_idle(20);
    push(7, OP_RELEASE, sem, 100);
    wait_idle(30);
    push(7, OP_INIT, sem_id(7, 31), 0, 0);
    wait_idle(20);
    sem = sem_id(0, 32);
    error_case(0, OP_INIT, sem, 65535, 0, ERR_INIT_VALUE);
    error_case(0, OP_INIT, sem, 0, 129, ERR_INIT_VALUE);
    error_case(0, OP_INIT, sem, 0, 200, ERR_INIT_VALUE);
    error_case(0, OP_INIT, sem, 5, 5, ERR_INIT_VALUE);
    error_case(0, OP_INIT, sem, 6, 5, ERR_INIT_VALUE);
    push(0, OP_INIT, sem, 4, 5);
    wait_idle(20);
    push(1, OP_ARRIVE, sem);
    wait_idle(20);
    check(sb.by_code[sem][RSP_GRANT] == 1, "INIT count 4 target 5: the first ARRIVE did not complete");
    cycles(50);
    push(0, OP_INIT, sem, 0, 0);
    wait_idle(20);

    // a write takes effect in the core cycle after the edge that raises axi_bvalid, which is the
    // cycle in which the master first sees it, so the errors sent from that cycle on stay logged
    begin_case("ERR_CLEAR written while three ports receive an ERROR in every cycle");
    error_cycles.delete();
    for (int i = 0; i < 40; i++)
      for (int p = 3; p < 6; p++)
        push(p, 3'd5, sem_id(p, 240 + i % 4), 1);
    cycles(15);
    write_expect(REG_ERR_CLEAR, 32'h0);
    wait_idle(20);
    cycles(20);
    begin
      int kept;
      kept = 0;
      foreach (error_cycles[i])
        if (error_cycles[i] >= last_response_edge)
          kept++;
      $display("ERR_CLEAR seen at cycle %0d: %0d of %0d errors sent from then on", last_response_edge, kept,
               error_cycles.size());
      check(kept > 0 && kept < error_cycles.size(), "ERR_CLEAR did not land inside the stream of errors");
      read_expect(REG_ERR_COUNT, 32'(kept));
      read_expect(REG_ERR_INFO, {1'b1, 11'd0, 4'(ERR_OPCODE), 16'd0}, 32'h800F_0000);
    end

    begin_case("error log across clears");
    write_expect(REG_ERR_CLEAR, 32'h0);
    write_expect(REG_ERR_CLEAR, 32'h0);
    errors_before_clear = sb.errors_total();
    read_expect(REG_ERR_COUNT, 32'h0);
    for (int i = 0; i < 3; i++)
      error_case(5 - i, 3'd6, 300 + i, 0, 0, ERR_OPCODE);
    cycles(20);
    read_expect(REG_ERR_COUNT, 32'd3);
    read_expect(REG_ERR_INFO, {1'b1, 11'd0, 4'(ERR_OPCODE), 1'b0, 3'd5, 1'b0, 11'd300}, ERR_INFO_MASK);
    write_expect(REG_ERR_CLEAR, 32'h0);
    read_expect(REG_ERR_COUNT, 32'h0);
    read_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000);
    error_case(PORT_D2D0, OP_WAIT, 303, 0, 0, ERR_AMOUNT);
    cycles(20);
    read_expect(REG_ERR_COUNT, 32'd1);
    read_expect(REG_ERR_INFO, {1'b1, 11'd0, 4'(ERR_AMOUNT), 1'b0, 3'd6, 1'b0, 11'd303}, ERR_INFO_MASK);
    error_case(1, OP_ARRIVE, 304, 0, 0, ERR_KIND);
    cycles(20);
    read_expect(REG_ERR_COUNT, 32'd2);
    read_expect(REG_ERR_INFO, {1'b1, 11'd0, 4'(ERR_AMOUNT), 1'b0, 3'd6, 1'b0, 11'd303}, ERR_INFO_MASK);
    errors_before_clear = sb.errors_total() - 2;

    begin_case("counters");
    cycles(30);
    read_expect(REG_ERR_COUNT, 32'(sb.errors_total() - errors_before_clear));
    read_expect(REG_WAKE_COUNT, 32'(sb.wakes_total()));
    for (int p = 0; p < PORTS; p++)
      read_expect(REG_OPS + 12'(4 * p), 32'(accepted[p]));
    axi_wstrb = 4'b0000;
    write_expect(REG_ERR_CLEAR, 32'h0);
    axi_wstrb = 4'b1111;
    read_expect(REG_ERR_COUNT, 32'h0);
    read_expect(REG_ERR_INFO, 32'h0, 32'h8000_0000);
    read_expect(REG_MBIST_FAIL, 32'h0);
    read_expect(REG_MBIST_CYCLES, 32'h0);

    case_kind_ahead_of_walk();
  endtask

  // Two RELEASEs pay A and B, and the first leaves a walk pass behind the next three requests: an INIT
  // that makes the semaphore a barrier, a WAIT that gets KIND and an ARRIVE that parks. The pass then
  // meets the parked arrival and must find no surplus in the word that the WAIT wrote back.
  task automatic case_kind_ahead_of_walk();
    begin_case("WAIT refused with KIND between an INIT and a release walk, in every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      int sem;
      bit [63:0] burst [$];
      longint first;
      sem = sem_id(slice, 231);
      fresh(sem);
      push(1, OP_WAIT, sem, 1);
      wait_idle(20);
      push(2, OP_WAIT, sem, 1);
      query(2, sem, -2);
      sb.clear_tallies();

      start_log();
      burst.push_back(send(0, OP_RELEASE, sem, 2));
      burst.push_back(send(0, OP_RELEASE, sem, 1));
      burst.push_back(send(0, OP_INIT, sem, 0, 3));
      burst.push_back(send(0, OP_WAIT, sem, 1));
      burst.push_back(send(0, OP_ARRIVE, sem));
      wait_idle(20);
      logging = 0;
      first = left_buffer(0, burst[0]);
      foreach (burst[i])
        check(first >= 0 && left_buffer(0, burst[i]) == first + i,
              $sformatf("KIND ahead of a walk: slice %0d, request %0d did not leave noc0's buffer one cycle after the one before",
                        slice, i));
      check(sb.by_code[sem][RSP_WAKE] == 2 && sb.by_code[sem][RSP_ACK] == 1 && sb.by_code[sem][RSP_ERROR] == 1 &&
            sb.last_error_cause(sem) == ERR_KIND,
            $sformatf("KIND ahead of a walk: slice %0d gave %0d WAKE, %0d ACK and %0d ERROR, expected 2, 1 and 1 (KIND)", slice,
                      sb.by_code[sem][RSP_WAKE], sb.by_code[sem][RSP_ACK], sb.by_code[sem][RSP_ERROR]));
      query(3, sem, 1);

      // two more arrivals complete the round
      push(3, OP_ARRIVE, sem);
      wait_idle(20);
      push(4, OP_ARRIVE, sem);
      wait_idle(20);
      check(sb.by_code[sem][RSP_WAKE] == 4 && sb.by_code[sem][RSP_GRANT] == 1,
            $sformatf("KIND ahead of a walk: slice %0d's barrier gave %0d WAKE and %0d GRANT, expected 4 and 1", slice,
                      sb.by_code[sem][RSP_WAKE], sb.by_code[sem][RSP_GRANT]));
      query(3, sem, 0);
      cycles(20);
      push(0, OP_INIT, sem, 0, 0);
      wait_idle(20);
    end
  endtask

  // random mixed traffic

  task automatic run_random();
    int indices [8] = '{0, 1, 2, 3, 100, 101, 254, 255};
    for (int p = 0; p < PORTS; p++) begin
      allowance[p] = 1 + rand_below(31);
      random_delay[p] = 1;
    end
    power_on(0);
    for (int s = 0; s < SLICES; s++)
      foreach (indices[i])
        mixed_sems.push_back(sem_id(s, indices[i]));
    foreach (mixed_sems[i]) begin
      owner[mixed_sems[i]] = rand_below(PORTS);
      if (i % 8 == 5)
        push(owner[mixed_sems[i]], OP_INIT, mixed_sems[i], 0, 2 + rand_below(4));
    end
    wait_idle(10);
    start_traffic(TRAFFIC_MIXED, 85);
    for (int phase = 0; phase < 6; phase++) begin
      int p;
      cycles(600);
      if (phase == 2) begin
        stop_traffic();
        wait_idle(20);
        write_expect(REG_ERR_CLEAR, 32'h0);
        errors_before_clear = sb.errors_total();
        start_traffic(TRAFFIC_MIXED, 85);
      end
      p = rand_below(PORTS);
      withhold[p] = 1;
      cycles(40 + rand_below(100));
      withhold[p] = 0;
    end
    stop_traffic();
    while (1) begin
      bit busy;
      busy = 0;
      foreach (mixed_sems[i])
        if (handing[mixed_sems[i]])
          busy = 1;
      if (!busy)
        break;
      @(posedge core_clk);
    end
    cycles(300);
    drain_parked();
    foreach (mixed_sems[i])
      push(rand_below(PORTS), OP_QUERY, mixed_sems[i]);
    wait_idle(30);
    cycles(20);
    read_expect(REG_ERR_COUNT, 32'(sb.errors_total() - errors_before_clear));
    read_expect(REG_WAKE_COUNT, 32'(sb.wakes_total()));
    for (int p = 0; p < PORTS; p++)
      read_expect(REG_OPS + 12'(4 * p), 32'(accepted[p]));
    $display("random: %0d responses checked, %0d WAIT grants taken as wakeups behind a walk, %0d WAITs granted with a walk open",
             sb.received_total, sb.swaps, sb.granted_past_walk);
    check(sb.received_total > 4000, "random: too little traffic");
  endtask

  // The slices see core_rst four edges after core_rst_n falls, through the top's synchroniser and their
  // own reset register, so their assertions would judge a random power-up state until then.
  initial begin
    $assertoff;
    repeat (8) @(posedge core_clk);
    $asserton;
  end

  initial begin
    sb = new();
    cycle = 0;
    cycle_limit = 60000;
    checks_on = 0;
    flushing = 0;
    core_reset_at = 0;
    core_release_at = 0;
    reg_reset_edges = 0;
    reg_edges_since_release = 0;
    reg_released = 1;
    accept_after_release = -1;
    errors_before_clear = 0;
    logging = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_port = -1;
    void'($value$plusargs("trace=%d", trace_port));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    foreach (test_name[i])
      random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    if (random_state == 0)
      random_state = 1;

    reg_clk_en = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    mbist_start_edge = -1;
    mbist_done_edge = -1;
    mbist_done_low = 0;
    mbist_second_start = 0;
    req_valid = '0;
    req_data = '0;
    rsp_credit = '0;
    peer_up = '1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '1;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;
    axi_busy = 0;
    axi_done = 0;
    axi_result = '0;
    axi_result_resp = '0;
    handshake_aw = 0;
    handshake_w = 0;
    handshake_ar = 0;
    handshake_b = 0;
    handshake_r = 0;
    aw_open = 0;
    w_open = 0;
    ar_open = 0;
    b_open = 0;
    r_open = 0;
    axi_accept_edge = -1;
    axi_wait_edges = 0;
    ready_in_reset = 0;
    taken_in_reset = 0;
    last_write_edge = -1;
    last_response_edge = -1;
    axi_outputs = '0;
    axi_outputs_known = 0;
    traffic_rate = 100;
    window_start = 0;
    window_end = 0;
    window_ops = 0;
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      block_credits[p] = 0;
      allowance[p] = 8;
      initial_to_return[p] = 0;
      return_delay[p] = 1;
      random_delay[p] = 0;
      withhold[p] = 0;
      junk_credit[p] = 0;
      peer_ctl[p] = 1;
      was_up[p] = 0;
      down_before[p] = 1;
      rise_cycle[p] = 0;
      first_credit_due[p] = 0;
      first_credit_at[p] = -1;
      falls[p] = 0;
      last_fall[p] = -1;
      accepted[p] = 0;
      last_sent[p] = -1;
      first_sent_after_rise[p] = -1;
      starved[p] = 0;
      watch_starve[p] = 0;
      link_rises[p] = 0;
      link_rise_at[p] = -1;
      link_high[p] = 0;
      rises_mark[p] = 0;
      traffic_mode[p] = TRAFFIC_NONE;
      traffic_on[p] = 0;
      workload_epoch[p] = 0;
      for (int s = 0; s < SLICES; s++) begin
        workload_step[p][s] = 0;
        workload_slot[p][s] = 0;
        answered_step[p][s] = 0;
      end
    end
    for (int s = 0; s < SEMAPHORES; s++) begin
      forgotten[s] = 0;
      owner[s] = 0;
      handing[s] = 0;
      cooldown_until[s] = 0;
    end

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload(TRAFFIC_DIAGONAL);
      "random_targets": run_workload(TRAFFIC_RANDOM_SLICE);
      "same_semaphore": run_same_semaphore();
      "latency": run_latency();
      "mbist": begin
        cycle_limit = 80000;
        run_mbist();
      end
      "mbist_fault": begin
        cycle_limit = 80000;
        run_mbist_fault();
      end
      "review": begin
        cycle_limit = 100000;
        run_review();
      end
      "resets": run_resets();
      "link": begin
        cycle_limit = 210000;
        run_link();
        for (int p = 0; p < PORTS; p++)
          allowance[p] = 8;
        run_return_buffer();
      end
      "errors": run_errors();
      "random": run_random();
      "return_buffer": begin
        cycle_limit = 150000;
        run_return_buffer();
      end
      "purge_paid": begin
        cycle_limit = 150000;
        power_on(0);
        case_purge_head_with_waiter_behind();
        case_purge_head_paid_by_release();
        case_purge_partly_paid_head();
      end
      "register_reset_access": begin
        power_on(0);
        start_traffic(TRAFFIC_DIAGONAL);
        for (int delay = 0; delay < 4; delay++) begin
          case_register_reset_access(0, delay);
          case_register_reset_access(1, delay);
        end
        stop_traffic();
        drain_parked();
      end
      "short_core_reset": begin
        power_on(0);
        case_short_core_reset(1);
        case_short_core_reset(2);
      end
      "mbist_lock_power_up": begin
        power_on(1);
        cycles(200);
        case_mbist_lock_power_up(0);
        core_reset_in_mode(0);
        case_mbist_lock_power_up(1);
        core_reset_in_mode(0);
      end
      "mbist_lock_core_reset": begin
        power_on(0);
        case_mbist_lock_core_reset();
      end
      "mbist_lock_run_cut": begin
        power_on(0);
        case_mbist_lock_run_cut_at_start(0);
        case_mbist_lock_run_cut_at_start(1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(20);
    if (sb.outstanding() != 0) begin
      fail($sformatf("%0d responses never arrived", sb.outstanding()));
      sb.report_outstanding(12);
    end
    $display("test %s: %0d cycles, %0d responses checked", test_name, cycle, sb.received_total);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", sb.errors);
    $finish;
  end

endmodule

