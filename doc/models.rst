Protocol models
===============

The queue protocol is checked by two Murphi models in ``murphi/`` before the
bank RTL is written. The message model holds one queue and the messages that
move its pointers. The bank pipeline model holds one bank cycle by cycle, with
its queue state cache (QSC), the single macro port, the cleaner and the
refetch path. Both use ghost state (slot ownership and the configuration a
pointer word belongs to) that the hardware does not have, so a wrong pointer
shows up as a slot handed out in the wrong state.

``make model`` runs both outside CI. It calls ``make -C murphi``, which
generates the verifiers with Rumur (Debian package ``rumur``), compiles them
with ``-O2 -mcx16`` and runs each under a five-minute limit with four
threads. Generated C, binaries and logs go to ``build/model/``. A run fails if
the verifier reports an error or does not finish. ``make -C murphi faults``
runs each model again with one design rule broken and fails unless every such
run reports an error, so each check is seen to fail once.

Idle fields (free tags, empty pipeline stages, invalid entries, empty FIFO
slots) are undefined in both models, so they do not multiply the states.

Message model
-------------

``aqe_messages.m`` holds the pointers, fill bitmap and commit-pending flag of
one queue, five host-write tags, and the ownership state of every ring slot.
Each message is one atomic step:

- ``ENQ`` reserves the slot at rtail when the ring and window checks pass and
  issues its host write with a tag.
- The host writes the slot and returns the acknowledgment, in any order.
- The acknowledgment sub-slot sets the fill bit and advances ctail over up to
  four set bits.
- The commit sub-slot advances a commit-pending queue by up to four more.
- ``DEQ`` hands out the slot at head when head differs from ctail.
- A doorbell with any head value is applied only inside (head, ctail].

The sizes are ring 8, fill window 5, commit step 4 and pointers modulo 16.
Five reservations can be outstanding, so a run of five filled slots needs two
advances.

The model checks:

- Ownership: a slot is reserved only when free, written only when reserved,
  committed only after its acknowledgment, and handed to a consumer only when
  committed, once.
- Pointer values: head <= ctail <= rtail in modular order, rtail - head <= 8,
  rtail - ctail <= 5, no fill bit at or beyond rtail, and a set bit 0 always
  has commit-pending set.
- Order: every ctail step passes a slot whose acknowledgment was applied.
- Progress: from every state a state with ctail = rtail and one with
  head = ctail can be reached (Rumur ``liveness``). A "producer stops" step
  is part of the model, so progress must hold without help from later
  commands.

Decisions
~~~~~~~~~

- One atomic step per message is exact for one queue. In one cycle the
  sub-slots read registered values and write disjoint fields, and the order
  command, ``DEQ``, doorbell, acknowledgment or commit reproduces every read.
- Starvation of the commit by a hot queue in the same bank is modelled by a
  "neighbour turns hot" step after which the bank takes an acknowledgment in
  every cycle for ever.
- A ``DEQ`` moves head at its response, so its slot is free for the producer
  at once. A remote consumer must read the slot before the producers can lap
  the ring (size minus (rtail - head) more ``ENQ`` commands). This follows
  from the rules as written. The interface specification must state it.

Left out
~~~~~~~~

- ``CFG_WR``, ``CFG_RD`` and ECC, which the bank model covers.
- The tag table's drop of an acknowledgment whose tag is not outstanding.
- Doorbell FIFO depth and clock crossing. Any head value can arrive at any
  time, which covers stale and reordered doorbells.

Bank pipeline model
-------------------

``aqe_bank_pipeline.m`` holds one bank at the smallest size at which requests
collide: three queues, two QSC entries, two tags, a three-entry output FIFO
(enough for a command in each of RD, EC and FA) and a two-entry refetch FIFO. Pointers run modulo 4 with rings of 2 slots, a fill
window of 2 and a commit step of 1, so a run of two filled slots leaves an
entry commit-pending.

Each clock rule is one core cycle. Its parameters are the inputs of the cycle:
a command from ingress, the ``CFG_WR`` payload, an acknowledgment from the
drain and the cleaner's choice of entry. One cycle runs in this order:

1. The acknowledgment input register looks up the QSC. A hit on a filled
   entry moves to the acknowledgment sub-slot. A miss, or a hit on a filling
   entry, moves to the refetch FIFO.
2. LK takes the head of the refetch FIFO, else the waiting command if no
   ``CFG_WR`` is in flight and its output FIFO slot can be reserved. A
   refetch that is alone in the FIFO, with no acknowledgment in the input
   register, lets such a command go first once (``ACK_YIELDS``, standing in
   for eight), counted until the refetch enters LK. A hit
   needs no port. A miss chooses a victim that has no operation in flight,
   is not filling and is not commit-pending: an invalid entry first, then one
   without pending reservations, then any. A dirty victim is written back in
   this cycle (pointer word and bitmap together) and LK retries in the next.
   A clean victim is reallocated at once, marked filling, and its word read.
3. The cleaner writes back one dirty, filled entry if the port is idle.
4. ``CFG_WR`` words are written in the cycle after its FA, on both ports.
5. FA refills the entry (error flag if the word is uncorrectable) and runs
   the command sub-slot, or the refetch's acknowledgment.
6. The acknowledgment sub-slot applies its acknowledgment unless a refetch
   used the acknowledgment unit in FA.
7. The commit sub-slot advances one commit-pending entry that the
   acknowledgment unit did not touch.
8. The stages move on unless FA holds a ``CFG_WR`` whose payload has not
   arrived. Retire takes the head result if it has a tag for it, and the
   drain may deliver one acknowledgment.

``ECC_INJ`` is a step that arms a double-bit flip for the next write of one
queue's pointer word. A refill of that word sets the entry's error flag.

The model checks:

- Ownership and order as in the message model, with one ghost slot array a
  queue. An acknowledgment must find its own queue's entry and configuration.
- Pointer values: the current copy of every queue (the filled entry if there
  is one, else the macro word) agrees with the ghost slots and belongs to the
  current configuration. At most one entry holds a queue.
- Case R7: a command's descriptor, read at LK, belongs to the same
  configuration as the pointers it changes at FA.
- Case A: a write-back that loses the bitmap or a pointer shows up at once
  as a disagreement between the macro word and the slots.
- Case C: an error-flagged queue answers ``ECC``, its acknowledgments free
  only their tags, and its word stays uncorrectable through write-back until
  a ``CFG_WR`` with no write of the bank outstanding.
- No macro word is written while its refill is in flight, which is why the
  model takes the refill word at FA.
- An acknowledgment refetch at the head of the FIFO lets at most
  ``ACK_YIELDS`` commands enter LK before it.
- Progress: after a "traffic stops" step retire, the drain and the payload
  buffer never hold back, and 24 cycles later every command has retired,
  every tag is free and ctail = rtail for every queue without an error.
  This bounded check replaces Rumur's ``liveness``, whose proof phase alone
  took longer than five minutes here.

Decisions
~~~~~~~~~

- A refetch applies its acknowledgment through the same acknowledgment unit
  as a direct one. A direct acknowledgment waits one cycle in the sub-slot
  register when a refetch is in FA, and the input register waits behind it.
  Two acknowledgments of one entry in one cycle would otherwise write the
  same bitmap.
- The victim choice excludes the entry that the acknowledgment input register
  hits in the same cycle, and the entry held in the acknowledgment sub-slot.
  Otherwise an acknowledgment looked up in cycle n is applied in cycle n+1
  to an entry reallocated to another queue.
- "Evicted only when every entry has pending reservations" is read over the
  candidates, the entries with nothing in flight.
- An error-flagged entry counts as one without pending reservations.
- The cleaner clears dirty only for the values it wrote. An FA update of the
  same entry in the same cycle leaves it dirty.
- The output FIFO slot of a command is reserved at LK against the FIFO count
  plus the commands in RD, EC and FA.

Left out
~~~~~~~~

The full product of traffic runs past five minutes, so the bank is checked
in two runs that differ in traffic:

.. list-table::
   :header-rows: 1

   * - run
     - commands
     - commands in a run
   * - ``bank_deq``
     - ``ENQ``, ``DEQ``
     - 5
   * - ``bank_cfg_wr``
     - ``ENQ``, ``CFG_WR``, ``ECC_INJ`` (once)
     - 4

Also left out:

- Doorbells, which move head through their own sub-slot and are covered by
  the message model. ``CFG_RD``, ``STAT_RD`` and ``BAD_CFG`` are left out too.
- The descriptor's enable and owner checks, and ECC on the descriptor.
- The init walk and resets. The model starts after the walk with every queue
  configured and zero pointers.
- Retire back-pressure from ``rsp_ready`` and host-write credits. Retire is
  held only by the lack of a tag.
- LRU order. The cleaner's and the victim's entry are free choices within
  each class of victim, so the least recently used entry without pending
  reservations and the most recently used pending entry are both covered.
- The yield of a doorbell refetch and its count shared with an
  acknowledgment refetch ahead of it, since the model has no doorbells. The
  bench's ``skew`` and ``doorbell_yield`` runs check the bound of eight
  commands past a doorbell.
- A count of more than one yield. With five commands a run, one yield is
  the most that reaches both a yield and a used-up count.
- The two-per-cycle drain across banks. One bank takes one acknowledgment a
  cycle, delivered at any time.

Results
-------

Both models pass with the design rules. The model checker found no counterexample to the
rules of the working contract. The decisions above are the points that the
rules leave open and that the RTL must follow. The bank runs below are of
the model with the acknowledgment refetch's yield (release 1.3), with 2 to
3% more states than before it.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
   * - ``messages``
     - 79,552
     - 587,360
     - 6 s
   * - ``bank_deq``
     - 1,149,365
     - 18,624,135
     - 168 s
   * - ``bank_cfg_wr``
     - 1,136,314
     - 19,237,582
     - 165 s

Each fault run breaks one rule, and the error it reports becomes a bench case.

.. list-table::
   :header-rows: 1

   * - fault run
     - rule broken
     - error reported
     - bench case
   * - ``messages_no_pending``
     - no commit-pending flag (R3)
     - ctail stops short of rtail after acknowledgments 1, 2, 3, 4, 0
     - five ``ENQ`` to one queue, acknowledgments in that order, then idle
       cycles; ctail must reach rtail and a ``DEQ`` of slot 4 must succeed
   * - ``messages_shared_subslot``
     - commit only in cycles without an acknowledgment (case B)
     - ctail stops while another queue of the bank takes an
       acknowledgment every cycle
     - queue X left commit-pending, then a hot queue in the same bank with
       one acknowledgment a cycle; X's ctail must reach its rtail
   * - ``messages_no_cap_check``
     - window checked against head instead of ctail
     - more reservations than the fill window
     - fill the window of a queue whose head has moved; the next ``ENQ``
       answers ``WINDOW``
   * - ``bank_ack_refused``
     - an acknowledgment that misses is handed back to the drain (R2)
     - a tag is never freed once traffic stops
     - skew run of three queues in one bank with two QSC entries; every
       tag free and every ctail equal to rtail at the end
   * - ``bank_skip_zero_fill``
     - write-back skips an all-zero bitmap (case A)
     - macro word with a fill bit beyond its rtail after a cleaner write-back
     - acknowledgments out of order, cleaner write-back in between, commit,
       eviction and refill; the refilled queue must accept its next
       acknowledgment and commit in order
   * - ``bank_clean_race``
     - cleaner clears dirty set by FA in the same cycle
     - macro word behind the slots handed out after an eviction
     - ``ENQ`` to a queue in the cycle its entry is cleaned, then a miss
       that evicts it; the next ``ENQ`` must get the following slot
   * - ``bank_no_serialize``
     - commands enter LK behind ``CFG_WR`` (R7)
     - the ``ENQ`` behind ``CFG_WR`` reaches FA with an entry that
       ``CFG_WR`` has invalidated, after reading the old descriptor at LK
     - ``CFG_WR`` followed by ``ENQ`` and ``DEQ`` to the same queue at each
       gap from 1 to 6 cycles
   * - ``bank_ack_yield_unbounded``
     - a lone acknowledgment refetch yields to every waiting command
     - a second command enters LK ahead of the refetch
     - bank assertion that no more than eight commands pass a waiting
       acknowledgment refetch, seen to fire in ``skew`` (assertion faults
       check, case ``bank_ack_yield``)
   * - ``bank_yield_past_cfg_wr``
     - the yield lets a command enter LK while a ``CFG_WR`` is in flight
     - a hit entry reallocated before FA, as in ``bank_no_serialize``
     - as ``bank_no_serialize``
