const
  -- port 0 is an on-die port and port 1 a die-to-die port, both in order
  PORTS: 2;
  SLICES: 2;
  REQ_CREDITS: 2;
  RSP_CREDITS: 1;
  TAGS: 2;
  QUEUE_MAX: 3;
  DELIVERY: 2;
  OUTPUT_MAX: 3;
  COUNT_MIN: -3;
  COUNT_MAX: 1;

type
  port_t: 0..PORTS-1;
  slice_t: 0..SLICES-1;
  tag_t: 0..TAGS-1;
  rank_t: 0..REQ_CREDITS+SLICES-1;
  count_t: COUNT_MIN..COUNT_MAX;
  amount_t: 1..2;
  op_t: enum { OP_WAIT, OP_RELEASE };
  code_t: enum { RSP_GRANT, RSP_WAKE, RSP_ACK, RSP_ERROR };
  pending_t: enum { FREE, WAITING, RELEASING };
  action_t: enum { IDLE, RESET, WAIT_ONE_0, WAIT_ONE_1, WAIT_TWO_0, RELEASE_0, RELEASE_1 };
  purge_t: enum { NONE, DRAIN, FLUSH };

  request_t: record
    op: op_t;
    slice: slice_t;
    amount: amount_t;
    tag: tag_t;
    rank: rank_t;
    stale: boolean;
  end;

  delivery_t: record
    valid: boolean;
    op: op_t;
    amount: amount_t;
    member: array [port_t] of boolean;
    tag: array [port_t] of tag_t;
    rank: array [port_t] of rank_t;
    stale: array [port_t] of boolean;
  end;

  response_t: record
    code: code_t;
    member: array [port_t] of boolean;
    tag: array [port_t] of tag_t;
    stale: array [port_t] of boolean;
  end;

  egress_t: record
    valid: boolean;
    code: code_t;
    tag: tag_t;
    stale: boolean;
  end;

  waiter_t: record
    port: port_t;
    tag: tag_t;
    stale: boolean;
    amount: amount_t;
    unpaid: amount_t;
  end;

  -- the block's side of a port
  ingress_t: record
    link_up: boolean;
    was_up: boolean;
    input: request_t;
    input_valid: boolean;
    buffer: array [0..REQ_CREDITS-1] of request_t;
    fill: 0..REQ_CREDITS;
    owed: 0..REQ_CREDITS;
    credit_pulse: boolean;
    rsp_credits: 0..RSP_CREDITS;
    out: egress_t;
    purge: purge_t;
    rr: slice_t;
  end;

  -- the engine or neighbouring die behind a port
  neighbour_t: record
    peer_up: boolean;
    connected: boolean;
    credits: 0..REQ_CREDITS;
    pending: array [tag_t] of pending_t;
    owed: 0..RSP_CREDITS;
    credit_pulse: boolean;
  end;

  slice_state_t: record
    count: count_t;
    queue: array [0..QUEUE_MAX-1] of waiter_t;
    length: 0..QUEUE_MAX;
    line: array [0..DELIVERY-1] of delivery_t;
    ready: boolean;
    output: array [0..OUTPUT_MAX-1] of response_t;
    outputs: 0..OUTPUT_MAX;
    rr: port_t;
    -- the slice's return buffer entry at the top, empty while no member is set
    entry: response_t;
  end;

var
  ingress: array [port_t] of ingress_t;
  neighbour: array [port_t] of neighbour_t;
  slice: array [slice_t] of slice_state_t;
  core_ready: boolean;
  draining: boolean;

-- helpers

function live(p: port_t): 0..REQ_CREDITS+SLICES;
var
  n: 0..REQ_CREDITS+SLICES;
begin
  n := ingress[p].fill;
  if ingress[p].input_valid then
    n := n + 1;
  endif;
  for s: slice_t do
    for k := 0 to DELIVERY - 1 do
      if slice[s].line[k].valid then
        if slice[s].line[k].member[p] then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure clear_delivery(var d: delivery_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_egress(var e: egress_t);
begin
  undefine e;
  e.valid := false;
end;

-- the on-die port keeps one request outstanding and the die-to-die port two, and only
-- the die-to-die port waits for two units, in slice 0
function tags(p: port_t): 1..TAGS;
begin
  return p + 1;
end;

function free_tag(p: port_t): tag_t;
begin
  for t: tag_t do
    if t < tags(p) & neighbour[p].pending[t] = FREE then
      return t;
    endif;
  endfor;
  error "no free tag";
end;

function has_free_tag(p: port_t): boolean;
begin
  return exists t: tag_t do t < tags(p) & neighbour[p].pending[t] = FREE endexists;
end;

-- response path

procedure push_output(s: slice_t; code: code_t; d: delivery_t);
begin
  assert slice[s].outputs < OUTPUT_MAX "slice output overflow";
  alias o: slice[s].output[slice[s].outputs] do
    o.code := code;
    for p: port_t do
      o.member[p] := d.member[p];
      if d.member[p] then
        o.tag[p] := d.tag[p];
        o.stale[p] := d.stale[p];
      else
        undefine o.tag[p];
        undefine o.stale[p];
      endif;
    endfor;
  endalias;
  slice[s].outputs := slice[s].outputs + 1;
end;

procedure push_wake(s: slice_t; w: waiter_t);
begin
  assert slice[s].outputs < OUTPUT_MAX "slice output overflow";
  alias o: slice[s].output[slice[s].outputs] do
    for p: port_t do
      o.member[p] := p = w.port;
      undefine o.tag[p];
      undefine o.stale[p];
    endfor;
    o.code := RSP_WAKE;
    o.tag[w.port] := w.tag;
    o.stale[w.port] := w.stale;
  endalias;
  slice[s].outputs := slice[s].outputs + 1;
end;

function entry_empty(s: slice_t): boolean;
begin
  return forall p: port_t do !slice[s].entry.member[p] endforall;
end;

procedure clear_entry(s: slice_t);
begin
  undefine slice[s].entry;
  for p: port_t do
    slice[s].entry.member[p] := false;
  endfor;
end;

procedure take_from_entry(s: slice_t; p: port_t);
begin
  slice[s].entry.member[p] := false;
  undefine slice[s].entry.tag[p];
  undefine slice[s].entry.stale[p];
  if entry_empty(s) then
    clear_entry(s);
  endif;
end;

procedure pop_output(s: slice_t);
begin
  for i := 0 to OUTPUT_MAX - 2 do
    slice[s].output[i] := slice[s].output[i + 1];
  endfor;
  undefine slice[s].output[OUTPUT_MAX - 1];
  slice[s].outputs := slice[s].outputs - 1;
end;

procedure receive(p: port_t);
begin
  alias n: neighbour[p]; r: ingress[p].out do
    assert !r.stale "stale response after a link reset";
    switch n.pending[r.tag]
    case WAITING:
      assert r.code = RSP_GRANT | r.code = RSP_WAKE | r.code = RSP_ERROR "unexpected response to a wait";
    case RELEASING:
      assert r.code = RSP_ACK | r.code = RSP_ERROR "unexpected response to a release";
    else
      error "response to a request that is not outstanding";
    endswitch;
    n.pending[r.tag] := FREE;
    n.owed := n.owed + 1;
  endalias;
end;

-- slice semantics

procedure pay(s: slice_t; amount: 0..QUEUE_MAX * 2);
var
  left: 0..QUEUE_MAX * 2;
begin
  left := amount;
  while left > 0 & slice[s].length > 0 do
    if slice[s].queue[0].unpaid <= left then
      left := left - slice[s].queue[0].unpaid;
      push_wake(s, slice[s].queue[0]);
      for i := 0 to QUEUE_MAX - 2 do
        slice[s].queue[i] := slice[s].queue[i + 1];
      endfor;
      undefine slice[s].queue[QUEUE_MAX - 1];
      slice[s].length := slice[s].length - 1;
    else
      slice[s].queue[0].unpaid := slice[s].queue[0].unpaid - left;
      left := 0;
    endif;
  endwhile;
end;

procedure apply(s: slice_t; d: delivery_t);
var
  port: port_t;
  members: 0..PORTS;
begin
  -- issue order: the request must be the oldest of its port still in flight
  for p: port_t do
    if d.member[p] then
      assert d.rank[p] = 0 "port order broken";
      if ingress[p].input_valid then
        ingress[p].input.rank := ingress[p].input.rank - 1;
      endif;
      for i := 0 to REQ_CREDITS - 1 do
        if i < ingress[p].fill then
          ingress[p].buffer[i].rank := ingress[p].buffer[i].rank - 1;
        endif;
      endfor;
      for t: slice_t do
        for k := 0 to DELIVERY - 1 do
          if slice[t].line[k].valid & !(t = s & k = DELIVERY - 1) then
            if slice[t].line[k].member[p] then
              slice[t].line[k].rank[p] := slice[t].line[k].rank[p] - 1;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endfor;

  members := 0;
  for p: port_t do
    if d.member[p] then
      port := p;
      members := members + 1;
    endif;
  endfor;

  alias c: slice[s].count do
    if d.op = OP_WAIT then
      assert members = 1 "combined wait";
      if slice[s].length = 0 & c >= d.amount then
        c := c - d.amount;
        push_output(s, RSP_GRANT, d);
      elsif c - d.amount < COUNT_MIN then
        push_output(s, RSP_ERROR, d);
      else
        assert slice[s].length < QUEUE_MAX "queue overflow";
        alias w: slice[s].queue[slice[s].length] do
          w.port := port;
          w.tag := d.tag[port];
          w.stale := d.stale[port];
          w.amount := d.amount;
          if slice[s].length = 0 & c > 0 then
            w.unpaid := d.amount - c;
          else
            w.unpaid := d.amount;
          endif;
        endalias;
        slice[s].length := slice[s].length + 1;
        c := c - d.amount;
      endif;
    else
      if c + members > COUNT_MAX then
        push_output(s, RSP_ERROR, d);
      else
        c := c + members;
        pay(s, members);
        push_output(s, RSP_ACK, d);
      endif;
    endif;
  endalias;
end;

-- a removed wait gives back only its unpaid amount, so no waiter becomes payable
procedure remove_port(s: slice_t; p: port_t);
var
  kept: 0..QUEUE_MAX;
begin
  kept := 0;
  for i := 0 to QUEUE_MAX - 1 do
    if i < slice[s].length then
      if slice[s].queue[i].port = p then
        slice[s].count := slice[s].count + slice[s].queue[i].unpaid;
      else
        slice[s].queue[kept] := slice[s].queue[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i := 0 to QUEUE_MAX - 1 do
    if i >= kept then
      undefine slice[s].queue[i];
    endif;
  endfor;
  slice[s].length := kept;
end;

function outputs_for(p: port_t): boolean;
begin
  for s: slice_t do
    for i := 0 to OUTPUT_MAX - 1 do
      if i < slice[s].outputs then
        if slice[s].output[i].member[p] then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return ingress[p].out.valid;
end;

-- the neighbour forgets its requests, and whatever the block still holds of them is stale
procedure disconnect(p: port_t);
begin
  neighbour[p].connected := false;
  for t: tag_t do
    neighbour[p].pending[t] := FREE;
  endfor;
  if ingress[p].input_valid then
    ingress[p].input.stale := true;
  endif;
  for i := 0 to REQ_CREDITS - 1 do
    if i < ingress[p].fill then
      ingress[p].buffer[i].stale := true;
    endif;
  endfor;
  for s: slice_t do
    for k := 0 to DELIVERY - 1 do
      if slice[s].line[k].valid then
        if slice[s].line[k].member[p] then
          slice[s].line[k].stale[p] := true;
        endif;
      endif;
    endfor;
    for i := 0 to QUEUE_MAX - 1 do
      if i < slice[s].length then
        if slice[s].queue[i].port = p then
          slice[s].queue[i].stale := true;
        endif;
      endif;
    endfor;
    for i := 0 to OUTPUT_MAX - 1 do
      if i < slice[s].outputs then
        if slice[s].output[i].member[p] then
          slice[s].output[i].stale[p] := true;
        endif;
      endif;
    endfor;
    if slice[s].entry.member[p] then
      slice[s].entry.stale[p] := true;
    endif;
  endfor;
  if ingress[p].out.valid then
    ingress[p].out.stale := true;
  endif;
end;

-- one clock cycle

function sends(a: action_t): boolean;
begin
  return a != IDLE & a != RESET;
end;

function target_of(a: action_t): slice_t;
begin
  switch a
  case WAIT_ONE_1, RELEASE_1:
    return 1;
  else
    return 0;
  endswitch;
end;

function may_act(p: port_t; a: action_t): boolean;
begin
  switch a
  case IDLE, RESET:
    return true;
  case WAIT_TWO_0:
    return p = 1 & neighbour[p].credits > 0 & neighbour[p].connected & neighbour[p].peer_up
           & ingress[p].link_up & has_free_tag(p);
  else
    return neighbour[p].credits > 0 & neighbour[p].connected & neighbour[p].peer_up
           & ingress[p].link_up & has_free_tag(p);
  endswitch;
end;

procedure cycle(first: action_t; second: action_t);
var
  act: array [port_t] of action_t;
  tag: array [port_t] of tag_t;
  up: array [port_t] of boolean;
  winner: port_t;
  found: boolean;
  accept: array [slice_t] of boolean;
  d: delivery_t;
  q: port_t;
  s: slice_t;
begin
  act[0] := first;
  act[1] := second;
  for p: port_t do
    if sends(act[p]) then
      tag[p] := free_tag(p);
    else
      undefine tag[p];
    endif;
    up[p] := ingress[p].link_up & neighbour[p].peer_up;
  endfor;

  -- the edge as the neighbours see it
  for p: port_t do
    if up[p] then
      if ingress[p].out.valid then
        receive(p);
      endif;
      if ingress[p].credit_pulse then
        assert neighbour[p].credits < REQ_CREDITS "request credit overflow";
        neighbour[p].credits := neighbour[p].credits + 1;
      endif;
      if neighbour[p].credit_pulse then
        assert ingress[p].rsp_credits < RSP_CREDITS "response credit overflow";
        ingress[p].rsp_credits := ingress[p].rsp_credits + 1;
      endif;
    endif;
    clear_egress(ingress[p].out);
    ingress[p].credit_pulse := false;
    neighbour[p].credit_pulse := false;
  endfor;

  -- return crossbar, from the entries loaded at earlier edges
  for p: port_t do
    if up[p] then
      if ingress[p].rsp_credits > 0 then
        found := false;
        for k := 0 to SLICES - 1 do
          s := (ingress[p].rr + k) % SLICES;
          if !found & slice[s].entry.member[p] then
            found := true;
            ingress[p].out.valid := true;
            ingress[p].out.code := slice[s].entry.code;
            ingress[p].out.tag := slice[s].entry.tag[p];
            ingress[p].out.stale := slice[s].entry.stale[p];
            take_from_entry(s, p);
            ingress[p].rsp_credits := ingress[p].rsp_credits - 1;
            ingress[p].rr := (s + 1) % SLICES;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- the entry's accept is registered a cycle ahead from the grants, so a bit dropped for a fallen
  -- link frees the entry for its slice one edge later
  for t: slice_t do
    accept[t] := entry_empty(t);
  endfor;

  -- a port whose link is down takes every response and drops it
  for p: port_t do
    if !up[p] then
      for t: slice_t do
        if slice[t].entry.member[p] then
          take_from_entry(t, p);
        endif;
      endfor;
    endif;
  endfor;

  -- a slice's oldest response moves into its entry, and the bits of ports whose link is down are
  -- dropped on the way
  for t: slice_t do
    if slice[t].outputs > 0 & accept[t] then
      alias o: slice[t].output[0] do
        for p: port_t do
          if o.member[p] & up[p] then
            slice[t].entry.member[p] := true;
            slice[t].entry.tag[p] := o.tag[p];
            slice[t].entry.stale[p] := o.stale[p];
          endif;
        endfor;
        if !entry_empty(t) then
          slice[t].entry.code := o.code;
        endif;
      endalias;
      pop_output(t);
    endif;
  endfor;

  -- purge of ports whose link fell, ahead of the requests that reach the slices at this edge
  for p: port_t do
    switch ingress[p].purge
    case DRAIN:
      if forall t: slice_t do
           forall k: 0..DELIVERY-1 do !slice[t].line[k].valid endforall
         endforall then
        for t: slice_t do
          remove_port(t, p);
        endfor;
        ingress[p].purge := FLUSH;
      endif;
    case FLUSH:
      if !outputs_for(p) then
        ingress[p].purge := NONE;
      endif;
    else
    endswitch;
  endfor;

  -- slices apply what reaches the end of the delivery line
  for t: slice_t do
    if slice[t].line[DELIVERY - 1].valid then
      apply(t, slice[t].line[DELIVERY - 1]);
    endif;
    for k := DELIVERY - 1 to 1 by -1 do
      slice[t].line[k] := slice[t].line[k - 1];
    endfor;
    clear_delivery(slice[t].line[0]);
  endfor;

  -- request crossbar with combining of releases
  for t: slice_t do
    if slice[t].ready then
      found := false;
      for k := 0 to PORTS - 1 do
        q := (slice[t].rr + k) % PORTS;
        if !found & up[q] & ingress[q].fill > 0 then
          if ingress[q].buffer[0].slice = t then
            found := true;
            winner := q;
          endif;
        endif;
      endfor;
      if found then
        clear_delivery(d);
        d.valid := true;
        d.op := ingress[winner].buffer[0].op;
        if d.op = OP_WAIT then
          d.amount := ingress[winner].buffer[0].amount;
        endif;
        for p: port_t do
          d.member[p] := false;
          if up[p] & ingress[p].fill > 0 then
            if ingress[p].buffer[0].slice = t
               & (p = winner | (d.op = OP_RELEASE & ingress[p].buffer[0].op = OP_RELEASE)) then
              d.member[p] := true;
              d.tag[p] := ingress[p].buffer[0].tag;
              d.rank[p] := ingress[p].buffer[0].rank;
              d.stale[p] := ingress[p].buffer[0].stale;
              for i := 0 to REQ_CREDITS - 2 do
                ingress[p].buffer[i] := ingress[p].buffer[i + 1];
              endfor;
              undefine ingress[p].buffer[REQ_CREDITS - 1];
              ingress[p].fill := ingress[p].fill - 1;
              ingress[p].owed := ingress[p].owed + 1;
            endif;
          endif;
        endfor;
        slice[t].line[0] := d;
        slice[t].rr := (winner + 1) % PORTS;
      endif;
    endif;
  endfor;

  -- ingress register, request buffer and credit return
  for p: port_t do
    if up[p] then
      if ingress[p].input_valid then
        assert ingress[p].fill < REQ_CREDITS "request buffer overflow";
        ingress[p].buffer[ingress[p].fill] := ingress[p].input;
        ingress[p].fill := ingress[p].fill + 1;
      endif;
      undefine ingress[p].input;
      ingress[p].input_valid := false;
      if sends(act[p]) then
        alias r: ingress[p].input do
          if act[p] = RELEASE_0 | act[p] = RELEASE_1 then
            r.op := OP_RELEASE;
            neighbour[p].pending[tag[p]] := RELEASING;
          else
            r.op := OP_WAIT;
            if act[p] = WAIT_ONE_0 | act[p] = WAIT_ONE_1 then
              r.amount := 1;
            else
              r.amount := 2;
            endif;
            neighbour[p].pending[tag[p]] := WAITING;
          endif;
          r.slice := target_of(act[p]);
          r.tag := tag[p];
          r.rank := live(p);
          r.stale := false;
        endalias;
        ingress[p].input_valid := true;
        neighbour[p].credits := neighbour[p].credits - 1;
      endif;
      if ingress[p].owed > 0 then
        ingress[p].credit_pulse := true;
        ingress[p].owed := ingress[p].owed - 1;
      endif;
      if neighbour[p].owed > 0 then
        neighbour[p].credit_pulse := true;
        neighbour[p].owed := neighbour[p].owed - 1;
      endif;
    endif;
  endfor;

  -- link state after the edge
  for p: port_t do
    if up[p] then
      if !ingress[p].was_up then
        ingress[p].owed := REQ_CREDITS;
      endif;
      if !neighbour[p].connected then
        neighbour[p].connected := true;
        neighbour[p].owed := RSP_CREDITS;
      endif;
    else
      if ingress[p].was_up & core_ready then
        ingress[p].purge := DRAIN;
      endif;
      undefine ingress[p].input;
      ingress[p].input_valid := false;
      undefine ingress[p].buffer;
      ingress[p].fill := 0;
      ingress[p].owed := 0;
      ingress[p].rsp_credits := 0;
      if neighbour[p].connected then
        disconnect(p);
      endif;
      neighbour[p].credits := 0;
      neighbour[p].owed := 0;
    endif;
    ingress[p].was_up := up[p];
  endfor;

  -- neighbour resets
  for p: port_t do
    if act[p] = RESET then
      if neighbour[p].peer_up then
        neighbour[p].peer_up := false;
        if neighbour[p].connected then
          disconnect(p);
        endif;
        neighbour[p].credits := 0;
        neighbour[p].owed := 0;
        neighbour[p].credit_pulse := false;
      else
        neighbour[p].peer_up := true;
      endif;
    endif;
  endfor;

  -- registered outputs for the next cycle
  for t: slice_t do
    slice[t].ready := core_ready & slice[t].outputs = 0
                      & forall k: 0..DELIVERY-1 do !slice[t].line[k].valid endforall
                      & forall p: port_t do ingress[p].purge = NONE endforall;
  endfor;
  for p: port_t do
    ingress[p].link_up := core_ready & ingress[p].purge = NONE;
  endfor;
  core_ready := true;
end;

procedure reset_block();
begin
  for p: port_t do
    alias i: ingress[p] do
      undefine i;
      i.link_up := false;
      i.was_up := false;
      i.input_valid := false;
      i.fill := 0;
      i.owed := 0;
      i.credit_pulse := false;
      i.rsp_credits := 0;
      i.out.valid := false;
      i.purge := NONE;
      i.rr := 0;
    endalias;
  endfor;
  for s: slice_t do
    alias t: slice[s] do
      undefine t;
      t.count := 0;
      t.length := 0;
      for k := 0 to DELIVERY - 1 do
        t.line[k].valid := false;
      endfor;
      t.ready := false;
      t.outputs := 0;
      t.rr := 0;
      for p: port_t do
        t.entry.member[p] := false;
      endfor;
    endalias;
  endfor;
  core_ready := false;
end;

-- parked waits may wait for a release, everything else must drain
function drained(): boolean;
begin
  return forall p: port_t do
           !ingress[p].input_valid & ingress[p].fill = 0 & !ingress[p].out.valid
           & ingress[p].purge = NONE & !ingress[p].credit_pulse & !neighbour[p].credit_pulse
           & forall t: tag_t do neighbour[p].pending[t] != RELEASING endforall
         endforall
         & forall s: slice_t do
           slice[s].outputs = 0 & entry_empty(s)
           & forall k: 0..DELIVERY-1 do !slice[s].line[k].valid endforall
         endforall;
end;

startstate "power on"
begin
  draining := false;
  reset_block();
  for p: port_t do
    alias n: neighbour[p] do
      n.peer_up := true;
      n.connected := false;
      n.credits := 0;
      for t: tag_t do
        n.pending[t] := FREE;
      endfor;
      n.owed := 0;
      n.credit_pulse := false;
    endalias;
  endfor;
end;

ruleset first: action_t; second: action_t do
  rule "cycle"
    (!draining | (first = IDLE & second = IDLE)) & may_act(0, first) & may_act(1, second)
  ==>
  begin
    cycle(first, second);
  end;
end;

-- from any state the neighbours may stop sending, after which the block must drain
-- or the checker reports a deadlock
rule "stop sending"
  !draining
==>
begin
  draining := true;
end;

rule "resume sending"
  draining & drained()
==>
begin
  draining := false;
end;

rule "core reset"
  core_ready & !draining
==>
begin
  reset_block();
end;

-- checks

invariant "request credits balance"
  forall p: port_t do
    (ingress[p].was_up & neighbour[p].connected)
    -> neighbour[p].credits + (ingress[p].input_valid ? 1 : 0) + ingress[p].fill
       + ingress[p].owed + (ingress[p].credit_pulse ? 1 : 0) = REQ_CREDITS
  endforall;

invariant "response credits balance"
  forall p: port_t do
    (ingress[p].was_up & neighbour[p].connected)
    -> ingress[p].rsp_credits + (ingress[p].out.valid ? 1 : 0) + neighbour[p].owed
       + (neighbour[p].credit_pulse ? 1 : 0) = RSP_CREDITS
  endforall;

invariant "count matches the queue"
  forall s: slice_t do
    slice[s].length = 0
    -> slice[s].count >= 0
  endforall
  & forall s: slice_t do
    slice[s].length > 0
    -> slice[s].count + (slice[s].length > 0 ? slice[s].queue[0].unpaid : 0)
       + (slice[s].length > 1 ? slice[s].queue[1].unpaid : 0)
       + (slice[s].length > 2 ? slice[s].queue[2].unpaid : 0) = 0
  endforall;

-- every outstanding request of the current link session is held exactly once, and
-- nothing of an earlier session is left
function held_once(p: port_t): boolean;
var
  fresh: array [tag_t] of 0..16;
  stale: 0..16;
begin
  for t: tag_t do
    fresh[t] := 0;
  endfor;
  stale := 0;
  if ingress[p].input_valid then
    if ingress[p].input.stale then
      stale := stale + 1;
    else
      fresh[ingress[p].input.tag] := fresh[ingress[p].input.tag] + 1;
    endif;
  endif;
  for i := 0 to REQ_CREDITS - 1 do
    if i < ingress[p].fill then
      if ingress[p].buffer[i].stale then
        stale := stale + 1;
      else
        fresh[ingress[p].buffer[i].tag] := fresh[ingress[p].buffer[i].tag] + 1;
      endif;
    endif;
  endfor;
  for s: slice_t do
    for k := 0 to DELIVERY - 1 do
      if slice[s].line[k].valid then
        if slice[s].line[k].member[p] then
          if slice[s].line[k].stale[p] then
            stale := stale + 1;
          else
            fresh[slice[s].line[k].tag[p]] := fresh[slice[s].line[k].tag[p]] + 1;
          endif;
        endif;
      endif;
    endfor;
    for i := 0 to QUEUE_MAX - 1 do
      if i < slice[s].length then
        if slice[s].queue[i].port = p then
          if slice[s].queue[i].stale then
            stale := stale + 1;
          else
            fresh[slice[s].queue[i].tag] := fresh[slice[s].queue[i].tag] + 1;
          endif;
        endif;
      endif;
    endfor;
    for i := 0 to OUTPUT_MAX - 1 do
      if i < slice[s].outputs then
        if slice[s].output[i].member[p] then
          if slice[s].output[i].stale[p] then
            stale := stale + 1;
          else
            fresh[slice[s].output[i].tag[p]] := fresh[slice[s].output[i].tag[p]] + 1;
          endif;
        endif;
      endif;
    endfor;
    if slice[s].entry.member[p] then
      if slice[s].entry.stale[p] then
        stale := stale + 1;
      else
        fresh[slice[s].entry.tag[p]] := fresh[slice[s].entry.tag[p]] + 1;
      endif;
    endif;
  endfor;
  if ingress[p].out.valid then
    if ingress[p].out.stale then
      stale := stale + 1;
    else
      fresh[ingress[p].out.tag] := fresh[ingress[p].out.tag] + 1;
    endif;
  endif;
  return stale = 0
         & forall t: tag_t do fresh[t] = (neighbour[p].pending[t] = FREE ? 0 : 1) endforall;
end;

invariant "every outstanding request is held exactly once and nothing stale is left"
  forall p: port_t do
    (ingress[p].was_up & neighbour[p].connected) -> held_once(p)
  endforall;


-- cases that the checks above must have seen

cover "releases of both ports combined"
  exists s: slice_t do
    slice[s].line[0].valid & forall p: port_t do slice[s].line[0].member[p] endforall
  endexists;

cover "die-to-die requests in both slices at once"
  forall s: slice_t do
    exists k: 0..DELIVERY-1 do slice[s].line[k].valid & slice[s].line[k].member[1] endexists
  endforall;

cover "request buffer full"
  exists p: port_t do ingress[p].fill = REQ_CREDITS endexists;

cover "partly paid waiter of a fallen link about to be removed"
  ingress[1].purge = DRAIN & slice[0].length > 0
  & slice[0].queue[0].port = 1 & slice[0].queue[0].unpaid < slice[0].queue[0].amount;

cover "response of a fallen link still in a slice"
  exists s: slice_t do
    slice[s].outputs > 0 & exists p: port_t do slice[s].output[0].member[p] & slice[s].output[0].stale[p] endexists
  endexists;

cover "entry waiting for a port without credit while its slice holds the next response"
  exists s: slice_t do
    slice[s].outputs > 0 & exists p: port_t do slice[s].entry.member[p] & ingress[p].rsp_credits = 0 endexists
  endexists;

cover "acknowledgements of a combined release in one entry for both ports"
  exists s: slice_t do
    !entry_empty(s) & slice[s].entry.code = RSP_ACK & forall p: port_t do slice[s].entry.member[p] endforall
  endexists;
