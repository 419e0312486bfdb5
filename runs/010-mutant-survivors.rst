010 Tests for the surviving mutants
===================================

The mutant check of sign-off 1.6d, run on the bench of commit 979633a at
the default draw, passed its bars with four survivors: 28 of 30 mutants
caught over all modules and 18 of 20 in control logic. This record covers
the cases added to the testbench for them, a second draw (``--seed 2``) to
see whether the cases only fit the first one, and the survivors that are
left. All runs used ``signoff run signoff/aqe.toml`` with three cores, and
the RTL is unchanged.

Survivors and the cases that catch them
---------------------------------------

Each survivor was first switched on by hand in the mutant check's own
netlist, and the new case was seen to fail on it and to pass with no
mutant on. The report lines are from the final mutant runs. The reasons
for the old runs' misses come from a scratch copy of the RTL with a print
added, outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Change and effect at the ports
     - Why no run saw it
     - Case that catches it (report line)
   * - 17 (default draw)
     - ``db_yield`` inverted in bank 2: a doorbell refetch yields on an
       idle bank, eight times, and does not yield to waiting commands. A
       doorbell to an evicted queue lands about 8 cycles late.
     - no run timed a doorbell
     - doorbell refetch, in ``latency``: "bank 2: a doorbell refetch on an
       idle bank was seen 10 cycles after the doorbell, a cached one after
       0; the refetch may lag by 4 at most"
   * - 20 (default draw)
     - the entry encoder of the third place of bank 2's acknowledgment
       apply queue gives entry 0 for entry 14, so that acknowledgment
       goes to another queue
     - no run put an acknowledgment of entry 14 two deep in that queue;
       skew reaches the second and third places for some entries only
     - acknowledgment backlog, in ``skew``: "ENQ queue 706: seen WINDOW
       ... model allows OK(head 0) (rtail 10, ctail 10..10)"
   * - 101 (default draw)
     - clock-gate enable (``touch``) of entry 3 of bank 2 stuck high. This
       is the entry's gate, not the LRU order.
     - nothing changes at the ports (below)
     - none, left with its reason
   * - 103 (default draw)
     - the cleaner's recheck of the valid flag reads the entry two below
       in bank 3. When that entry is free, the cleaner stops, dirty
       victims remain, and each costs a write-back cycle on the macro port.
     - a single miss after an idle spell answers in 7 cycles whether its
       victim is dirty or clean
     - cleaner, in ``latency``: "bank 3, free entry 5: command 9 of a
       burst after an idle spell took 8 cycles, expected 7"
   * - 26 (seed 2)
     - ``enter`` of entry 14 of bank 3 stuck low: its in-flight count goes
       below zero after the first command, so the entry stays busy and is
       never evicted or cleaned. The bank works with 15 entries.
     - a bank with one entry fewer only runs slower under crowding, which
       the specification allows
     - cleaner, with one more ``ENQ`` to the burst's first queue, in
       ``latency``: "bank 3, free entry 0: command 16 of a burst after an
       idle spell took 8 cycles, expected 7"
   * - 98 (seed 2)
     - ``db_yield_allowed_q`` inverted in bank 2: a doorbell refetch never
       yields to a waiting command
     - no run timed a doorbell against waiting commands
     - doorbell yield, in ``latency``: "bank 2: a doorbell refetch went
       ahead of the CFG_RD waiting behind a CFG_WR"
   * - 3 (seed 2)
     - the drain's pick ignores tag 46 in one lane when it is parked in the
       tag table, so its acknowledgment is lost
     - tags are issued lowest first, and no run parks tag 46
     - none, left (below)

The four cases are described in the test plan, section Cache timing cases.
The bench already has the twelve runs that sign-off allows, so the cases
were added to ``latency`` and ``skew`` and can also be run alone
(``+test=cleaner``, ``doorbell_refetch``, ``doorbell_yield``,
``ack_backlog``). Run alone at seed 1, the acknowledgment backlog case
gives every bank 63 of the 64 pairs of entry and place in the apply queue
(entry 4 of banks 1 to 3 and entry 5 of bank 0 never wait three deep).

Survivors left
--------------

- 101. Every strobe into a cache entry (allocate, enter, finish, refill,
  the pointer and bitmap loads, invalidate, written-back) is an AND with one
  of the terms of ``touch``. The one exception, the bitmap load of a refill,
  comes with ``fa_vector`` of the same entry, because a refill always uses
  an entry. So the gate is open in every cycle in which a register of the
  entry loads, and a gate that is always open only clocks registers that
  hold their value. A check in a scratch copy, over all
  twelve runs, found no strobe without ``touch``. The mutant costs clock
  power and nothing else, and no test at the ports can see it. The
  mutant check's proof did not finish within its minute.
- 3. The specification's drain rule makes this visible, but only when the
  acknowledgment of tag 46 is parked. That needs 46 lower tags held and the
  bank not ready, or with another tag waiting, when it arrives. Counted over
  seven runs of the bench at seed 1, parked tags reached 0 to 38, 42, 43 and
  47. Three stimuli were tried for a case that parks every tag: forty
  evicted queues of one bank with 48-cycle acknowledgments and a
  ``CFG_WR`` every 23 commands, the same over all banks interleaved, and
  one bank interleaved with cached queues of the others. The refetches
  never backed up far enough, and they parked at most tags 8 and 19, so no
  case was kept. A stimulus that parks every tag is still to be found.

Mutant runs
-----------

.. list-table::
   :header-rows: 1

   * - Bench
     - Draw
     - All modules
     - Control logic
     - Survivors
     - Time
   * - 979633a (before)
     - default
     - 28 of 30
     - 18 of 20
     - 17, 20, 101, 103
     - 
   * - first cases (3a93025, doorbell bound 3)
     - default
     - 30 of 30
     - 19 of 20
     - 101
     - 514 s
   * - first cases (3a93025)
     - seed 2
     - 28 of 30
     - 19 of 20
     - 3, 26, 98
     - 603 s
   * - final (a9393de)
     - default
     - 30 of 30
     - 19 of 20
     - 101
     - 485 s
   * - final (a9393de)
     - seed 2
     - 29 of 30
     - 20 of 20
     - 3
     - 519 s

The first default run was built before the doorbell refetch bound gained
its cycle of crossing jitter (3 to 4), which the final runs include. In the
final seed-2 run the check proved two drawn mutants equivalent and drew
others in their place (21, a reset value of ``db_yields_q``, and 107, a
reset of the apply queue), so its table differs from the first seed-2 run
in those rows. The final reports read:

::

   default: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   seed 2:  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Bench check
-----------

``--only lock,design,bench`` on the final bench: design 14 of 14 and bench
16 of 16 items passed, with ``bench_cmd_per_kcycle`` 998,
``bench_ack_per_kcycle`` 998 and ``bench_idle_latency_cycles`` 7 as before.
The twelve runs took 15.2 s together on a loaded machine; ``latency`` grew
from 15,009 to 59,846 cycles and ``skew`` from 26,237 to 65,337.

Not checked
-----------

- The cases were run only at four banks, the size of the frozen design.
- Coverage and the gate-level runs were not repeated with the new cases.
- Only the default draw and seed 2 were run.
