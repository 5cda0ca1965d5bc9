-- Lookup loop of one cache bank with the miss table, fill write and write-back queue, cycle by cycle

const
  CONTEXT_COUNT: 3;
  SLOT_COUNT: 2;
  ENTRY_COUNT: 2;
  NODE_COUNT: 4;
  WAY_COUNT: 2;
  FILL_GAP: 2;
  RELEASE_DELAY: 5;

type
  context_t: scalarset(CONTEXT_COUNT);
  node_t: scalarset(NODE_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  grant_t: 0..SLOT_COUNT;
  write_back_t: 0..SLOT_COUNT;
  entry_t: 0..ENTRY_COUNT-1;
  arrival_t: 0..ENTRY_COUNT;
  way_t: 0..WAY_COUNT-1;
  stage_t: 0..5;
  timer_t: 0..RELEASE_DELAY;

  tag_t: record
    valid: boolean;
    node: node_t;
  end;

  tag_word_t: array [way_t] of tag_t;

  -- Stage 0 waits for a grant and runs L1 in the granted cycle, so stage 1
  -- is never held. Stages 2 to 5 are L2 to L5.
  slot_state_t: enum { EMPTY, LOOP, LEAVING };

  slot_rec_t: record
    state: slot_state_t;
    stage: stage_t;
    context: context_t;
    node: node_t;
    hit: boolean;
  end;

  entry_state_t: enum { FREE, WAIT_FILL, FILL_READY, FILL_OPEN, WRITTEN };

  entry_rec_t: record
    state: entry_state_t;
    node: node_t;
    timer: timer_t;
    tag_read: tag_word_t;
  end;

  context_rec_t: record
    parked: boolean;
    entry: entry_t;
    full_wait: boolean;
    stored_node: node_t;
  end;

var
  tags: tag_word_t;
  lines: array [way_t] of node_t;
  slots: array [slot_t] of slot_rec_t;
  entries: array [entry_t] of entry_rec_t;
  contexts: array [context_t] of context_rec_t;

-- Queries on the registered state

function holds(word: tag_word_t; n: node_t): boolean;
begin
  return exists w: way_t do word[w].valid & word[w].node = n end;
end;

function in_slot(c: context_t): boolean;
begin
  return exists s: slot_t do slots[s].state != EMPTY & slots[s].context = c end;
end;

function loadable(c: context_t): boolean;
begin
  return !in_slot(c) & !contexts[c].parked & !contexts[c].full_wait;
end;

function fill_writes_now(): boolean;
begin
  return exists e: entry_t do
    entries[e].state = FILL_OPEN & entries[e].timer = FILL_GAP - 1
  end;
end;

function fill_reads_now(): boolean;
begin
  return !(exists e: entry_t do entries[e].state = FILL_OPEN end)
    & (exists e: entry_t do entries[e].state = FILL_READY end);
end;

function victim_needed(): boolean;
begin
  return exists e: entry_t do
    entries[e].state = FILL_OPEN & entries[e].timer = FILL_GAP - 1
    & !holds(entries[e].tag_read, entries[e].node)
    & forall w: way_t do entries[e].tag_read[w].valid end
  end;
end;

function hit_in_l5(): boolean;
begin
  return exists s: slot_t do
    slots[s].state = LOOP & slots[s].stage = 5 & slots[s].hit
  end;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := EMPTY;
  slots[s].stage := 0;
  undefine slots[s].context;
  undefine slots[s].node;
  undefine slots[s].hit;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].state := FREE;
  entries[e].timer := 0;
  undefine entries[e].node;
  undefine entries[e].tag_read;
end;

-- One core cycle. Every unit reads the registers as they stood at the
-- start of the cycle (the old_ copies) and writes the live ones.
procedure clock(grant: grant_t; arrival: arrival_t; load: boolean; loaded: context_t;
                next: node_t; leave: boolean; victim: way_t; write_back: write_back_t);
var
  old_tags: tag_word_t;
  old_lines: array [way_t] of node_t;
  old_slots: array [slot_t] of slot_rec_t;
  old_entries: array [entry_t] of entry_rec_t;
  old_contexts: array [context_t] of context_rec_t;
  releasing: array [entry_t] of boolean;
  any_release: boolean;
  fill_busy: boolean;
  done: boolean;
  way: way_t;
  c: context_t;
  n: node_t;
begin
  old_tags := tags;
  old_lines := lines;
  old_slots := slots;
  old_entries := entries;
  old_contexts := contexts;

  -- releases due this cycle
  any_release := false;
  for e: entry_t do
    releasing[e] := old_entries[e].state = WRITTEN & old_entries[e].timer = RELEASE_DELAY - 1;
    if releasing[e] then
      any_release := true;
    end;
  end;

  -- fill write, or tag read of the next fill
  fill_busy := false;
  for e: entry_t do
    if old_entries[e].state = FILL_OPEN then
      fill_busy := true;
      if old_entries[e].timer = FILL_GAP - 1 then
        n := old_entries[e].node;
        done := false;
        for w: way_t do
          if !done & old_entries[e].tag_read[w].valid & old_entries[e].tag_read[w].node = n then
            way := w;
            done := true;
          end;
        end;
        for w: way_t do
          if !done & !old_entries[e].tag_read[w].valid then
            way := w;
            done := true;
          end;
        end;
        if !done then
          way := victim;
        end;
        tags := old_entries[e].tag_read;
        tags[way].valid := true;
        tags[way].node := n;
        lines[way] := n;
        entries[e].state := WRITTEN;
        entries[e].timer := 0;
        undefine entries[e].tag_read;
      else
        entries[e].timer := old_entries[e].timer + 1;
      end;
    end;
  end;

  if !fill_busy then
    done := false;
    for e: entry_t do
      if !done & old_entries[e].state = FILL_READY then
        entries[e].state := FILL_OPEN;
        entries[e].timer := 0;
        entries[e].tag_read := old_tags;
        done := true;
      end;
    end;
  end;

  -- fill arrival
  if arrival != ENTRY_COUNT then
    entries[arrival].state := FILL_READY;
  end;

  -- lookup stages
  for s: slot_t do
    if old_slots[s].state = LOOP then
      c := old_slots[s].context;
      n := old_slots[s].node;
      switch old_slots[s].stage
      case 0:
        if grant = s then
          assert !old_contexts[c].parked "parked context issues a lookup";
          slots[s].hit := false;
          for w: way_t do
            if old_tags[w].valid & old_tags[w].node = n then
              assert old_lines[w] = n "hit returns another node's line";
              slots[s].hit := true;
            end;
          end;
          slots[s].stage := 2;
        end;

      case 2, 3:
        slots[s].stage := old_slots[s].stage + 1;

      case 4:
        if !old_slots[s].hit then
          assert !old_contexts[c].parked "context misses while parked";
          done := false;
          for e: entry_t do
            if !done & old_entries[e].state != FREE & old_entries[e].node = n then
              done := true;
              -- A join in the release cycle of its entry is cleared with
              -- the release, so the flow leaves unparked and looks up again.
              if !releasing[e] then
                contexts[c].parked := true;
                contexts[c].entry := e;
              end;
            end;
          end;
          for e: entry_t do
            if !done & old_entries[e].state = FREE then
              done := true;
              assert !holds(old_tags, n) "lookup that read the old set misses after the fill without finding its entry";
              entries[e].state := WAIT_FILL;
              entries[e].node := n;
              contexts[c].parked := true;
              contexts[c].entry := e;
            end;
          end;
          if !done & !any_release then
            contexts[c].full_wait := true;
          end;
        end;
        slots[s].stage := 5;

      case 5:
        if old_slots[s].hit then
          slots[s].node := next;
          if leave then
            slots[s].state := LEAVING;
          end;
        else
          slots[s].state := LEAVING;
        end;
        slots[s].stage := 0;
        undefine slots[s].hit;
      end;
    end;
  end;

  -- write-back, one a cycle
  if write_back != SLOT_COUNT then
    contexts[old_slots[write_back].context].stored_node := old_slots[write_back].node;
    clear_slot(write_back);
  end;

  -- loader
  if load then
    done := false;
    for s: slot_t do
      if !done & old_slots[s].state = EMPTY then
        done := true;
        slots[s].state := LOOP;
        slots[s].stage := 0;
        slots[s].context := loaded;
        slots[s].node := old_contexts[loaded].stored_node;
      end;
    end;
  end;

  -- release
  for e: entry_t do
    if releasing[e] then
      for k: context_t do
        if old_contexts[k].parked & old_contexts[k].entry = e then
          contexts[k].parked := false;
          undefine contexts[k].entry;
        end;
      end;
      clear_entry(e);
    elsif old_entries[e].state = WRITTEN then
      entries[e].timer := old_entries[e].timer + 1;
    end;
  end;
  if any_release then
    for k: context_t do
      contexts[k].full_wait := false;
    end;
  end;
end;

ruleset n: node_t do
  startstate
  begin
    for w: way_t do
      tags[w].valid := false;
      undefine tags[w].node;
      undefine lines[w];
    end;
    for s: slot_t do
      clear_slot(s);
    end;
    for e: entry_t do
      clear_entry(e);
    end;
    for c: context_t do
      contexts[c].parked := false;
      undefine contexts[c].entry;
      contexts[c].full_wait := false;
      contexts[c].stored_node := n;
    end;
  end;
end;

-- Choices left free in a cycle: the bank grant (none stands for a byte
-- that has not arrived), which fill arrives, which context is loaded,
-- the next node and end of bytes of a hit in L5, the victim way, and
-- which queued write-back goes (none stands for the other bank taking
-- the port). A choice that cannot matter in a state is pinned or left
-- out of the rule to avoid duplicate firings.
function choices_valid(grant: grant_t; arrival: arrival_t; victim: way_t;
                       write_back: write_back_t): boolean;
begin
  return (victim = 0 | victim_needed())
    & (arrival = ENTRY_COUNT | entries[arrival].state = WAIT_FILL)
    & (write_back = SLOT_COUNT | slots[write_back].state = LEAVING)
    & (grant = SLOT_COUNT
       | (slots[grant].state = LOOP & slots[grant].stage = 0
          & !fill_writes_now() & !fill_reads_now()));
end;

function load_possible(loaded: context_t): boolean;
begin
  return loadable(loaded) & exists s: slot_t do slots[s].state = EMPTY end;
end;

ruleset grant: grant_t; arrival: arrival_t; victim: way_t; write_back: write_back_t do

  ruleset loaded: context_t; next: node_t; leave: boolean do
    rule "clock, hit in L5, load"
      hit_in_l5() & choices_valid(grant, arrival, victim, write_back) & load_possible(loaded)
    ==>
    begin
      clock(grant, arrival, true, loaded, next, leave, victim, write_back);
    end;
  end;

  ruleset next: node_t; leave: boolean do
    rule "clock, hit in L5"
      hit_in_l5() & choices_valid(grant, arrival, victim, write_back)
    ==>
    var placed: boolean;
    begin
      placed := false;
      for loaded: context_t do
        if !placed then
          clock(grant, arrival, false, loaded, next, leave, victim, write_back);
          placed := true;
        end;
      end;
    end;
  end;

  ruleset loaded: context_t do
    rule "clock, load"
      !hit_in_l5() & choices_valid(grant, arrival, victim, write_back) & load_possible(loaded)
    ==>
    begin
      clock(grant, arrival, true, loaded, contexts[loaded].stored_node, false, victim, write_back);
    end;
  end;

  -- The first context is only a placeholder argument.
  rule "clock"
    !hit_in_l5() & choices_valid(grant, arrival, victim, write_back)
  ==>
  var placed: boolean;
  begin
    placed := false;
    for loaded: context_t do
      if !placed then
        clock(grant, arrival, false, loaded, contexts[loaded].stored_node, false, victim, write_back);
        placed := true;
      end;
    end;
  end;

end;

-- Ownership and data

invariant "one entry per node"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != FREE & entries[b].state != FREE)
      -> entries[a].node != entries[b].node
  end end;

invariant "node in at most one way"
  forall a: way_t do forall b: way_t do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].node != tags[b].node
  end end;

invariant "every valid way holds its own node's line"
  forall w: way_t do tags[w].valid -> lines[w] = tags[w].node end;

invariant "no context in two slots"
  forall a: slot_t do forall b: slot_t do
    (a != b & slots[a].state != EMPTY & slots[b].state != EMPTY)
      -> slots[a].context != slots[b].context
  end end;

-- Parking

invariant "parked context points at an open entry of its node"
  forall c: context_t do
    contexts[c].parked
      -> (entries[contexts[c].entry].state != FREE
          & (in_slot(c) | entries[contexts[c].entry].node = contexts[c].stored_node))
  end;

invariant "parked context is leaving its slot"
  forall s: slot_t do
    (slots[s].state = LOOP & contexts[slots[s].context].parked)
      -> slots[s].stage = 5
  end;

-- Progress needs every waiter to have an open entry, because an open
-- entry always reaches its release. Deadlock detection covers the rest.
invariant "waiting context has an entry to wait for"
  forall c: context_t do
    contexts[c].full_wait -> exists e: entry_t do entries[e].state != FREE end
  end;
