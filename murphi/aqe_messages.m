-- Enqueue, acknowledgment, dequeue and doorbell messages of one queue.

const
  PTR_MOD: 16;                          -- pointers wrap here, stands in for 2^16
  RING: 8;                              -- ring size in slots
  WINDOW: 5;                            -- fill bitmap width, stands in for 56
  STEP: 4;                              -- commit cap per advance
  TAGS: 5;

  -- Fault switches, all false in the design. The Makefile sets one at a time
  -- to see each check fail once.
  FAULT_NO_PENDING: false;              -- no commit-pending flag
  FAULT_SHARED_SUBSLOT: false;          -- commit only in cycles without a bank ack
  FAULT_NO_CAP_CHECK: false;            -- window check against head instead of ctail

type
  pointer_t: 0..PTR_MOD-1;
  position_t: 0..RING-1;
  bit_t: 0..WINDOW-1;
  tag_t: scalarset(TAGS);
  tag_state_t: enum { TAG_FREE, TAG_WRITING, TAG_ACKED };
  slot_state_t: enum { SLOT_FREE, SLOT_RESERVED, SLOT_WRITTEN, SLOT_FILLED, SLOT_COMMITTED };

var
  -- QUEUE STATE
  head: pointer_t;
  rtail: pointer_t;
  ctail: pointer_t;
  fill: array [bit_t] of boolean;
  commit_pending: boolean;

  -- HOST WRITES IN FLIGHT
  tags: array [tag_t] of record
    state: tag_state_t;
    slot: pointer_t;                    -- undefined while free
  end;

  -- ENVIRONMENT
  producer_stopped: boolean;            -- no further ENQ is sent
  neighbour_hot: boolean;               -- another queue of the bank takes an ack every cycle

  -- GHOST SLOT OWNERSHIP
  slots: array [position_t] of slot_state_t;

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

function outstanding_tags(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if tags[t].state != TAG_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function filled_bits(): 0..WINDOW;
var count: 0..WINDOW;
begin
  count := 0;
  for i: bit_t do
    if fill[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- COMMIT ADVANCE
procedure advance();
var count: 0..STEP;
begin
  count := 0;
  while count < STEP & fill[0] do
    assert slots[position(ctail)] = SLOT_FILLED "ctail advanced over a slot not acknowledged";
    slots[position(ctail)] := SLOT_COMMITTED;
    for i := 0 to WINDOW - 2 do
      fill[i] := fill[i + 1];
    end;
    fill[WINDOW - 1] := false;
    ctail := next(ctail);
    count := count + 1;
  end;
  commit_pending := fill[0] & !FAULT_NO_PENDING;
end;

-- HAND SLOT TO A CONSUMER
procedure hand_over(p: pointer_t);
begin
  assert slots[position(p)] = SLOT_COMMITTED "slot handed to a consumer before it was committed";
  slots[position(p)] := SLOT_FREE;
end;

startstate "queue configured"
begin
  head := 0;
  rtail := 0;
  ctail := 0;
  for i: bit_t do
    fill[i] := false;
  end;
  commit_pending := false;
  for t: tag_t do
    tags[t].state := TAG_FREE;
    undefine tags[t].slot;
  end;
  producer_stopped := false;
  neighbour_hot := false;
  for p: position_t do
    slots[p] := SLOT_FREE;
  end;
end;

-- ENQ WITH HOST WRITE
ruleset t: tag_t do
  rule "ENQ accepted"
    !producer_stopped
    & tags[t].state = TAG_FREE
    & distance(head, rtail) < RING
    & (FAULT_NO_CAP_CHECK | distance(ctail, rtail) < WINDOW)
  ==>
    assert slots[position(rtail)] = SLOT_FREE "slot reserved while a consumer may still hold it";
    slots[position(rtail)] := SLOT_RESERVED;
    tags[t].state := TAG_WRITING;
    tags[t].slot := rtail;
    rtail := next(rtail);
  end;
end;

rule "producer stops"
  !producer_stopped
==>
  producer_stopped := true;
end;

-- HOST WRITE LANDS AND IS ACKNOWLEDGED
ruleset t: tag_t do
  rule "host acknowledges"
    tags[t].state = TAG_WRITING
  ==>
    assert slots[position(tags[t].slot)] = SLOT_RESERVED "host write to a slot not reserved";
    slots[position(tags[t].slot)] := SLOT_WRITTEN;
    tags[t].state := TAG_ACKED;
  end;
end;

-- ACKNOWLEDGMENT SUB-SLOT
ruleset t: tag_t do
  rule "acknowledgment applied"
    tags[t].state = TAG_ACKED
  ==>
  var offset: pointer_t;
  begin
    offset := distance(ctail, tags[t].slot);
    assert offset < WINDOW "acknowledgment outside the fill window";
    assert !fill[offset] "acknowledgment for a slot already filled";
    assert slots[position(tags[t].slot)] = SLOT_WRITTEN "acknowledgment before the host write";
    slots[position(tags[t].slot)] := SLOT_FILLED;
    fill[offset] := true;
    advance();
    tags[t].state := TAG_FREE;
    undefine tags[t].slot;
  end;
end;

-- COMMIT SUB-SLOT
rule "commit-pending advance"
  commit_pending & !(FAULT_SHARED_SUBSLOT & neighbour_hot)
==>
  advance();
end;

rule "neighbour queue turns hot"
  !neighbour_hot
==>
  neighbour_hot := true;
end;

-- DEQ
rule "DEQ accepted"
  head != ctail
==>
  hand_over(head);
  head := next(head);
end;

-- DOORBELL
ruleset new_head: pointer_t do
  rule "doorbell applied"
    distance(head, new_head) != 0 & distance(head, new_head) <= distance(head, ctail)
  ==>
    while head != new_head do
      hand_over(head);
      head := next(head);
    end;
  end;
end;

-- POINTER VALUES
invariant "head <= ctail <= rtail"
  distance(head, ctail) + distance(ctail, rtail) = distance(head, rtail);

invariant "ring never overfilled"
  distance(head, rtail) <= RING;

invariant "reservations inside the window"
  distance(ctail, rtail) <= WINDOW;

invariant "no fill bit beyond rtail"
  forall i: bit_t do i >= distance(ctail, rtail) -> !fill[i] end;

invariant "a set bit 0 is always commit-pending"
  FAULT_NO_PENDING | (fill[0] -> commit_pending);

invariant "one tag for each unacknowledged reservation"
  outstanding_tags() + filled_bits() = distance(ctail, rtail);

-- SLOT OWNERSHIP
invariant "committed slots are exactly head to ctail"
  forall p: pointer_t do
    distance(head, p) < distance(head, ctail) -> slots[position(p)] = SLOT_COMMITTED
  end;

invariant "free slots are exactly rtail to head plus the ring"
  forall p: pointer_t do
    (distance(rtail, p) < RING - distance(head, rtail)) -> slots[position(p)] = SLOT_FREE
  end;

-- PROGRESS
liveness "every reserved slot commits"
  ctail = rtail;

liveness "every committed slot can be dequeued"
  head = ctail;
