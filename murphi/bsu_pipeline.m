const
  -- both words sit in bank 0, so that their rows collide on the same macro
  WORDS: 2;
  ENTRIES: 8;
  POOL: 3;
  BUSY_MAX: 2;
  WALK_DEPTH: 6;
  COUNT_MIN: -8;
  COUNT_MAX: 3;
  TARGET_MAX: 3;

type
  word_t: 0..WORDS-1;
  entry_t: 0..ENTRIES-1;
  size_t: 0..ENTRIES;
  amount_t: 1..2;
  count_t: COUNT_MIN..COUNT_MAX;
  surplus_t: 0..COUNT_MAX-COUNT_MIN;
  target_t: 0..TARGET_MAX;
  op_t: enum { OP_WAIT, OP_RELEASE, OP_ARRIVE, OP_INIT, PASS_RELEASE, PASS_DETACHED };
  code_t: enum { RSP_NONE, RSP_GRANT, RSP_ACK, RSP_RETRY, RSP_PARK,
                 ERR_KIND, ERR_POOL_FULL, ERR_OVERFLOW, ERR_PARKED, ERR_NO_ROOM };
  mode_t: enum { FREE_RUN, SURPLUS_CASE, SEVEN_RELEASES };

  word_rec: record
    count: count_t;
    target: target_t;
    surplus: surplus_t;
    valid: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  -- word and rank are the reference's: rank is the place of the waiter in the
  -- order in which the waiters of its word must be woken
  waiter_rec: record
    word: word_t;
    rank: entry_t;
    unpaid: amount_t;
  end;

  -- a request from the crossbar or a follow-on pass
  slot_rec: record
    valid: boolean;
    op: op_t;
    word: word_t;
    amount: amount_t;
    target: target_t;
    head: entry_t;
    tail: entry_t;
  end;

  -- S1 results on their way through S2
  stage_rec: record
    valid: boolean;
    op: op_t;
    word: word_t;
    code: code_t;
    writes: boolean;
    value: word_rec;
    pays: boolean;
    parks: boolean;
    entry: entry_t;
    rank: entry_t;
    unpaid: amount_t;
    linked: boolean;
    link_from: entry_t;
    next_link: entry_t;
    detaches: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  walk_rec: record
    detached: boolean;
    word: word_t;
    head: entry_t;
    tail: entry_t;
  end;

  entry_write_rec: record
    valid: boolean;
    index: entry_t;
    data: waiter_rec;
  end;

var
  -- crossbar stages and slice pipeline, where a read that met a write of its row on
  -- the same edge is marked instead of holding a value
  crossbar: array [0..1] of boolean;
  ready: boolean;
  s0: slot_rec;
  s1: slot_rec;
  s1_collided: boolean;
  s2: stage_rec;
  s2_collided: boolean;
  forward: boolean;
  entry_written: boolean;
  entry_written_index: entry_t;
  word_written: boolean;
  word_written_index: word_t;

  -- memories and tables
  bank: array [word_t] of word_rec;
  waiter: array [entry_t] of waiter_rec;
  link: array [entry_t] of entry_t;
  free: array [entry_t] of boolean;
  waits: size_t;
  reserved: size_t;
  walk: array [0..WALK_DEPTH-1] of walk_rec;
  walks: 0..WALK_DEPTH;

  -- environment
  mode: mode_t;
  draining: boolean;
  busy: size_t;

  -- the operations applied one at a time, as the interface describes them
  spec_count: array [word_t] of count_t;
  spec_target: array [word_t] of target_t;
  spec_unpaid: array [word_t] of array [0..ENTRIES-1] of amount_t;
  spec_length: array [word_t] of size_t;
  spec_waits: size_t;
  due: array [word_t] of size_t;

-- sizes

function pool(): size_t;
begin
  return mode = SEVEN_RELEASES ? ENTRIES : POOL;
end;

-- the small pool reaches the overflow of a wait, the eight waiters need the wider range
function count_min(): count_t;
begin
  return mode = SEVEN_RELEASES ? COUNT_MIN : -4;
end;

function reservation(t: target_t): size_t;
begin
  return t > 0 ? t - 1 : 0;
end;

procedure clear_slot(var s: slot_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_stage(var s: stage_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure empty_word(var v: word_rec);
begin
  v.valid := false;
  v.surplus := 0;
  undefine v.head;
  undefine v.tail;
end;

-- reference model

procedure spec_pay(w: word_t; amount: amount_t);
var
  left: 0..2;
begin
  left := amount;
  while left > 0 & spec_length[w] > 0 do
    if spec_unpaid[w][0] <= left then
      left := left - spec_unpaid[w][0];
      due[w] := due[w] + 1;
      for i := 0 to ENTRIES - 2 do
        if i + 1 < spec_length[w] then
          spec_unpaid[w][i] := spec_unpaid[w][i + 1];
        endif;
      endfor;
      spec_length[w] := spec_length[w] - 1;
      undefine spec_unpaid[w][spec_length[w]];
      spec_waits := spec_waits - 1;
    else
      spec_unpaid[w][0] := spec_unpaid[w][0] - left;
      left := 0;
    endif;
  endwhile;
end;

-- entries held by waits: those still owed units, and those paid but not yet woken
function spec_held(): size_t;
var
  n: size_t;
begin
  n := spec_waits;
  for w: word_t do
    if spec_target[w] = 0 then
      n := n + due[w];
    endif;
  endfor;
  return n;
end;

-- every request is held against the reference when S1 decides its outcome
procedure spec_apply(r: slot_rec; code: code_t; value: word_rec; queued_before: boolean;
                     held: size_t; reserved_before: size_t; freeing: boolean; var rank: entry_t);
var
  c: count_t;
  t: target_t;
begin
  c := spec_count[r.word];
  t := spec_target[r.word];
  undefine rank;
  assert held = spec_held() "held waits differ from the reference";
  switch r.op
  case OP_WAIT:
    if t != 0 then
      assert code = ERR_KIND "wait on a barrier not refused";
    elsif c - r.amount < count_min() then
      assert code = ERR_OVERFLOW "wait overflow not refused";
    elsif c >= r.amount & !queued_before then
      assert code = RSP_GRANT "wait not granted";
      spec_count[r.word] := c - r.amount;
    elsif c >= r.amount then
      -- waiters still being paid count as parked, so the wait parks behind them and
      -- is owed its wakeup at once
      if held + reserved_before >= pool() then
        assert code = ERR_POOL_FULL "wait beyond the pool not refused";
      else
        assert code = RSP_PARK "wait behind a walk not parked";
        rank := due[r.word];
        due[r.word] := due[r.word] + 1;
        spec_count[r.word] := c - r.amount;
      endif;
    else
      if held + reserved_before >= pool() then
        assert code = ERR_POOL_FULL "wait beyond the pool not refused";
      else
        assert code = RSP_PARK "wait not parked";
        rank := due[r.word] + spec_length[r.word];
        if spec_length[r.word] = 0 & c > 0 then
          spec_unpaid[r.word][spec_length[r.word]] := r.amount - c;
        else
          spec_unpaid[r.word][spec_length[r.word]] := r.amount;
        endif;
        spec_length[r.word] := spec_length[r.word] + 1;
        spec_waits := spec_waits + 1;
        spec_count[r.word] := c - r.amount;
      endif;
    endif;
  case OP_RELEASE:
    if t != 0 then
      assert code = ERR_KIND "release on a barrier not refused";
    elsif c + r.amount > COUNT_MAX then
      assert code = ERR_OVERFLOW "release overflow not refused";
    else
      assert code = RSP_NONE "release refused";
      spec_count[r.word] := c + r.amount;
      spec_pay(r.word, r.amount);
    endif;
  case OP_ARRIVE:
    if t = 0 then
      assert code = ERR_KIND "arrive on a semaphore not refused";
    elsif c + 1 = t then
      assert code = RSP_GRANT "barrier not completed";
      due[r.word] := due[r.word] + spec_length[r.word];
      spec_length[r.word] := 0;
      spec_count[r.word] := 0;
    elsif due[r.word] > 0 then
      assert code = RSP_RETRY "arrival parked while the last round is still held";
    elsif code = RSP_RETRY then
      -- the entry that S2 frees on this edge is not yet free for S1
      assert freeing "arrival retried needlessly";
    else
      assert code = RSP_PARK "arrival refused";
      rank := due[r.word] + spec_length[r.word];
      spec_length[r.word] := spec_length[r.word] + 1;
      spec_count[r.word] := c + 1;
    endif;
  case OP_INIT:
    if spec_length[r.word] > 0 | (t = 0 & due[r.word] > 0) then
      -- waiters that are paid but not yet woken still count as parked
      assert code = ERR_PARKED "init with waiters parked not refused";
    elsif due[r.word] > 0 | (code = RSP_RETRY & freeing) then
      assert code = RSP_RETRY "init while arrivals are still being woken not retried";
    elsif held + reserved_before - reservation(t) + reservation(r.target) > pool() then
      assert code = ERR_NO_ROOM "init beyond the pool not refused";
    else
      assert code = RSP_ACK "init refused";
      spec_count[r.word] := 0;
      spec_target[r.word] := r.target;
    endif;
  else
  endswitch;
  if code != RSP_PARK & code != RSP_NONE & (r.op = OP_WAIT | r.op = OP_ARRIVE) then
    busy := busy - 1;
  endif;
  if code = RSP_GRANT | code = RSP_ACK | code = RSP_NONE | code = RSP_PARK then
    assert value.count = spec_count[r.word] "count differs from the reference";
  endif;
end;

-- a wakeup must go to the first waiter that the reference has paid and not yet woken
procedure spec_wake(w: word_t; woken: entry_t);
begin
  assert due[w] > 0 "wakeup that the reference does not owe";
  assert waiter[woken].word = w & waiter[woken].rank = 0 "wakeup out of park order";
  due[w] := due[w] - 1;
  busy := busy - 1;
  for e: entry_t do
    if e != woken & !isundefined(waiter[e].word) then
      if waiter[e].word = w then
        waiter[e].rank := waiter[e].rank - 1;
      endif;
    endif;
  endfor;
end;

-- slice

function detached_pending(w: word_t; popped: slot_rec): boolean;
begin
  for i := 0 to WALK_DEPTH - 1 do
    if i < walks then
      if walk[i].detached & walk[i].word = w then
        return true;
      endif;
    endif;
  endfor;
  if popped.valid then
    if popped.op = PASS_DETACHED & popped.word = w then
      return true;
    endif;
  endif;
  if s0.valid then
    if s0.op = PASS_DETACHED & s0.word = w then
      return true;
    endif;
  endif;
  if s2.valid then
    if s2.op = PASS_DETACHED & s2.word = w then
      return true;
    endif;
  endif;
  return false;
end;

-- the entry that S2 frees on this edge can be taken again by S1
function allocate(freeing: boolean; freed: entry_t): entry_t;
begin
  for e: entry_t do
    if e < pool() & (free[e] | (freeing & e = freed)) then
      return e;
    endif;
  endfor;
  error "no free waiter entry";
end;

procedure push_walk(detached: boolean; w: word_t; head: entry_t; tail: entry_t; var pushed: boolean);
begin
  pushed := true;
  assert walks < WALK_DEPTH "walk queue overflow";
  walk[walks].detached := detached;
  walk[walks].word := w;
  if detached then
    walk[walks].head := head;
    walk[walks].tail := tail;
  else
    undefine walk[walks].head;
    undefine walk[walks].tail;
  endif;
  walks := walks + 1;
end;

procedure cycle(request: slot_rec; token: boolean; hold: boolean);
var
  -- S2
  final: word_rec;
  entry: waiter_rec;
  wake: boolean;
  entry_write: entry_write_rec;
  link_write: boolean;
  link_index: entry_t;
  link_value: entry_t;
  freed_wait: boolean;
  partial: boolean;
  pushed: boolean;
  reused: boolean;
  -- S1
  value: word_rec;
  queued_before: boolean;
  next2: stage_rec;
  next_forward: boolean;
  next_collided: boolean;
  rank: entry_t;
  waits_before: size_t;
  reserved_before: size_t;
  -- S0
  next_word_collided: boolean;
  next0: slot_rec;
  started: 0..WALK_DEPTH;
begin
  undefine final;
  undefine entry;
  wake := false;
  undefine entry_write;
  entry_write.valid := false;
  link_write := false;
  undefine link_index;
  undefine link_value;
  freed_wait := false;
  partial := false;
  pushed := false;
  reused := false;
  started := walks;

  -- input register takes the crossbar's request, or else the oldest walk
  clear_slot(next0);
  if crossbar[1] then
    next0 := request;
  elsif walks > 0 & !hold then
    next0.valid := true;
    next0.word := walk[0].word;
    if walk[0].detached then
      next0.op := PASS_DETACHED;
      next0.head := walk[0].head;
      next0.tail := walk[0].tail;
    else
      next0.op := PASS_RELEASE;
    endif;
    for i := 0 to WALK_DEPTH - 2 do
      walk[i] := walk[i + 1];
    endfor;
    undefine walk[WALK_DEPTH - 1];
    walks := walks - 1;
  endif;

  -- S2: the head entry arrives and is paid, and the word and entry are written
  if s2.valid then
    final := s2.value;
    if s2.pays | s2.op = PASS_DETACHED then
      -- the forward register holds the entry written on the last edge
      if forward then
        assert entry_written & entry_written_index = s2.entry "forward register holds another entry";
      else
        assert !s2_collided "waiter entry read on the edge that wrote it";
      endif;
      entry := waiter[s2.entry];
    endif;
    if s2.pays then
      if entry.unpaid <= final.surplus then
        wake := true;
        freed_wait := true;
        final.surplus := final.surplus - entry.unpaid;
        if s2.entry = final.tail then
          empty_word(final);
        else
          final.head := s2.next_link;
          if final.surplus > 0 then
            push_walk(false, s2.word, 0, 0, pushed);
          endif;
        endif;
      else
        entry_write.valid := true;
        entry_write.index := s2.entry;
        entry_write.data := entry;
        entry_write.data.unpaid := entry.unpaid - final.surplus;
        final.surplus := 0;
        partial := true;
      endif;
    endif;
    if s2.parks then
      entry_write.valid := true;
      entry_write.index := s2.entry;
      entry_write.data.word := s2.word;
      entry_write.data.rank := s2.rank;
      if s2.op = OP_WAIT then
        entry_write.data.unpaid := s2.unpaid;
      else
        undefine entry_write.data.unpaid;
      endif;
      if s2.linked then
        link_write := true;
        link_index := s2.link_from;
        link_value := s2.entry;
      endif;
    endif;
    if s2.detaches then
      push_walk(true, s2.word, s2.head, s2.tail, pushed);
    endif;
    if s2.op = PASS_DETACHED then
      wake := true;
      if s2.entry != s2.tail then
        push_walk(true, s2.word, s2.next_link, s2.tail, pushed);
      endif;
    endif;
    if wake then
      spec_wake(s2.word, s2.entry);
    endif;
  endif;

  -- pool tests count W as it will be after S2
  if freed_wait then
    waits_before := waits - 1;
  else
    waits_before := waits;
  endif;
  reserved_before := reserved;

  -- S1: the word arrives, newer values in flight replace it, and the outcome is decided
  clear_stage(next2);
  next_collided := false;
  next_forward := false;
  undefine queued_before;
  if s1.valid then
    next2.valid := true;
    next2.op := s1.op;
    next2.word := s1.word;
    next2.code := RSP_NONE;
    next2.writes := false;
    next2.pays := false;
    next2.parks := false;
    next2.linked := false;
    next2.detaches := false;
    if s1.op != PASS_DETACHED then
      if s2.valid & s2.writes & s2.word = s1.word then
        value := final;
      else
        -- the word written on the last edge comes from the S3 register
        if !(word_written & word_written_index = s1.word) then
          assert !s1_collided "semaphore word read on the edge that wrote it";
        endif;
        value := bank[s1.word];
      endif;
      queued_before := value.valid;
    endif;
    switch s1.op
    case OP_WAIT:
      if value.target != 0 then
        next2.code := ERR_KIND;
      elsif value.count - s1.amount < count_min() then
        next2.code := ERR_OVERFLOW;
      elsif value.count >= s1.amount & !value.valid then
        next2.code := RSP_GRANT;
        value.count := value.count - s1.amount;
        next2.writes := true;
      elsif waits_before + reserved_before >= pool() then
        next2.code := ERR_POOL_FULL;
      else
        next2.code := RSP_PARK;
        next2.parks := true;
        next2.entry := allocate(wake, s2.entry);
        reused := wake & next2.entry = s2.entry;
        free[next2.entry] := false;
        waits := waits + 1;
        if value.valid then
          next2.unpaid := s1.amount;
          next2.linked := true;
          next2.link_from := value.tail;
        else
          if value.count > 0 then
            next2.unpaid := s1.amount - value.count;
          else
            next2.unpaid := s1.amount;
          endif;
          value.valid := true;
          value.head := next2.entry;
        endif;
        value.tail := next2.entry;
        value.count := value.count - s1.amount;
        next2.writes := true;
      endif;
    case OP_RELEASE:
      if value.target != 0 then
        next2.code := ERR_KIND;
      elsif value.count + s1.amount > COUNT_MAX then
        next2.code := ERR_OVERFLOW;
      else
        value.count := value.count + s1.amount;
        if value.valid then
          value.surplus := value.surplus + s1.amount;
          next2.pays := true;
          next2.entry := value.head;
        endif;
        next2.writes := true;
      endif;
    case PASS_RELEASE:
      if value.target = 0 & value.valid & value.surplus > 0 then
        next2.pays := true;
        next2.entry := value.head;
        next2.writes := true;
      endif;
    case OP_ARRIVE:
      if value.target = 0 then
        next2.code := ERR_KIND;
      elsif value.count + 1 = value.target then
        next2.code := RSP_GRANT;
        if value.valid then
          next2.detaches := true;
          next2.head := value.head;
          next2.tail := value.tail;
        endif;
        value.count := 0;
        empty_word(value);
        next2.writes := true;
      elsif detached_pending(s1.word, next0) then
        next2.code := RSP_RETRY;
      else
        next2.code := RSP_PARK;
        next2.parks := true;
        next2.entry := allocate(wake, s2.entry);
        reused := wake & next2.entry = s2.entry;
        free[next2.entry] := false;
        if value.valid then
          next2.linked := true;
          next2.link_from := value.tail;
        else
          value.valid := true;
          value.head := next2.entry;
        endif;
        value.tail := next2.entry;
        value.count := value.count + 1;
        next2.writes := true;
      endif;
    case OP_INIT:
      if value.valid then
        next2.code := ERR_PARKED;
      elsif value.target != 0 & detached_pending(s1.word, next0) then
        next2.code := RSP_RETRY;
      elsif waits_before + reserved_before - reservation(value.target) + reservation(s1.target) > pool() then
        next2.code := ERR_NO_ROOM;
      else
        next2.code := RSP_ACK;
        reserved := reserved - reservation(value.target) + reservation(s1.target);
        value.count := 0;
        value.target := s1.target;
        next2.writes := true;
      endif;
    case PASS_DETACHED:
      next2.entry := s1.head;
      next2.tail := s1.tail;
    endswitch;
    if s1.op != PASS_DETACHED then
      next2.value := value;
    endif;
    if s1.op = OP_WAIT | s1.op = OP_RELEASE | s1.op = OP_ARRIVE | s1.op = OP_INIT then
      spec_apply(s1, next2.code, value, queued_before, waits_before, reserved_before,
                 wake & s2.op = PASS_DETACHED & s2.word = s1.word, rank);
      if next2.parks then
        next2.rank := rank;
      endif;
    endif;

    -- head entry read at the end of S1, and its link from the table with S2's append
    -- patched in
    if next2.pays | s1.op = PASS_DETACHED then
      next_collided := entry_write.valid & entry_write.index = next2.entry;
      if link_write & link_index = next2.entry then
        next2.next_link := link_value;
      elsif (s1.op = PASS_DETACHED & s1.head != s1.tail)
            | (s1.op != PASS_DETACHED & value.head != value.tail) then
        next2.next_link := link[next2.entry];
      endif;
    endif;

    -- a part payment or a park into an empty queue is forwarded to the next pass
    -- of the same semaphore
    next_forward := s2.valid & s2.word = s1.word & (partial | (s2.parks & !s2.linked))
                    & (s1.op = OP_RELEASE | s1.op = PASS_RELEASE);
  endif;

  -- S0: word read at the end of S0
  next_word_collided := false;
  if s0.valid & s0.op != PASS_DETACHED then
    next_word_collided := s2.valid & s2.writes & s2.word = s0.word;
  endif;

  -- req_ready stays low while any walk work is left
  ready := started = 0 & !pushed & !(s0.valid & (s0.op = PASS_RELEASE | s0.op = PASS_DETACHED))
           & !(s1.valid & (s1.op = PASS_RELEASE | s1.op = PASS_DETACHED))
           & !(s2.valid & (s2.op = PASS_RELEASE | s2.op = PASS_DETACHED));

  -- edge
  word_written := s2.valid & s2.writes;
  if word_written then
    bank[s2.word] := final;
    word_written_index := s2.word;
  else
    undefine word_written_index;
  endif;
  entry_written := entry_write.valid;
  if entry_written then
    waiter[entry_write.index] := entry_write.data;
    entry_written_index := entry_write.index;
  else
    undefine entry_written_index;
  endif;
  if link_write then
    link[link_index] := link_value;
  endif;
  if wake then
    free[s2.entry] := !reused;
    undefine waiter[s2.entry];
    undefine link[s2.entry];
    if freed_wait then
      waits := waits - 1;
    endif;
  endif;
  s2 := next2;
  s2_collided := next_collided;
  forward := next_forward;
  s1 := s0;
  s1_collided := next_word_collided;
  s0 := next0;
  crossbar[1] := crossbar[0];
  crossbar[0] := token;
end;

-- environment

procedure request(op: op_t; w: word_t; amount: amount_t; target: target_t; token: boolean);
var
  r: slot_rec;
begin
  clear_slot(r);
  r.valid := true;
  r.op := op;
  r.word := w;
  if op = OP_WAIT | op = OP_RELEASE then
    r.amount := amount;
  endif;
  if op = OP_INIT then
    r.target := target;
  endif;
  if op = OP_WAIT | op = OP_ARRIVE then
    busy := busy + 1;
  endif;
  cycle(r, token, false);
end;

procedure reset_slice();
begin
  crossbar[0] := false;
  crossbar[1] := false;
  ready := true;
  clear_slot(s0);
  clear_slot(s1);
  s1_collided := false;
  clear_stage(s2);
  s2_collided := false;
  forward := false;
  entry_written := false;
  undefine entry_written_index;
  word_written := false;
  undefine word_written_index;
  for w: word_t do
    bank[w].count := 0;
    bank[w].target := 0;
    empty_word(bank[w]);
    spec_count[w] := 0;
    spec_target[w] := 0;
    undefine spec_unpaid[w];
    spec_length[w] := 0;
    due[w] := 0;
  endfor;
  undefine waiter;
  undefine link;
  for e: entry_t do
    free[e] := true;
  endfor;
  waits := 0;
  reserved := 0;
  undefine walk;
  walks := 0;
  spec_waits := 0;
  busy := 0;
  draining := false;
end;

-- word 0 with parked waiters of one unit each, linked in entry order
procedure park_on_word_0(n: size_t);
begin
  for e: entry_t do
    if e < n then
      waiter[e].word := 0;
      waiter[e].rank := e;
      waiter[e].unpaid := 1;
      spec_unpaid[0][e] := 1;
      free[e] := false;
      if e > 0 then
        link[e - 1] := e;
      endif;
    endif;
  endfor;
  bank[0].count := -n;
  bank[0].valid := true;
  bank[0].head := 0;
  bank[0].tail := n - 1;
  spec_count[0] := -n;
  spec_length[0] := n;
  spec_waits := n;
  waits := n;
  busy := n;
end;

startstate "after the init sweep"
begin
  reset_slice();
  mode := FREE_RUN;
end;

-- A(1) and B(1) parked with a count of -2, and two more agents free to wait
startstate "two waiters parked"
begin
  reset_slice();
  mode := SURPLUS_CASE;
  park_on_word_0(2);
end;

-- eight waiters of one unit, for seven releases back to back
startstate "eight waiters parked"
begin
  reset_slice();
  mode := SEVEN_RELEASES;
  park_on_word_0(ENTRIES);
end;

-- a request enters the crossbar when the token is set, and what it asks for is chosen
-- when it reaches the slice

function may_send(token: boolean): boolean;
begin
  return !token | (ready & !draining);
end;

function may_start(): boolean;
begin
  switch mode
  case FREE_RUN:
    return busy < BUSY_MAX;
  case SURPLUS_CASE:
    return busy < 4;
  else
    return false;
  endswitch;
end;

-- a full wakeup FIFO may hold walk passes back in any cycle until the top stops sending
ruleset token: boolean; hold: boolean do
  rule "no request at the slice"
    !crossbar[1] & may_send(token) & (!hold | (walks > 0 & !draining))
  ==>
  var
    none: slot_rec;
  begin
    clear_slot(none);
    cycle(none, token, hold);
  end;
end;

ruleset token: boolean; amount: amount_t do
  rule "release of word 0"
    crossbar[1] & may_send(token)
  ==>
  begin
    request(OP_RELEASE, 0, amount, 0, token);
  end;
end;

-- word 1 is released only while it is a barrier, to see the release refused
ruleset token: boolean do
  rule "release of word 1"
    crossbar[1] & may_send(token) & mode = FREE_RUN & spec_target[1] != 0
  ==>
  begin
    request(OP_RELEASE, 1, 1, 0, token);
  end;
end;

ruleset token: boolean; target: target_t do
  rule "init of word 1"
    crossbar[1] & may_send(token) & mode = FREE_RUN & target != 1
  ==>
  begin
    request(OP_INIT, 1, 1, target, token);
  end;
end;

ruleset token: boolean do
  rule "init of word 0 as a semaphore"
    crossbar[1] & may_send(token) & mode = FREE_RUN
  ==>
  begin
    request(OP_INIT, 0, 1, 0, token);
  end;
end;

ruleset token: boolean; amount: amount_t do
  rule "wait on word 0"
    crossbar[1] & may_send(token) & may_start() & (mode = FREE_RUN | amount = 1)
  ==>
  begin
    request(OP_WAIT, 0, amount, 0, token);
  end;
end;

ruleset token: boolean do
  rule "arrive at word 1"
    crossbar[1] & may_send(token) & may_start() & mode = FREE_RUN
  ==>
  begin
    request(OP_ARRIVE, 1, 1, 0, token);
  end;
end;

-- from any state the top may stop sending, after which the slice must go quiet
-- or the checker reports a deadlock

function quiet(): boolean;
begin
  return !crossbar[0] & !crossbar[1] & !s0.valid & !s1.valid & !s2.valid & walks = 0;
end;

rule "stop sending"
  !draining
==>
begin
  draining := true;
end;

rule "resume sending"
  draining & quiet()
==>
begin
  draining := false;
end;

-- checks on the state between edges, where the memories hold every finished S2

function list_length(head: entry_t; tail: entry_t): size_t;
var
  e: entry_t;
  n: size_t;
begin
  e := head;
  n := 1;
  while e != tail do
    assert n < ENTRIES "queue without an end";
    e := link[e];
    n := n + 1;
  endwhile;
  return n;
end;

function unpaid_sum(head: entry_t; tail: entry_t): 0..2*ENTRIES;
var
  e: entry_t;
  n: 0..2*ENTRIES;
begin
  e := head;
  n := waiter[e].unpaid;
  while e != tail do
    e := link[e];
    n := n + waiter[e].unpaid;
  endwhile;
  return n;
end;

function queued(w: word_t): size_t;
begin
  return bank[w].valid ? list_length(bank[w].head, bank[w].tail) : 0;
end;

function target_of(w: word_t): target_t;
begin
  if s2.valid then
    if s2.op = OP_INIT & s2.code = RSP_ACK & s2.word = w then
      return s2.value.target;
    endif;
  endif;
  return bank[w].target;
end;

function detached_held(w: word_t): size_t;
var
  n: size_t;
begin
  n := 0;
  for i := 0 to WALK_DEPTH - 1 do
    if i < walks then
      if walk[i].detached & walk[i].word = w then
        n := n + list_length(walk[i].head, walk[i].tail);
      endif;
    endif;
  endfor;
  if s0.valid then
    if s0.op = PASS_DETACHED & s0.word = w then
      n := n + list_length(s0.head, s0.tail);
    endif;
  endif;
  if s1.valid then
    if s1.op = PASS_DETACHED & s1.word = w then
      n := n + list_length(s1.head, s1.tail);
    endif;
  endif;
  if s2.valid then
    if s2.op = PASS_DETACHED & s2.word = w then
      n := n + list_length(s2.entry, s2.tail);
    endif;
  endif;
  return n;
end;

function parking(w: word_t; op: op_t): size_t;
begin
  if s2.valid then
    if s2.parks & s2.word = w & s2.op = op then
      return 1;
    endif;
  endif;
  return 0;
end;

function free_entries(): size_t;
var
  n: size_t;
begin
  n := 0;
  for e: entry_t do
    if e < pool() & free[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- one pass over the tables: the pool, the held waits and the reservations
function tables_consistent(): boolean;
var
  in_use: 0..WORDS*ENTRIES*3;
  held_waits: 0..WORDS*ENTRIES*2;
  reservations: 0..WORDS*TARGET_MAX;
  listed: size_t;
  detached: size_t;
  target: target_t;
begin
  in_use := 0;
  held_waits := 0;
  reservations := 0;
  for w: word_t do
    listed := queued(w);
    detached := detached_held(w);
    target := target_of(w);
    in_use := in_use + listed + detached + parking(w, OP_WAIT) + parking(w, OP_ARRIVE);
    if bank[w].target = 0 then
      held_waits := held_waits + listed;
    endif;
    held_waits := held_waits + parking(w, OP_WAIT);
    reservations := reservations + reservation(target);
    if target != 0 then
      assert (bank[w].target != 0 ? listed : 0) + detached + parking(w, OP_ARRIVE)
             <= reservation(target) "arrivals beyond their reservation";
    endif;
  endfor;
  assert free_entries() + in_use = pool() "free, parked and detached entries do not add up to the pool";
  assert waits = held_waits "held waits register is wrong";
  assert reserved = reservations "reservation register is wrong";
  assert spec_waits <= waits "slice holds fewer waits than the reference";
  return true;
end;

function same_queue(w: word_t): boolean;
var
  e: entry_t;
begin
  if !bank[w].valid then
    return spec_length[w] = 0;
  endif;
  if spec_length[w] != queued(w) then
    return false;
  endif;
  e := bank[w].head;
  for i := 0 to ENTRIES - 1 do
    if i < spec_length[w] then
      if waiter[e].word != w | waiter[e].rank != i then
        return false;
      endif;
      if bank[w].target = 0 then
        if waiter[e].unpaid != spec_unpaid[w][i] then
          return false;
        endif;
      endif;
      if e != bank[w].tail then
        e := link[e];
      endif;
    endif;
  endfor;
  return true;
end;

invariant "count equals the surplus less the unpaid amounts"
  forall w: word_t do
    bank[w].target = 0
    -> (bank[w].valid
        -> bank[w].count = bank[w].surplus - unpaid_sum(bank[w].head, bank[w].tail))
       & (!bank[w].valid -> bank[w].surplus = 0 & bank[w].count >= 0)
  endforall;

invariant "barrier count equals its parked arrivals"
  forall w: word_t do
    bank[w].target != 0
    -> bank[w].surplus = 0 & bank[w].count = queued(w) & bank[w].count < bank[w].target
  endforall;

invariant "waiter pool, held waits and reservations"
  tables_consistent();

invariant "the slice agrees with the reference when quiet"
  quiet()
  -> forall w: word_t do
       due[w] = 0 & spec_count[w] = bank[w].count & spec_target[w] = bank[w].target
       & same_queue(w)
     endforall;

-- cases that the checks above must have seen

cover "follow-on pass pending on a semaphore whose surplus is spent"
  exists w: word_t do
    bank[w].valid & bank[w].target = 0 & bank[w].surplus = 0
    & exists i: 0..WALK_DEPTH-1 do i < walks & !walk[i].detached & walk[i].word = w endexists
  endexists;

cover "waiter entry forwarded from S2 to S2"
  s2.valid & s2_collided;

cover "word forwarded from the write of the last edge"
  s1.valid & s1_collided & !(s2.valid & s2.writes & s2.word = s1.word);

cover "wait refused while paid entries are still held"
  s2.valid & s2.code = ERR_POOL_FULL & waits > spec_waits;

cover "walk queue full"
  walks = WALK_DEPTH;

cover "arrival retried while the last round is freed"
  s2.valid & s2.op = OP_ARRIVE & s2.code = RSP_RETRY;

cover "barrier completed with arrivals parked"
  s2.valid & s2.detaches;

cover "init refused while paid waiters are still parked"
  s2.valid & s2.op = OP_INIT & s2.code = ERR_PARKED & spec_length[s2.word] = 0;

cover "wait parked behind a walk although the count covers it"
  s2.valid & s2.op = OP_WAIT & s2.parks & s2.value.count >= 0;

cover "init refused for want of room"
  s2.valid & s2.code = ERR_NO_ROOM;
