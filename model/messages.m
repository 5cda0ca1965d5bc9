-- Miss protocol of dfa_engine at message level, with both resets

const
  NODE_COUNT: 3;
  ENTRY_COUNT: 3;
  CONTEXT_COUNT: 4;
  FIFO_DEPTH: 2;

type
  node_t: scalarset(NODE_COUNT);
  id_t: scalarset(ENTRY_COUNT);
  context_t: scalarset(CONTEXT_COUNT);
  slot_t: 0..FIFO_DEPTH-1;
  count_t: 0..FIFO_DEPTH;

  core_phase_t: enum { RUN, IN_RESET, SWEEP };
  entry_state_t: enum { FREE, WAIT_SEND, SENT, FILLED };

  entry_t: record
    state: entry_state_t;
    node: node_t;
    line: node_t;
  end;

  context_state_t: enum { IDLE, PARKED };

  context_rec_t: record
    state: context_state_t;
    node: node_t;
    entry: id_t;
  end;

  -- A line is represented by the address it was read from.
  message_t: record
    id: id_t;
    node: node_t;
  end;

  fifo_t: record
    count: count_t;
    slot: array [slot_t] of message_t;
  end;

  fabric_slot_t: record
    busy: boolean;
    node: node_t;
  end;

var
  -- core side
  core_phase: core_phase_t;
  core_sees_mem_up: boolean;
  table: array [id_t] of entry_t;
  contexts: array [context_t] of context_rec_t;

  -- clock crossing
  request_fifo: fifo_t;
  fill_fifo: fifo_t;

  -- memory side and fabric
  mem_reset: boolean;
  mem_sees_core_reset: boolean;
  outstanding: array [id_t] of boolean;
  drop: array [id_t] of boolean;
  fabric: array [id_t] of fabric_slot_t;

  -- environment
  resets_allowed: boolean;

-- FIFO helpers

procedure fifo_clear(var fifo: fifo_t);
begin
  fifo.count := 0;
  undefine fifo.slot;
end;

procedure fifo_push(var fifo: fifo_t; id: id_t; node: node_t);
begin
  assert fifo.count < FIFO_DEPTH "push into a full FIFO";
  fifo.slot[fifo.count].id := id;
  fifo.slot[fifo.count].node := node;
  fifo.count := fifo.count + 1;
end;

procedure fifo_pop(var fifo: fifo_t);
begin
  for i: slot_t do
    if i + 1 < fifo.count then
      fifo.slot[i] := fifo.slot[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.slot[fifo.count];
end;

procedure free_entry(e: id_t);
begin
  table[e].state := FREE;
  undefine table[e].node;
  undefine table[e].line;
end;

procedure make_idle(c: context_t);
begin
  contexts[c].state := IDLE;
  undefine contexts[c].node;
  undefine contexts[c].entry;
end;

procedure park(c: context_t; n: node_t; e: id_t);
begin
  contexts[c].state := PARKED;
  contexts[c].node := n;
  contexts[c].entry := e;
end;

function entry_open(n: node_t): boolean;
begin
  return exists e: id_t do table[e].state != FREE & table[e].node = n end;
end;

startstate
begin
  core_phase := RUN;
  core_sees_mem_up := true;
  for e: id_t do
    free_entry(e);
    outstanding[e] := false;
    drop[e] := false;
    fabric[e].busy := false;
    undefine fabric[e].node;
  end;
  for c: context_t do
    make_idle(c);
  end;
  fifo_clear(request_fifo);
  fifo_clear(fill_fifo);
  mem_reset := false;
  mem_sees_core_reset := false;
  resets_allowed := true;
end;

-- Misses

ruleset c: context_t; e: id_t do
  rule "miss joins open entry"
    core_phase = RUN & contexts[c].state = IDLE & table[e].state != FREE
  ==>
  begin
    park(c, table[e].node, e);
  end;
end;

-- A miss when every entry is taken has no rule, because that context
-- only waits for a release and looks up again.
ruleset c: context_t; n: node_t; e: id_t do
  rule "miss allocates entry"
    core_phase = RUN & contexts[c].state = IDLE & table[e].state = FREE & !entry_open(n)
  ==>
  begin
    table[e].state := WAIT_SEND;
    table[e].node := n;
    park(c, n, e);
  end;
end;

-- Requests

ruleset e: id_t do
  rule "table sends request"
    core_phase = RUN & core_sees_mem_up & table[e].state = WAIT_SEND
    & request_fifo.count < FIFO_DEPTH
  ==>
  begin
    fifo_push(request_fifo, e, table[e].node);
    table[e].state := SENT;
  end;
end;

-- A request whose id waits in the drop set blocks the FIFO head.
rule "memory side issues request"
  !mem_reset & !mem_sees_core_reset & request_fifo.count > 0
  & !drop[request_fifo.slot[0].id]
==>
var id: id_t;
begin
  id := request_fifo.slot[0].id;
  assert !outstanding[id] "second request outstanding on one id";
  assert !fabric[id].busy "fabric holds two requests for one id";
  outstanding[id] := true;
  fabric[id].busy := true;
  fabric[id].node := request_fifo.slot[0].node;
  fifo_pop(request_fifo);
end;

-- Fills, in any order

ruleset id: id_t do
  rule "fabric returns fill"
    !mem_reset & fabric[id].busy
    & (drop[id] | mem_sees_core_reset | fill_fifo.count < FIFO_DEPTH)
  ==>
  begin
    assert outstanding[id] "fill for an id with nothing outstanding at the port";
    outstanding[id] := false;
    if drop[id] | mem_sees_core_reset then
      drop[id] := false;
    else
      fifo_push(fill_fifo, id, fabric[id].node);
    end;
    fabric[id].busy := false;
    undefine fabric[id].node;
  end;
end;

rule "table takes fill"
  core_phase != IN_RESET & fill_fifo.count > 0
==>
var id: id_t;
var line: node_t;
begin
  id := fill_fifo.slot[0].id;
  line := fill_fifo.slot[0].node;
  fifo_pop(fill_fifo);
  assert table[id].state = SENT "fill for an id with no request outstanding at the table";
  assert table[id].node = line "fill lands on an entry that asked for another node";
  table[id].line := line;
  table[id].state := FILLED;
end;

ruleset e: id_t do
  rule "entry released"
    core_phase = RUN & table[e].state = FILLED
  ==>
  begin
    for c: context_t do
      if contexts[c].state = PARKED & contexts[c].entry = e then
        assert contexts[c].node = table[e].line "context woken with another node's line";
        make_idle(c);
      end;
    end;
    free_entry(e);
  end;
end;

-- Core reset

rule "rst_n asserted"
  resets_allowed & core_phase != IN_RESET
==>
begin
  core_phase := IN_RESET;
  for e: id_t do
    free_entry(e);
  end;
  for c: context_t do
    make_idle(c);
  end;
end;

-- Until the memory side sees the reset it can still issue requests left
-- in its half of the request FIFO. Those ids land in the drop set.
rule "memory side sees rst_n"
  core_phase = IN_RESET & !mem_sees_core_reset
==>
begin
  mem_sees_core_reset := true;
  for id: id_t do
    drop[id] := drop[id] | outstanding[id];
  end;
  fifo_clear(request_fifo);
  fifo_clear(fill_fifo);
end;

-- The pulse must last until the memory side has seen it.
rule "rst_n released"
  core_phase = IN_RESET & mem_sees_core_reset
==>
begin
  core_phase := SWEEP;
end;

rule "memory side sees rst_n release"
  core_phase != IN_RESET & mem_sees_core_reset
==>
begin
  mem_sees_core_reset := false;
end;

-- The 256-cycle tag sweep outlasts the memory side's synchronizer by far,
-- so the first request after a core reset always finds that side running.
rule "tag sweep ends"
  core_phase = SWEEP & !mem_sees_core_reset
==>
begin
  core_phase := RUN;
end;

-- Memory reset

rule "mem_rst_n asserted"
  resets_allowed & !mem_reset
==>
begin
  mem_reset := true;
  for id: id_t do
    outstanding[id] := false;
    drop[id] := false;
    fabric[id].busy := false;
    undefine fabric[id].node;
  end;
  fifo_clear(request_fifo);
end;

-- Words already in the fill FIFO stay readable by the core until it sees
-- the reset. The resend set is taken here and not at assertion, because
-- the core can still push requests until this point.
rule "core sees mem_rst_n"
  mem_reset & core_sees_mem_up
==>
begin
  core_sees_mem_up := false;
  fifo_clear(request_fifo);
  fifo_clear(fill_fifo);
  for e: id_t do
    if table[e].state = SENT then
      table[e].state := WAIT_SEND;
    end;
  end;
end;

-- As with rst_n, the pulse must last until the core has seen it.
rule "mem_rst_n released"
  mem_reset & !core_sees_mem_up
==>
begin
  mem_reset := false;
end;

rule "core sees mem_rst_n release"
  !mem_reset & !core_sees_mem_up
==>
begin
  core_sees_mem_up := true;
end;

-- From here on no reset is asserted, so progress must come from fills.
rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- Ownership

invariant "one entry per node"
  forall a: id_t do forall b: id_t do
    (a != b & table[a].state != FREE & table[b].state != FREE)
      -> table[a].node != table[b].node
  end end;

invariant "parked context points at an open entry of its node"
  forall c: context_t do
    contexts[c].state = PARKED
      -> (table[contexts[c].entry].state != FREE
          & table[contexts[c].entry].node = contexts[c].node)
  end;

invariant "outstanding id is held by the fabric"
  forall id: id_t do outstanding[id] = fabric[id].busy end;

-- Progress

liveness "every parked context is woken"
  resets_allowed | forall c: context_t do contexts[c].state = IDLE end;
