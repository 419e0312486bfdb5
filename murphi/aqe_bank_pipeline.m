-- One bank cycle by cycle: lookup, macro port, fetch-add sub-slots, cleaner and refetches.

const
  QUEUES: 3;
  ENTRIES: 2;
  TAGS: 2;                              -- host writes outstanding in the bank
  PTR_MOD: 4;                           -- pointers wrap here, stands in for 2^16
  RING: 2;                              -- ring size in slots
  WINDOW: 2;                            -- fill bitmap width, stands in for 56
  STEP: 1;                              -- commit cap per advance, stands in for 4
  OUT_DEPTH: 3;                         -- output FIFO, stands in for 6
  REFETCH_DEPTH: 2;
  ACK_YIELDS: 1;                        -- commands a lone refetch lets go first, stands in for 8
  COMMAND_BUDGET: 5;                    -- commands in one run
  DRAIN_LIMIT: 24;                      -- cycles after traffic stops by which the bank is idle

  -- Traffic of one run. The full product runs past five minutes, so the
  -- Makefile checks the bank in two runs, ENQ with DEQ, and ENQ with CFG_WR
  -- and ECC_INJ.
  WITH_DEQ: true;
  WITH_CFG_WR: true;

  -- Fault switches, all false in the design. The Makefile sets one at a time
  -- to see each check fail once.
  FAULT_NO_SERIALIZE: false;            -- commands enter LK behind CFG_WR
  FAULT_SKIP_ZERO_FILL: false;          -- write-back skips an all-zero bitmap
  FAULT_CLEAN_RACE: false;              -- cleaner clears dirty set by FA in the same cycle
  FAULT_ACK_REFUSED: false;             -- an ack that misses is handed back to the drain
  FAULT_ACK_YIELD_UNBOUNDED: false;     -- a lone refetch yields to every waiting command
  FAULT_YIELD_PAST_CFG_WR: false;       -- a yield lets a command enter LK behind CFG_WR

type
  queue_t: scalarset(QUEUES);
  entry_t: scalarset(ENTRIES);
  tag_t: scalarset(TAGS);
  pointer_t: 0..PTR_MOD-1;
  bit_t: 0..WINDOW-1;
  position_t: 0..RING-1;
  generation_t: 0..1;
  op_t: enum { OP_ENQ, OP_DEQ, OP_CFG_WR, OP_REFETCH };
  arrival_t: enum { ARRIVE_NONE, ARRIVE_ENQ, ARRIVE_DEQ, ARRIVE_CFG_WR };
  tag_state_t: enum { TAG_FREE, TAG_ISSUED, TAG_IN_BANK };
  slot_state_t: enum { SLOT_FREE, SLOT_RESERVED, SLOT_FILLED, SLOT_COMMITTED };

  word_t: record
    head: pointer_t;
    rtail: pointer_t;
    ctail: pointer_t;
    fill: array [bit_t] of boolean;
    generation: generation_t;           -- ghost, configuration the word belongs to
  end;

  entry_rec_t: record
    valid: boolean;
    filling: boolean;
    dirty: boolean;
    pending: boolean;                   -- commit-pending
    flagged: boolean;
    queue: queue_t;
    word: word_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    queue: queue_t;
    entry: entry_t;
    miss: boolean;                      -- this op refills its entry
    descriptor: generation_t;           -- descriptor read at LK
    tag: tag_t;                         -- carried acknowledgment
    aux: boolean;                       -- CFG_WR payload arrived
  end;

  result_t: record
    op: op_t;
    queue: queue_t;
    ok: boolean;
    slot: pointer_t;
    generation: generation_t;
  end;

var
  -- INPUTS
  command: record valid: boolean; op: op_t; queue: queue_t; end;
  traffic_stopped: boolean;
  budget: 0..COMMAND_BUDGET;
  stopped_cycles: 0..DRAIN_LIMIT;
  inject: record armed: boolean; queue: queue_t; end;
  injected: boolean;

  -- ACK PATH
  ack_input: record valid: boolean; tag: tag_t; end;
  ack_slot: record valid: boolean; tag: tag_t; entry: entry_t; end;
  refetch: array [0..REFETCH_DEPTH-1] of tag_t;
  refetch_count: 0..REFETCH_DEPTH;
  ack_yields: 0..ACK_YIELDS;            -- yields of the refetch at the head

  -- PIPELINE
  rd: stage_t;
  ec: stage_t;
  fa: stage_t;
  cfg_write: record valid: boolean; queue: queue_t; generation: generation_t; end;

  -- QSC AND MACROS
  entries: array [entry_t] of entry_rec_t;
  pointer_macro: array [queue_t] of record bad: boolean; word: word_t; end;
  descriptor_macro: array [queue_t] of generation_t;

  -- OUTPUT FIFO AND TAGS
  results: array [0..OUT_DEPTH-1] of result_t;
  result_count: 0..OUT_DEPTH;
  tags: array [tag_t] of record
    state: tag_state_t;
    queue: queue_t;
    slot: pointer_t;
    generation: generation_t;
  end;

  -- GHOST
  generation: array [queue_t] of generation_t;
  slots: array [queue_t] of array [position_t] of slot_state_t;
  passed: 0..ACK_YIELDS + 1;            -- commands into LK since the refetch reached the head

-- HELPERS
function distance(origin: pointer_t; target: pointer_t): pointer_t;
begin
  return (target + PTR_MOD - origin) % PTR_MOD;
end;

function next(p: pointer_t): pointer_t;
begin
  return (p + 1) % PTR_MOD;
end;

function position(p: pointer_t): position_t;
begin
  return p % RING;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.queue;
  undefine s.entry;
  undefine s.miss;
  undefine s.descriptor;
  undefine s.tag;
  undefine s.aux;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].valid := false;
  entries[e].filling := false;
  entries[e].dirty := false;
  entries[e].pending := false;
  entries[e].flagged := false;
  undefine entries[e].queue;
  undefine entries[e].word;
end;

procedure zero_word(var w: word_t; g: generation_t);
begin
  w.head := 0;
  w.rtail := 0;
  w.ctail := 0;
  for i: bit_t do
    w.fill[i] := false;
  end;
  w.generation := g;
end;

function fill_empty(w: word_t): boolean;
begin
  for i: bit_t do
    if w.fill[i] then
      return false;
    end;
  end;
  return true;
end;

function in_flight(e: entry_t): boolean;
begin
  return (rd.valid & rd.entry = e) | (ec.valid & ec.entry = e) | (fa.valid & fa.entry = e)
    | (ack_slot.valid & ack_slot.entry = e);
end;

function commands_in_pipe(): 0..3;
var count: 0..3;
begin
  count := 0;
  if rd.valid & rd.op != OP_REFETCH then count := count + 1; end;
  if ec.valid & ec.op != OP_REFETCH then count := count + 1; end;
  if fa.valid & fa.op != OP_REFETCH then count := count + 1; end;
  return count;
end;

function cfg_in_pipe(): boolean;
begin
  return (rd.valid & rd.op = OP_CFG_WR) | (ec.valid & ec.op = OP_CFG_WR)
    | (fa.valid & fa.op = OP_CFG_WR) | cfg_write.valid;
end;

-- Accepted ENQs whose acknowledgment has not been applied or freed.
function writes_outstanding(): 0..TAGS + OUT_DEPTH;
var count: 0..TAGS + OUT_DEPTH;
begin
  count := 0;
  for t: tag_t do
    if tags[t].state != TAG_FREE then count := count + 1; end;
  end;
  for i := 0 to OUT_DEPTH - 1 do
    if i < result_count then
      if results[i].op = OP_ENQ & results[i].ok then count := count + 1; end;
    end;
  end;
  return count;
end;

function resident(q: queue_t): boolean;
begin
  return exists e: entry_t do entries[e].valid & entries[e].queue = q & !entries[e].filling end;
end;

-- The copy of a queue's pointers that is current: the entry once filled, else the macro.
function broken(q: queue_t): boolean;
begin
  if resident(q) then
    return exists e: entry_t do entries[e].valid & entries[e].queue = q & entries[e].flagged end;
  end;
  return pointer_macro[q].bad;
end;

function current_word(q: queue_t): word_t;
begin
  for e: entry_t do
    if entries[e].valid & entries[e].queue = q & !entries[e].filling then
      return entries[e].word;
    end;
  end;
  return pointer_macro[q].word;
end;

function consistent(q: queue_t): boolean;
var w: word_t;
begin
  w := current_word(q);
  if w.generation != generation[q] then return false; end;
  if distance(w.head, w.ctail) + distance(w.ctail, w.rtail) != distance(w.head, w.rtail) then return false; end;
  if distance(w.head, w.rtail) > RING | distance(w.ctail, w.rtail) > WINDOW then return false; end;
  for i: bit_t do
    if i >= distance(w.ctail, w.rtail) & w.fill[i] then return false; end;
  end;
  for p: pointer_t do
    if distance(w.head, p) < distance(w.head, w.ctail) then
      if slots[q][position(p)] != SLOT_COMMITTED then return false; end;
    elsif distance(w.ctail, p) < distance(w.ctail, w.rtail) then
      if w.fill[distance(w.ctail, p)] then
        if slots[q][position(p)] != SLOT_FILLED then return false; end;
      else
        if slots[q][position(p)] != SLOT_RESERVED then return false; end;
      end;
    elsif distance(w.rtail, p) < RING - distance(w.head, w.rtail) then
      if slots[q][position(p)] != SLOT_FREE then return false; end;
    end;
  end;
  return true;
end;

function committed(q: queue_t): boolean;
var w: word_t;
begin
  w := current_word(q);
  return w.ctail = w.rtail;
end;

-- MACRO PORT WRITE
-- No word is written while its refill is in flight, so a refill takes the
-- macro word at FA rather than carrying it from RD. The assertion holds it to that.
-- An armed injection corrupts the next write of its queue's word, and an
-- error-flagged entry is written with inverted check bits, so both stay uncorrectable.
procedure port_write(q: queue_t; w: word_t; bad: boolean);
begin
  assert !(exists e: entry_t do entries[e].valid & entries[e].queue = q & entries[e].filling end)
    "macro word written while a refill of it is in flight";
  if bad | (inject.armed & inject.queue = q) then
    if inject.armed & inject.queue = q then
      inject.armed := false;
      undefine inject.queue;
    end;
    pointer_macro[q].bad := true;
    undefine pointer_macro[q].word;
  else
    pointer_macro[q].bad := false;
    pointer_macro[q].word := w;
  end;
end;

procedure write_back(e: entry_t);
var q: queue_t;
begin
  q := entries[e].queue;
  if entries[e].flagged then
    port_write(q, pointer_macro[q].word, true);
  elsif FAULT_SKIP_ZERO_FILL & fill_empty(entries[e].word) & !pointer_macro[q].bad then
    pointer_macro[q].word.head := entries[e].word.head;
    pointer_macro[q].word.rtail := entries[e].word.rtail;
    pointer_macro[q].word.ctail := entries[e].word.ctail;
    pointer_macro[q].word.generation := entries[e].word.generation;
  else
    port_write(q, entries[e].word, false);
  end;
  entries[e].dirty := false;
end;

-- COMMIT ADVANCE
procedure advance(e: entry_t);
var count: 0..STEP;
var q: queue_t;
begin
  q := entries[e].queue;
  count := 0;
  while count < STEP & entries[e].word.fill[0] do
    assert slots[q][position(entries[e].word.ctail)] = SLOT_FILLED "ctail advanced over a slot not acknowledged";
    slots[q][position(entries[e].word.ctail)] := SLOT_COMMITTED;
    for i := 0 to WINDOW - 2 do
      entries[e].word.fill[i] := entries[e].word.fill[i + 1];
    end;
    entries[e].word.fill[WINDOW - 1] := false;
    entries[e].word.ctail := next(entries[e].word.ctail);
    count := count + 1;
  end;
  entries[e].pending := entries[e].word.fill[0];
  entries[e].dirty := true;
end;

-- ACKNOWLEDGMENT UNIT
procedure apply_ack(e: entry_t; t: tag_t);
var q: queue_t;
var offset: pointer_t;
begin
  q := tags[t].queue;
  assert tags[t].state = TAG_IN_BANK "acknowledgment applied twice";
  assert entries[e].valid & entries[e].queue = q & !entries[e].filling "acknowledgment applied to an entry of another queue";
  if !entries[e].flagged then
    assert tags[t].generation = generation[q] "acknowledgment from an older configuration";
    offset := distance(entries[e].word.ctail, tags[t].slot);
    assert offset < WINDOW "acknowledgment outside the fill window";
    assert !entries[e].word.fill[offset] "acknowledgment for a slot already filled";
    assert slots[q][position(tags[t].slot)] = SLOT_RESERVED "acknowledgment for a slot not reserved";
    slots[q][position(tags[t].slot)] := SLOT_FILLED;
    entries[e].word.fill[offset] := true;
    advance(e);
  end;
  tags[t].state := TAG_FREE;
  undefine tags[t].queue;
  undefine tags[t].slot;
  undefine tags[t].generation;
end;

procedure push_result(op: op_t; q: queue_t; ok: boolean; slot: pointer_t; g: generation_t);
begin
  assert result_count < OUT_DEPTH "output FIFO overflow";
  results[result_count].op := op;
  results[result_count].queue := q;
  results[result_count].ok := ok;
  if ok & op != OP_CFG_WR then
    results[result_count].slot := slot;
    results[result_count].generation := g;
  else
    undefine results[result_count].slot;
    undefine results[result_count].generation;
  end;
  result_count := result_count + 1;
end;

-- FETCH-ADD COMMAND SUB-SLOT
procedure fetch_add(s: stage_t);
var e: entry_t;
var q: queue_t;
var w: word_t;
begin
  e := s.entry;
  q := s.queue;
  w := entries[e].word;

  switch s.op
  case OP_ENQ:
    assert s.descriptor = generation[q] "ENQ mixed an old descriptor with new pointers";
    if entries[e].flagged then
      push_result(OP_ENQ, q, false, 0, 0);
    elsif distance(w.head, w.rtail) >= RING | distance(w.ctail, w.rtail) >= WINDOW then
      push_result(OP_ENQ, q, false, 0, 0);
    else
      assert w.generation = generation[q] "ENQ on pointers of another configuration";
      assert slots[q][position(w.rtail)] = SLOT_FREE "slot reserved twice";
      slots[q][position(w.rtail)] := SLOT_RESERVED;
      push_result(OP_ENQ, q, true, w.rtail, generation[q]);
      entries[e].word.rtail := next(w.rtail);
      entries[e].dirty := true;
    end;
  case OP_DEQ:
    assert s.descriptor = generation[q] "DEQ mixed an old descriptor with new pointers";
    if entries[e].flagged | w.head = w.ctail then
      push_result(OP_DEQ, q, false, 0, 0);
    else
      assert w.generation = generation[q] "DEQ on pointers of another configuration";
      assert slots[q][position(w.head)] = SLOT_COMMITTED "slot handed out before it was committed";
      slots[q][position(w.head)] := SLOT_FREE;
      push_result(OP_DEQ, q, true, w.head, generation[q]);
      entries[e].word.head := next(w.head);
      entries[e].dirty := true;
    end;
  case OP_CFG_WR:
    if (entries[e].flagged & writes_outstanding() > 0) | (!entries[e].flagged & w.rtail != w.ctail) then
      push_result(OP_CFG_WR, q, false, 0, 0);
    else
      push_result(OP_CFG_WR, q, true, 0, 0);
      generation[q] := 1 - generation[q];
      for p: position_t do
        slots[q][p] := SLOT_FREE;
      end;
      clear_entry(e);
      cfg_write.valid := true;
      cfg_write.queue := q;
      cfg_write.generation := generation[q];
    end;
  else
    error "unexpected op in the command sub-slot";
  end;
end;

function cfg_waiting(): boolean;
begin
  return (rd.valid & rd.op = OP_CFG_WR & !rd.aux) | (ec.valid & ec.op = OP_CFG_WR & !ec.aux)
    | (fa.valid & fa.op = OP_CFG_WR & !fa.aux);
end;

function idle(): boolean;
begin
  return !command.valid & !rd.valid & !ec.valid & !fa.valid & !cfg_write.valid
    & !ack_input.valid & !ack_slot.valid & refetch_count = 0 & result_count = 0
    & (forall t: tag_t do tags[t].state = TAG_FREE end)
    & (forall q: queue_t do broken(q) | committed(q) end);
end;

procedure retire_result();
var found: boolean;
begin
  if result_count > 0 then
    if results[0].op = OP_ENQ & results[0].ok then
      found := false;
      for t: tag_t do
        if !found & tags[t].state = TAG_FREE then
          found := true;
          tags[t].state := TAG_ISSUED;
          tags[t].queue := results[0].queue;
          tags[t].slot := results[0].slot;
          tags[t].generation := results[0].generation;
        end;
      end;
      if !found then
        return;
      end;
    end;
    for i := 0 to OUT_DEPTH - 1 do
      if i + 1 < result_count then
        results[i] := results[i + 1];
      else
        undefine results[i];
      end;
    end;
    result_count := result_count - 1;
  end;
end;

-- ONE CORE CYCLE
procedure cycle(arrival: arrival_t; arrival_queue: queue_t; payload: boolean; retire: boolean;
                deliver: boolean; deliver_tag: tag_t; clean: boolean; pick: entry_t);
var stall: boolean;
var port_busy: boolean;
var ack_unit_busy: boolean;
var ack_entry_hit: boolean;
var ack_entry: entry_t;
var ack_to_slot: boolean;
var ack_to_refetch: boolean;
var lk: stage_t;
var take_refetch: boolean;
var take_command: boolean;
var command_placed: boolean;
var command_ready: boolean;
var ack_yield: boolean;
var q: queue_t;
var found: boolean;
var victim_found: boolean;
var victim: entry_t;
var cleaned: array [entry_t] of boolean;
var applied_entry_valid: boolean;
var applied_entry: entry_t;
var old_pending: array [entry_t] of boolean;
var committed: boolean;
var cleared: word_t;
begin
  for e: entry_t do
    cleaned[e] := false;
    old_pending[e] := entries[e].pending & entries[e].valid & !entries[e].filling;
  end;
  clear_stage(lk);

  -- INGRESS AND PAYLOAD BUFFER
  -- A command that finds the input FIFO empty can enter LK in the same cycle.
  if !command.valid & arrival != ARRIVE_NONE then
    budget := budget - 1;
    command.valid := true;
    command.queue := arrival_queue;
    switch arrival
    case ARRIVE_ENQ: command.op := OP_ENQ;
    case ARRIVE_DEQ: command.op := OP_DEQ;
    else command.op := OP_CFG_WR;
    end;
  end;
  if payload then
    if rd.valid & rd.op = OP_CFG_WR then rd.aux := true; end;
    if ec.valid & ec.op = OP_CFG_WR then ec.aux := true; end;
    if fa.valid & fa.op = OP_CFG_WR then fa.aux := true; end;
  end;

  stall := fa.valid & fa.op = OP_CFG_WR & !fa.aux;
  ack_unit_busy := fa.valid & fa.op = OP_REFETCH & !stall;

  -- ACK INPUT LOOKUP
  ack_entry_hit := false;
  ack_to_slot := false;
  ack_to_refetch := false;
  if ack_input.valid then
    for e: entry_t do
      if entries[e].valid & entries[e].queue = tags[ack_input.tag].queue & !entries[e].filling then
        ack_entry_hit := true;
        ack_entry := e;
      end;
    end;
    if ack_entry_hit then
      ack_to_slot := !ack_slot.valid | !ack_unit_busy;
    elsif FAULT_ACK_REFUSED then
      tags[ack_input.tag].state := TAG_ISSUED;
      ack_input.valid := false;
      undefine ack_input.tag;
    else
      ack_to_refetch := refetch_count < REFETCH_DEPTH;
    end;
  end;

  -- LK SELECTION
  -- A lone refetch, with no acknowledgment arriving behind it, lets a waiting
  -- command go first, up to ACK_YIELDS times. A yield counts whether or not
  -- the command then finds its entry.
  port_busy := cfg_write.valid;
  take_refetch := false;
  take_command := false;
  command_placed := command.valid & result_count + commands_in_pipe() < OUT_DEPTH;
  command_ready := command_placed & (FAULT_NO_SERIALIZE | !cfg_in_pipe());
  ack_yield := (command_ready | (FAULT_YIELD_PAST_CFG_WR & command_placed))
    & refetch_count = 1
    & !ack_input.valid
    & (ack_yields < ACK_YIELDS | FAULT_ACK_YIELD_UNBOUNDED);
  if !stall then
    if refetch_count > 0 & !ack_yield then
      take_refetch := true;
      q := tags[refetch[0]].queue;
    elsif ack_yield | (refetch_count = 0 & command_ready) then
      take_command := true;
      q := command.queue;
    end;
    if ack_yield & ack_yields < ACK_YIELDS then
      ack_yields := ack_yields + 1;
    end;
  end;

  if take_refetch | take_command then
    found := false;
    for e: entry_t do
      if entries[e].valid & entries[e].queue = q then
        found := true;
        lk.entry := e;
        lk.miss := false;
      end;
    end;

    if !found & !port_busy then
      -- Victim: not in flight, not filling, not commit-pending, invalid first,
      -- then without pending reservations, then any. Pick orders each pass, so
      -- it covers the oldest settled entry and the newest pending one alike.
      victim_found := false;
      for pass := 0 to 2 do
        if !victim_found then
          for e: entry_t do
            if !in_flight(e) & !(ack_entry_hit & ack_entry = e)
                & !entries[e].filling
                & !entries[e].pending then
              if (pass = 0 & !entries[e].valid)
                  | (pass = 1 & entries[e].valid
                     & (entries[e].flagged | entries[e].word.rtail = entries[e].word.ctail))
                  | (pass = 2 & entries[e].valid) then
                if !victim_found | e = pick then
                  victim := e;
                end;
                victim_found := true;
              end;
            end;
          end;
        end;
      end;

      if victim_found then
        port_busy := true;
        if entries[victim].valid & entries[victim].dirty then
          write_back(victim);
          cleaned[victim] := true;
          take_refetch := false;
          take_command := false;
        else
          clear_entry(victim);
          entries[victim].valid := true;
          entries[victim].filling := true;
          entries[victim].queue := q;
          lk.entry := victim;
          lk.miss := true;
          found := true;
        end;
      end;
    end;

    if found & (take_refetch | take_command) then
      lk.valid := true;
      lk.queue := q;
      if take_refetch then
        lk.op := OP_REFETCH;
        lk.tag := refetch[0];
        for i := 0 to REFETCH_DEPTH - 1 do
          if i + 1 < refetch_count then
            refetch[i] := refetch[i + 1];
          else
            undefine refetch[i];
          end;
        end;
        refetch_count := refetch_count - 1;
        ack_yields := 0;
        passed := 0;
      else
        if refetch_count > 0 & passed <= ACK_YIELDS then
          passed := passed + 1;
        end;
        lk.op := command.op;
        lk.descriptor := descriptor_macro[q];
        lk.aux := command.op != OP_CFG_WR;
        command.valid := false;
        undefine command.op;
        undefine command.queue;
      end;
    else
      clear_stage(lk);
    end;
  end;

  -- CLEANER ON AN IDLE PORT
  if clean & !port_busy & entries[pick].valid & entries[pick].dirty & !entries[pick].filling then
    write_back(pick);
    cleaned[pick] := true;
    port_busy := true;
  end;

  -- CFG_WR WORDS
  if cfg_write.valid then
    zero_word(cleared, cfg_write.generation);
    port_write(cfg_write.queue, cleared, false);
    descriptor_macro[cfg_write.queue] := cfg_write.generation;
    cfg_write.valid := false;
    undefine cfg_write.queue;
    undefine cfg_write.generation;
  end;

  -- FA: REFILL AND COMMAND SUB-SLOT
  applied_entry_valid := false;
  if fa.valid & !stall then
    if fa.miss then
      assert entries[fa.entry].valid & entries[fa.entry].queue = fa.queue & entries[fa.entry].filling "refill of a reallocated entry";
      entries[fa.entry].filling := false;
      if pointer_macro[fa.queue].bad then
        entries[fa.entry].flagged := true;
        undefine entries[fa.entry].word;
      else
        entries[fa.entry].word := pointer_macro[fa.queue].word;
        entries[fa.entry].pending := pointer_macro[fa.queue].word.fill[0];
      end;
    else
      assert entries[fa.entry].valid & entries[fa.entry].queue = fa.queue "hit entry reallocated before FA";
      assert !entries[fa.entry].filling "FA reached an entry that is still filling";
    end;

    if fa.op = OP_REFETCH then
      apply_ack(fa.entry, fa.tag);
      applied_entry_valid := true;
      applied_entry := fa.entry;
    else
      fetch_add(fa);
    end;
  end;

  -- ACKNOWLEDGMENT SUB-SLOT
  if ack_slot.valid & !ack_unit_busy then
    apply_ack(ack_slot.entry, ack_slot.tag);
    applied_entry_valid := true;
    applied_entry := ack_slot.entry;
    ack_slot.valid := false;
    undefine ack_slot.tag;
    undefine ack_slot.entry;
  end;

  -- COMMIT SUB-SLOT
  committed := false;
  for pass := 0 to 1 do
    for e: entry_t do
      if !committed & old_pending[e] & entries[e].valid & entries[e].pending & !entries[e].flagged
          & !(applied_entry_valid & applied_entry = e)
          & (pass = 1 | e = pick) then
        advance(e);
        committed := true;
      end;
    end;
  end;

  if FAULT_CLEAN_RACE then
    for e: entry_t do
      if cleaned[e] then entries[e].dirty := false; end;
    end;
  end;

  -- ACK INPUT MOVES ON
  if ack_to_slot then
    ack_slot.valid := true;
    ack_slot.tag := ack_input.tag;
    ack_slot.entry := ack_entry;
  elsif ack_to_refetch then
    refetch[refetch_count] := ack_input.tag;
    refetch_count := refetch_count + 1;
  end;
  if ack_to_slot | ack_to_refetch then
    ack_input.valid := false;
    undefine ack_input.tag;
  end;

  -- PIPELINE MOVES ON
  if !stall then
    fa := ec;
    ec := rd;
    rd := lk;
  end;

  -- RETIRE
  -- Results pushed in this cycle are seen by retire in the next one, so the
  -- head is taken at the end of the cycle. An ENQ result needs a free tag.
  if retire then
    retire_result();
  end;

  -- TAG DRAIN
  if deliver & tags[deliver_tag].state = TAG_ISSUED & !ack_input.valid then
    tags[deliver_tag].state := TAG_IN_BANK;
    ack_input.valid := true;
    ack_input.tag := deliver_tag;
  end;
end;

startstate "bank after the init walk, every queue configured"
begin
  command.valid := false;
  undefine command.op;
  undefine command.queue;
  traffic_stopped := false;
  budget := COMMAND_BUDGET;
  stopped_cycles := 0;
  inject.armed := false;
  undefine inject.queue;
  injected := false;
  ack_input.valid := false;
  undefine ack_input.tag;
  ack_slot.valid := false;
  undefine ack_slot.tag;
  undefine ack_slot.entry;
  for i := 0 to REFETCH_DEPTH - 1 do
    undefine refetch[i];
  end;
  refetch_count := 0;
  ack_yields := 0;
  passed := 0;
  clear_stage(rd);
  clear_stage(ec);
  clear_stage(fa);
  cfg_write.valid := false;
  undefine cfg_write.queue;
  undefine cfg_write.generation;
  for e: entry_t do
    clear_entry(e);
  end;
  for q: queue_t do
    pointer_macro[q].bad := false;
    zero_word(pointer_macro[q].word, 0);
    descriptor_macro[q] := 0;
    generation[q] := 0;
    for p: position_t do
      slots[q][p] := SLOT_FREE;
    end;
  end;
  for i := 0 to OUT_DEPTH - 1 do
    undefine results[i];
  end;
  result_count := 0;
  for t: tag_t do
    tags[t].state := TAG_FREE;
    undefine tags[t].queue;
    undefine tags[t].slot;
    undefine tags[t].generation;
  end;
end;

-- ENVIRONMENT
ruleset q: queue_t do
  rule "ECC_INJ arms a double-bit flip"
    WITH_CFG_WR & !injected & !traffic_stopped
  ==>
    injected := true;
    inject.armed := true;
    inject.queue := q;
  end;
end;

rule "traffic stops"
  !traffic_stopped
==>
  traffic_stopped := true;
end;

-- CLOCK
-- Each parameter is one input of the cycle: a command from ingress, the CFG_WR
-- payload, the drain delivering an acknowledgment, and the cleaner (pick also
-- stands in for the victim and commit order). Retire takes a result whenever it
-- has a tag for it.
-- Once traffic stops, retire, the drain and the payload buffer never hold back,
-- so a bank that is not idle DRAIN_LIMIT cycles later waits for ever.
ruleset arrival: arrival_t; arrival_queue: queue_t; payload: boolean;
        deliver: boolean; deliver_tag: tag_t; clean: boolean; pick: entry_t do
  rule "cycle"
    (arrival = ARRIVE_NONE | (!command.valid & !traffic_stopped & budget > 0))
    & (WITH_DEQ | arrival != ARRIVE_DEQ)
    & (WITH_CFG_WR | arrival != ARRIVE_CFG_WR)
    & (payload = cfg_waiting() | (!traffic_stopped & !payload))
    & (!deliver | tags[deliver_tag].state = TAG_ISSUED)
    & (deliver | !traffic_stopped | !(exists t: tag_t do tags[t].state = TAG_ISSUED end))
    & (!clean | (!traffic_stopped & entries[pick].valid & entries[pick].dirty & !entries[pick].filling))
  ==>
    cycle(arrival, arrival_queue, payload, true, deliver, deliver_tag, clean, pick);
    if traffic_stopped & stopped_cycles < DRAIN_LIMIT then
      stopped_cycles := stopped_cycles + 1;
    end;
  end;
end;

-- INVARIANTS
invariant "one entry for each queue"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].valid & entries[b].valid) -> entries[a].queue != entries[b].queue
  end end;

invariant "a set bit 0 is always commit-pending"
  forall e: entry_t do
    (entries[e].valid & !entries[e].filling & !entries[e].flagged & entries[e].word.fill[0])
      -> entries[e].pending
  end;

-- A queue whose CFG_WR words are written in this cycle is skipped.
invariant "current pointers agree with the slots handed out"
  forall q: queue_t do
    broken(q) | (cfg_write.valid & cfg_write.queue = q) | consistent(q)
  end;

-- Commands that enter LK while an acknowledgment refetch waits at the head
invariant "an acknowledgment refetch at the head lets at most ACK_YIELDS commands go first"
  passed <= ACK_YIELDS;

-- PROGRESS
invariant "every command retires and every acknowledgment commits once traffic stops"
  stopped_cycles = DRAIN_LIMIT -> idle();
