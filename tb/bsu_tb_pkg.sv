package bsu_tb_pkg;

  import bsu_ref_pkg::*;

  localparam int IDS = 8192;
  localparam int REQ_CREDITS = 8;

  typedef struct {
    int        port;
    int        sem;
    bit [63:0] word;
    bit        parked;
    bit        wake;
    bit        walk;
    bit        ordered;
    bit        loose;
    bit        retry_ok;
    bit [7:0]  codes;
    bit [15:0] causes;
    bit [15:0] data;
    int        order;
    int        slice_serial;
    int        release_serial;
    longint    sent;
    longint    serial;
    int        undo_sem;
    int        undo_count;
    int        undo_target;
    int        undo_queue_size;
    longint    undo_stamp;
  } record_t;

  typedef struct {
    longint   serial;
    int       sem;
    bit [2:0] op;
  } silent_t;

  typedef struct {
    int        port;
    bit [31:0] word;
    bit [63:0] request;
    longint    cycle;
  } seen_t;

  class scoreboard;

    bsu_ref_model model;
    record_t records [int];
    bit busy [int];
    int next_id [PORTS];

    // per port order of production and arrival, for each semaphore and class
    int produced [PORTS][SEMAPHORES][2];
    int arrived [PORTS][SEMAPHORES][2];

    longint serial [PORTS];
    int slice_sent [PORTS][SLICES];
    int slice_answered [PORTS][SLICES];
    longint confirmed [PORTS];
    silent_t silent [PORTS][$];
    int walk_pending [SEMAPHORES];
    int due_bound [SEMAPHORES];
    longint applied_stamp [SEMAPHORES];
    longint stamp;
    bit loose [SEMAPHORES];
    seen_t loose_seen [$];

    // tallies
    int errors;
    int by_code [SEMAPHORES][8];
    int received_total;
    int wakes_seen [PORTS];
    int errors_seen [PORTS];
    int retries;
    int swaps;
    int granted_past_walk;
    int last_count [SEMAPHORES];
    int last_cause [SEMAPHORES];
    longint last_wake_cycle [PORTS];
    int last_wake_sem [PORTS];
    int handover_key [SEMAPHORES];
    int handover_done [$];

    function new();
      model = new();
      for (int p = 0; p < PORTS; p++)
        next_id[p] = 0;
      clear();
    endfunction

    function void clear();
      model.reset();
      records.delete();
      busy.delete();
      // engines and tags run on across a reset, so that a stale response cannot match a new request
      for (int p = 0; p < PORTS; p++) begin
        serial[p] = 0;
        for (int s = 0; s < SLICES; s++) begin
          slice_sent[p][s] = 0;
          slice_answered[p][s] = 0;
        end
        confirmed[p] = 0;
        silent[p].delete();
        wakes_seen[p] = 0;
        errors_seen[p] = 0;
        last_wake_cycle[p] = -1;
        last_wake_sem[p] = -1;
        for (int s = 0; s < SEMAPHORES; s++)
          for (int k = 0; k < 2; k++) begin
            produced[p][s][k] = 0;
            arrived[p][s][k] = 0;
          end
      end
      for (int s = 0; s < SEMAPHORES; s++) begin
        last_count[s] = -100000;
        last_cause[s] = -1;
        walk_pending[s] = 0;
        due_bound[s] = 0;
        applied_stamp[s] = 0;
        loose[s] = 0;
        handover_key[s] = -1;
      end
      handover_done.delete();
      loose_seen.delete();
      stamp = 0;
      received_total = 0;
      retries = 0;
      swaps = 0;
      granted_past_walk = 0;
      clear_tallies();
    endfunction

    function void clear_tallies();
      for (int s = 0; s < SEMAPHORES; s++)
        for (int k = 0; k < 8; k++)
          by_code[s][k] = 0;
    endfunction

    function int last_count_seen(int sem);
      return last_count[sem];
    endfunction

    function int last_error_cause(int sem);
      return last_cause[sem];
    endfunction

    function int errors_total();
      int total = 0;
      for (int p = 0; p < PORTS; p++)
        total += errors_seen[p];
      return total;
    endfunction

    function int wakes_total();
      int total = 0;
      for (int p = 0; p < PORTS; p++)
        total += wakes_seen[p];
      return total;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL: %s", text);
    endfunction

    function int key_of(int port, bit [4:0] engine, bit [7:0] tag);
      return port * IDS + int'(engine) * 256 + int'(tag);
    endfunction

    // engine and tag not in use on this port
    function bit [12:0] allocate(int port);
      for (int tries = 0; tries < IDS; tries++) begin
        int id = next_id[port];
        next_id[port] = (next_id[port] + 1) % IDS;
        if (!busy.exists(port * IDS + id)) begin
          busy[port * IDS + id] = 1;
          return 13'(id);
        end
      end
      fail($sformatf("no free engine and tag on port %0d", port));
      return '0;
    endfunction

    function void release_id(int key);
      if (busy.exists(key))
        busy.delete(key);
    endfunction

    function int outstanding();
      int total = 0;
      foreach (records[key])
        if (!records[key].parked && !records[key].loose)
          total++;
      return total;
    endfunction

    function int parked_total();
      int total = 0;
      foreach (records[key])
        if (records[key].parked)
          total++;
      return total;
    endfunction

    // a request was transferred on a port at the edge of cycle now
    function void sent(int port, bit [63:0] word, longint now);
      request_t request;
      record_t record;
      int key;
      bit own;
      bit walk_open;
      bit may_park;
      int paid;
      bit refused;

      request = decode(word);
      key = key_of(port, request.engine, request.tag);
      serial[port]++;
      stamp++;
      if (records.exists(key)) begin
        fail($sformatf("bench reused engine %0d tag %0d on port %0d", request.engine, request.tag, port));
        return;
      end

      record.port = port;
      record.sem = request.sem;
      record.word = word;
      record.parked = 0;
      record.wake = 0;
      record.walk = 0;
      record.ordered = 1;
      record.loose = 0;
      record.retry_ok = 0;
      record.codes = '0;
      record.causes = '0;
      record.data = '0;
      record.order = 0;
      record.slice_serial = ++slice_sent[port][request.sem % SLICES];
      record.release_serial = -1;
      record.sent = now;
      record.serial = serial[port];
      record.undo_sem = -1;
      record.undo_count = 0;
      record.undo_target = 0;
      record.undo_queue_size = 0;
      record.undo_stamp = 0;

      if (loose[request.sem]) begin
        record.loose = 1;
        records[key] = record;
        return;
      end
      if (model.unknown[request.sem] && request.op != OP_INIT)
        fail($sformatf("bench sent %s to semaphore %0d of unknown state", op_name(request.op), request.sem));

      walk_open = walk_pending[request.sem] > 0;
      may_park = walk_open && due_bound[request.sem] > 0;
      model.apply(port, word, now);
      applied_stamp[request.sem] = stamp;
      own = 0;
      paid = 0;
      refused = 0;

      foreach (model.responses[i]) begin
        response_t response;
        response = model.responses[i];
        if (!response.wake) begin
          own = 1;
          record.codes = response.codes;
          record.causes = response.causes;
          record.data = response.data;
          refused = response.codes[RSP_ERROR];
          // A WAIT parks behind waiters that the model has paid and the slice may not yet have
          // woken, and is then woken by the walk instead of granted. It counts as such a waiter
          // itself until its answer arrives.
          if (request.op == OP_WAIT && response.codes[RSP_GRANT] && may_park) begin
            record.codes[RSP_WAKE] = 1;
            record.ordered = 0;
            record.walk = 1;
            walk_pending[request.sem]++;
            due_bound[request.sem]++;
          end else if (request.op == OP_WAIT && response.codes[RSP_GRANT] && walk_open)
            granted_past_walk++;
          if (model.retry_possible && request.op == OP_INIT)
            record.retry_ok = 1;
          record.order = ++produced[port][request.sem][0];
        end else begin
          wake_expected(response, request.sem, walk_open, port, record.slice_serial);
          paid++;
        end
      end

      // the pass of the RELEASE itself wakes the head of the slice's queue, unless it was combined
      // with a RELEASE of another port, whose pass is the same one
      if (request.op == OP_RELEASE && !refused) begin
        due_bound[request.sem] += paid;
        if (due_bound[request.sem] > 0 && !release_in_flight(request.sem, port))
          due_bound[request.sem]--;
      end

      if (model.parked) begin
        own = 1;
        record.parked = 1;
        record.retry_ok = model.retry_possible;
      end
      if (record.retry_ok) begin
        record.undo_sem = model.undo_sem;
        record.undo_count = model.undo_count;
        record.undo_target = model.undo_target;
        record.undo_queue_size = model.undo_queue_size;
        record.undo_stamp = stamp;
      end

      if (own)
        records[key] = record;
      else begin
        silent_t entry;
        entry.serial = serial[port];
        entry.sem = request.sem;
        entry.op = request.op;
        silent[port].push_back(entry);
        release_id(key);
      end
      if (model.parked) begin
        silent_t entry;
        entry.serial = serial[port];
        entry.sem = request.sem;
        entry.op = request.op;
        silent[port].push_back(entry);
      end
    endfunction

    // a RELEASE of another port that has not been seen to apply may be combined with this one
    local function bit release_in_flight(int sem, int port);
      foreach (records[key])
        if (records[key].port != port && records[key].sem == sem && !records[key].parked && !records[key].wake &&
            decode(records[key].word).op == OP_RELEASE)
          return 1;
      for (int q = 0; q < PORTS; q++)
        if (q != port)
          foreach (silent[q][i])
            if (silent[q][i].sem == sem && silent[q][i].op == OP_RELEASE)
              return 1;
      return 0;
    endfunction

    local function void wake_expected(response_t response, int sem, bit walk_open, int releaser, int release_serial);
      int key;
      key = key_of(response.port, response.engine, response.tag);
      if (!records.exists(key) || !records[key].parked) begin
        fail($sformatf("model woke a waiter that the bench does not hold: port %0d engine %0d tag %0d",
                       response.port, response.engine, response.tag));
        return;
      end
      records[key].parked = 0;
      records[key].wake = 1;
      records[key].retry_ok = 0;
      records[key].codes = response.codes;
      records[key].causes = '0;
      records[key].data = response.data;
      records[key].order = ++produced[response.port][sem][1];
      records[key].walk = response.walk || walk_open;
      records[key].release_serial = !records[key].walk && releaser == response.port ? release_serial : -1;
      if (records[key].walk)
        walk_pending[sem]++;
    endfunction

    // a response arrived on a port at the edge of cycle now
    function void received(int port, bit [31:0] word, longint now);
      record_t record;
      int key;
      bit [2:0] code;
      string text;
      int index;

      key = key_of(port, word[28:24], word[23:16]);
      code = word[31:29];
      received_total++;
      if (code == RSP_WAKE) begin
        wakes_seen[port]++;
        last_wake_cycle[port] = now;
      end
      if (code == RSP_ERROR)
        errors_seen[port]++;

      if (!records.exists(key)) begin
        fail($sformatf("cycle %0d port %0d: response %s answers no outstanding request (lost, stale or repeated)",
                       now, port, response_text(word)));
        return;
      end
      record = records[key];
      text = $sformatf("cycle %0d port %0d: %s sent at cycle %0d got %s", now, port,
                       request_text(decode(record.word)), record.sent, response_text(word));

      if (record.loose) begin
        seen_t seen;
        seen.port = port;
        seen.word = word;
        seen.request = record.word;
        seen.cycle = now;
        loose_seen.push_back(seen);
        finish(key);
        return;
      end

      by_code[record.sem][code]++;
      if (code == RSP_WAKE)
        last_wake_sem[port] = record.sem;
      if (code == RSP_COUNT)
        last_count[record.sem] = $signed(word[15:0]);
      if (code == RSP_ERROR)
        last_cause[record.sem] = word[15:12];

      if (code == RSP_RETRY && record.retry_ok) begin
        if (word[15:12] != 0 || word[10:0] != 11'(record.sem))
          fail({text, ": RETRY data"});
        if (applied_stamp[record.sem] != record.undo_stamp)
          fail({text, ": RETRY after later requests to the semaphore, which the bench cannot undo"});
        else
          undo(record);
        retries++;
        if (!record.parked)
          arrived[port][record.sem][0] = record.order;
        confirm(port, record.serial);
        finish(key);
        return;
      end

      if (record.parked) begin
        fail({text, ": woken while the model holds it parked"});
        finish(key);
        return;
      end

      if (!record.codes[code])
        fail($sformatf("%s: expected code set 0x%02h", text, record.codes));
      else if (code == RSP_ERROR) begin
        index = word[15:12];
        if (!record.causes[index] || word[10:0] != record.data[10:0])
          fail($sformatf("%s: expected cause set 0x%04h for semaphore %0d", text, record.causes, record.data[10:0]));
      end else if (code == RSP_WAKE && record.codes[RSP_GRANT]) begin
        swaps++;
        if (word[15:0] != record.data)
          fail($sformatf("%s: expected data 0x%04h", text, record.data));
      end else if (word[15:0] != record.data)
        fail($sformatf("%s: expected data 0x%04h", text, record.data));

      if (record.ordered) begin
        int lane = record.wake ? 1 : 0;
        if (record.order <= arrived[port][record.sem][lane])
          fail({text, ": out of order with an earlier response of the same semaphore"});
        arrived[port][record.sem][lane] = record.order;
      end
      // a wakeup paid in the first pass leaves ahead of the answers to later requests from its port
      if (record.wake && record.release_serial >= 0 &&
          slice_answered[port][record.sem % SLICES] > record.release_serial)
        fail({text, ": left after the response to a later request to the same slice"});
      if (!record.wake && record.slice_serial > slice_answered[port][record.sem % SLICES])
        slice_answered[port][record.sem % SLICES] = record.slice_serial;
      if (record.walk)
        walk_pending[record.sem]--;
      if (walk_pending[record.sem] <= 0)
        due_bound[record.sem] = 0;
      if (!record.wake)
        confirm(port, record.serial);
      if (handover_key[record.sem] == key) begin
        handover_key[record.sem] = -1;
        handover_done.push_back(record.sem);
      end
      finish(key);
    endfunction

    local function void undo(record_t record);
      model.undo_sem = record.undo_sem;
      model.undo_count = record.undo_count;
      model.undo_target = record.undo_target;
      model.undo_queue_size = record.undo_queue_size;
      model.undo_retry();
    endfunction

    local function void confirm(int port, longint number);
      if (number > confirmed[port])
        confirmed[port] = number;
      while (silent[port].size() > 0 && silent[port][0].serial <= confirmed[port])
        void'(silent[port].pop_front());
    endfunction

    local function void finish(int key);
      records.delete(key);
      release_id(key);
    endfunction

    // the link of a port fell: its responses are dropped, and requests that no later response
    // confirms may or may not have been applied, so their semaphores become unknown.
    function void link_fell(int port, longint now);
      int keys [$];
      bit forget_sem [int];
      foreach (records[key])
        if (records[key].port == port)
          keys.push_back(key);
      foreach (keys[i]) begin
        record_t record;
        record = records[keys[i]];
        if (!record.parked && !record.wake && !record.loose)
          forget_sem[record.sem] = 1;
        if (record.walk)
          walk_pending[record.sem]--;
        finish(keys[i]);
      end
      foreach (silent[port][i])
        if (silent[port][i].serial > confirmed[port])
          forget_sem[silent[port][i].sem] = 1;
      silent[port].delete();
      foreach (forget_sem[sem]) begin
        foreach (records[key])
          if (records[key].sem == sem && records[key].port != port)
            fail($sformatf("bench: semaphore %0d of uncertain state is shared with port %0d", sem, records[key].port));
        model.forget(sem);
        walk_pending[sem] = 0;
        due_bound[sem] = 0;
      end
      model.purge(port);

      // waiters paid on by the purge are woken later, by a walk of their slice
      foreach (model.responses[i]) begin
        int sem;
        sem = model.responses[i].data[10:0];
        wake_expected(model.responses[i], sem, 1, -1, -1);
        due_bound[sem]++;
      end
    endfunction

    function void report_outstanding(int limit);
      int shown = 0;
      foreach (records[key]) begin
        if (records[key].parked || records[key].loose)
          continue;
        if (shown < limit)
          $display("  outstanding: port %0d %s sent at cycle %0d, expects %s", records[key].port,
                   request_text(decode(records[key].word)), records[key].sent,
                   records[key].wake ? "WAKE" : $sformatf("code set 0x%02h", records[key].codes));
        shown++;
      end
    endfunction

  endclass

endpackage
