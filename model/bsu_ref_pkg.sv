package bsu_ref_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int SLICES = 8;
  localparam int SEMAPHORES = 2048;
  localparam int WAITERS = 128;
  localparam int MAX_TARGET = 128;
  localparam int COUNT_MAX = 32767;
  localparam int COUNT_MIN = -32768;

  // operations
  localparam bit [2:0] OP_WAIT = 3'd0;
  localparam bit [2:0] OP_RELEASE = 3'd1;
  localparam bit [2:0] OP_ARRIVE = 3'd2;
  localparam bit [2:0] OP_INIT = 3'd3;
  localparam bit [2:0] OP_QUERY = 3'd4;

  // response codes
  localparam bit [2:0] RSP_GRANT = 3'd0;
  localparam bit [2:0] RSP_WAKE = 3'd1;
  localparam bit [2:0] RSP_ACK = 3'd2;
  localparam bit [2:0] RSP_COUNT = 3'd3;
  localparam bit [2:0] RSP_ERROR = 3'd4;
  localparam bit [2:0] RSP_RETRY = 3'd5;

  // error causes
  localparam int ERR_OPCODE = 1;
  localparam int ERR_AMOUNT = 2;
  localparam int ERR_KIND = 3;
  localparam int ERR_POOL_FULL = 4;
  localparam int ERR_OVERFLOW = 5;
  localparam int ERR_PARKED = 6;
  localparam int ERR_NO_ROOM = 7;
  localparam int ERR_INIT_VALUE = 8;

  typedef struct {
    bit [2:0]  op;
    bit        ack;
    bit [10:0] sem;
    bit [4:0]  engine;
    bit [7:0]  tag;
    bit [15:0] amount;
    bit [7:0]  target;
  } request_t;

  // one expected response: codes and causes are sets, one bit for each value the specification allows
  typedef struct {
    int        port;
    bit [4:0]  engine;
    bit [7:0]  tag;
    bit [7:0]  codes;
    bit [15:0] causes;
    bit [15:0] data;
    bit        wake;
    bit        walk;
  } response_t;

  typedef struct {
    int        port;
    bit [4:0]  engine;
    bit [7:0]  tag;
    int        unpaid;
    int        paid;
    bit        arrival;
  } waiter_t;

  function automatic bit [63:0] encode(request_t request);
    bit [63:0] word;
    word = '0;
    word[63:61] = request.op;
    word[60] = request.ack;
    word[55:45] = request.sem;
    word[44:40] = request.engine;
    word[39:32] = request.tag;
    word[31:16] = request.amount;
    word[15:8] = request.target;
    return word;
  endfunction

  function automatic request_t decode(bit [63:0] word);
    request_t request;
    request.op = word[63:61];
    request.ack = word[60];
    request.sem = word[55:45];
    request.engine = word[44:40];
    request.tag = word[39:32];
    request.amount = word[31:16];
    request.target = word[15:8];
    return request;
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      OP_WAIT: return "WAIT";
      OP_RELEASE: return "RELEASE";
      OP_ARRIVE: return "ARRIVE";
      OP_INIT: return "INIT";
      OP_QUERY: return "QUERY";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string code_name(bit [2:0] code);
    case (code)
      RSP_GRANT: return "GRANT";
      RSP_WAKE: return "WAKE";
      RSP_ACK: return "ACK";
      RSP_COUNT: return "COUNT";
      RSP_ERROR: return "ERROR";
      RSP_RETRY: return "RETRY";
      default: return $sformatf("CODE%0d", code);
    endcase
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("%s sem %0d engine %0d tag %0d amount %0d target %0d ack %0d",
                     op_name(request.op), request.sem, request.engine, request.tag,
                     request.amount, request.target, request.ack);
  endfunction

  function automatic string response_text(bit [31:0] word);
    return $sformatf("%s engine %0d tag %0d data 0x%04h", code_name(word[31:29]),
                     word[28:24], word[23:16], word[15:0]);
  endfunction

  // operations applied one at a time, payments made at once. The block may finish a payment
  // later through its walk queue, which the scoreboard allows for.
  class bsu_ref_model;

    int count [SEMAPHORES];
    int target [SEMAPHORES];
    waiter_t queue [SEMAPHORES][$];
    bit unknown [SEMAPHORES];
    int parked_waits [SLICES];
    int reserved [SLICES];
    longint completed_at [SEMAPHORES];
    int detached [SEMAPHORES];

    // outcome of the last apply
    response_t responses [$];
    bit parked;
    bit retry_possible;

    // undo record for a RETRY
    int undo_sem;
    int undo_count;
    int undo_target;
    int undo_queue_size;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SEMAPHORES; s++) begin
        count[s] = 0;
        target[s] = 0;
        queue[s].delete();
        unknown[s] = 0;
        completed_at[s] = -1000000;
        detached[s] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        parked_waits[s] = 0;
        reserved[s] = 0;
      end
      responses.delete();
    endfunction

    function int slice_of(int sem);
      return sem % SLICES;
    endfunction

    function int reservation(int sem);
      return target[sem] > 0 ? target[sem] - 1 : 0;
    endfunction

    function int free_entries(int slice);
      return WAITERS - parked_waits[slice] - reserved[slice];
    endfunction

    function int unpaid_total(int sem);
      int total = 0;
      foreach (queue[sem][i])
        total += queue[sem][i].unpaid;
      return total;
    endfunction

    local function void respond(int port, request_t request, bit [2:0] code, bit [15:0] data,
                                bit [15:0] causes = '0);
      response_t response;
      response.port = port;
      response.engine = request.engine;
      response.tag = request.tag;
      response.codes = 8'(1) << code;
      response.causes = causes;
      response.data = data;
      response.wake = 0;
      response.walk = 0;
      responses.push_back(response);
    endfunction

    // the block answers with the first cause in the order of its checks
    local function void error(int port, request_t request, bit [15:0] causes);
      int order [$];
      case (request.op)
        OP_WAIT: order = '{ERR_AMOUNT, ERR_KIND, ERR_OVERFLOW, ERR_POOL_FULL};
        OP_RELEASE: order = '{ERR_AMOUNT, ERR_KIND, ERR_OVERFLOW};
        OP_INIT: order = '{ERR_INIT_VALUE, ERR_PARKED, ERR_NO_ROOM};
        default: order = '{ERR_OPCODE, ERR_KIND};
      endcase
      foreach (order[i])
        if (causes[order[i]]) begin
          causes = 16'(1) << order[i];
          break;
        end
      respond(port, request, RSP_ERROR, {5'd0, request.sem}, causes);
    endfunction

    local function void wake(waiter_t waiter, int sem, bit walk);
      response_t response;
      response.port = waiter.port;
      response.engine = waiter.engine;
      response.tag = waiter.tag;
      response.codes = 8'(1) << RSP_WAKE;
      response.causes = '0;
      response.data = {5'd0, 11'(sem)};
      response.wake = 1;
      response.walk = walk;
      responses.push_back(response);
    endfunction

    // pay units to the queue in order, waking every waiter paid in full
    local function void pay(int sem, int units);
      int woken = 0;
      while (units > 0 && queue[sem].size() > 0) begin
        if (units >= queue[sem][0].unpaid) begin
          units -= queue[sem][0].unpaid;
          wake(queue[sem][0], sem, woken > 0);
          if (!queue[sem][0].arrival)
            parked_waits[slice_of(sem)]--;
          void'(queue[sem].pop_front());
          woken++;
        end else begin
          queue[sem][0].unpaid -= units;
          queue[sem][0].paid += units;
          units = 0;
        end
      end
    endfunction

    function void apply(int port, bit [63:0] word, longint now);
      request_t request;
      int sem;
      int slice;
      int amount;
      bit [15:0] causes;
      bit barrier;
      waiter_t waiter;

      request = decode(word);
      sem = request.sem;
      slice = slice_of(sem);
      amount = request.amount;
      barrier = target[sem] > 0;
      causes = '0;
      responses.delete();
      parked = 0;
      retry_possible = 0;
      undo_sem = sem;
      undo_count = count[sem];
      undo_target = target[sem];
      undo_queue_size = queue[sem].size();

      case (request.op)

        OP_WAIT: begin
          if (amount == 0 || amount > COUNT_MAX)
            causes[ERR_AMOUNT] = 1;
          if (barrier)
            causes[ERR_KIND] = 1;
          if (causes == 0 && !(queue[sem].size() == 0 && count[sem] >= amount)) begin
            if (count[sem] - amount < COUNT_MIN)
              causes[ERR_OVERFLOW] = 1;
            if (free_entries(slice) <= 0)
              causes[ERR_POOL_FULL] = 1;
          end
          if (causes != 0)
            error(port, request, causes);
          else if (queue[sem].size() == 0 && count[sem] >= amount) begin
            count[sem] -= amount;
            respond(port, request, RSP_GRANT, {5'd0, request.sem});
          end else begin
            waiter.port = port;
            waiter.engine = request.engine;
            waiter.tag = request.tag;
            waiter.arrival = 0;
            waiter.unpaid = queue[sem].size() == 0 ? amount - (count[sem] > 0 ? count[sem] : 0) : amount;
            waiter.paid = amount - waiter.unpaid;
            queue[sem].push_back(waiter);
            count[sem] -= amount;
            parked_waits[slice]++;
            parked = 1;
          end
        end

        OP_RELEASE: begin
          if (amount == 0 || amount > COUNT_MAX)
            causes[ERR_AMOUNT] = 1;
          if (barrier)
            causes[ERR_KIND] = 1;
          if (count[sem] + amount > COUNT_MAX)
            causes[ERR_OVERFLOW] = 1;
          if (causes != 0)
            error(port, request, causes);
          else begin
            count[sem] += amount;
            if (request.ack)
              respond(port, request, RSP_ACK, {5'd0, request.sem});
            pay(sem, amount);
          end
        end

        OP_ARRIVE: begin
          if (!barrier)
            error(port, request, 16'(1) << ERR_KIND);
          else if (count[sem] + 1 >= target[sem]) begin
            respond(port, request, RSP_GRANT, {5'd0, request.sem});
            detached[sem] = queue[sem].size();
            while (queue[sem].size() > 0) begin
              wake(queue[sem][0], sem, 1);
              void'(queue[sem].pop_front());
            end
            count[sem] = 0;
            completed_at[sem] = now;
          end else begin
            waiter.port = port;
            waiter.engine = request.engine;
            waiter.tag = request.tag;
            waiter.arrival = 1;
            waiter.unpaid = 0;
            waiter.paid = 0;
            queue[sem].push_back(waiter);
            count[sem]++;
            parked = 1;
            retry_possible = recent_completion(sem, now);
          end
        end

        OP_INIT: begin
          int initial_count;
          int new_target;
          int new_reserved;
          initial_count = $signed(request.amount);
          new_target = request.target;
          if (queue[sem].size() > 0)
            causes[ERR_PARKED] = 1;
          if (initial_count < 0 || new_target > MAX_TARGET || (new_target >= 1 && initial_count >= new_target))
            causes[ERR_INIT_VALUE] = 1;
          new_reserved = reserved[slice] - reservation(sem) + (new_target > 0 ? new_target - 1 : 0);
          if (new_target > 0 && parked_waits[slice] + new_reserved > WAITERS)
            causes[ERR_NO_ROOM] = 1;
          if (causes != 0)
            error(port, request, causes);
          else begin
            reserved[slice] = new_reserved;
            count[sem] = initial_count;
            target[sem] = new_target;
            respond(port, request, RSP_ACK, {5'd0, request.sem});
          end
          retry_possible = !causes[ERR_INIT_VALUE] && !causes[ERR_PARKED] && recent_completion(sem, now);
          unknown[sem] = 0;
        end

        OP_QUERY:
          respond(port, request, RSP_COUNT, 16'(count[sem]));

        default:
          error(port, request, 16'(1) << ERR_OPCODE);

      endcase
    endfunction

    // the entries of a completed barrier are freed one a cycle, with margin for the pipeline
    function bit recent_completion(int sem, longint now);
      return now - completed_at[sem] < 64 + 2 * detached[sem];
    endfunction

    // take back the last apply after the block answered RETRY
    function void undo_retry();
      int sem = undo_sem;
      int slice = slice_of(sem);
      if (queue[sem].size() == undo_queue_size + 1)
        void'(queue[sem].pop_back());
      reserved[slice] = reserved[slice] - reservation(sem);
      count[sem] = undo_count;
      target[sem] = undo_target;
      reserved[slice] = reserved[slice] + reservation(sem);
    endfunction

    // remove the parked entries of one port, as the block does when its link falls. A removed
    // WAIT gives its whole amount back to the count, and the part already paid to it is paid on
    // to the waiters behind, so that units released once are never lost. The wakeups are left in
    // responses.
    function void purge(int port);
      responses.delete();
      for (int sem = 0; sem < SEMAPHORES; sem++) begin
        int refund = 0;
        for (int i = queue[sem].size() - 1; i >= 0; i--) begin
          if (queue[sem][i].port == port) begin
            if (queue[sem][i].arrival)
              count[sem]--;
            else begin
              count[sem] += queue[sem][i].unpaid + queue[sem][i].paid;
              refund += queue[sem][i].paid;
              parked_waits[slice_of(sem)]--;
            end
            queue[sem].delete(i);
          end
        end
        if (refund > 0)
          pay(sem, refund);
      end
    endfunction

    // state no longer known, until an INIT sets it again
    function void forget(int sem);
      foreach (queue[sem][i])
        if (!queue[sem][i].arrival)
          parked_waits[slice_of(sem)]--;
      queue[sem].delete();
      unknown[sem] = 1;
      count[sem] = 0;
    endfunction

  endclass

endpackage
