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
     - parked acknowledgments, in ``skew`` (added later, section Parked
       acknowledgments): "bank 0 pass 0: queue 496 has ctail 0 short of
       rtail 1 after its parked acknowledgment"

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
  case was kept at first. The case of section Parked acknowledgments now
  catches it.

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
   * - parked acknowledgments (5d57ee5)
     - default
     - 30 of 30
     - 19 of 20
     - 101
     - 477 s
   * - parked acknowledgments (5d57ee5)
     - seed 2
     - 30 of 30
     - 20 of 20
     - none
     - 479 s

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

Parked acknowledgments
----------------------

Survivor 3 of the seed-2 draw holds ``tag_ready[46]`` at 0 in the drain's
pick (``pick_mask``). A parked acknowledgment of tag 46 is then never
picked, so its queue's ctail stops and the tag is never freed. The
specification's acknowledgment path has the drain deliver every filled
tag, so a test only has to park tag 46 in the lane that the mutant
breaks and then read the queue. The stimuli above kept every
acknowledgment inside the bridge's 48 cycles, and none of them parked tag
46.

The new case, parked acknowledgments in ``skew`` (test plan, section Cache
timing cases), holds the acknowledgments instead. In bank 0 and then in
bank 1, 64 queues on one macro take one ``ENQ`` each with the
acknowledgment held, so all 64 tags are in use and most of the queues are
evicted. The acknowledgments are released one a cycle in tag order. After
the first few refetches, each one evicts a settled dirty entry of the same
macro and its refill waits for the write-back, so the bank takes one
acknowledgment every other cycle. The refetch FIFO reaches seven entries
after 18 acknowledgments, ``ack_ready`` drops, and every later
acknowledgment of the bank is parked. A second pass releases from tag 32,
so the 18 tags that went straight to the bank in the first pass are parked
in the second. ``CFG_RD`` of every queue then checks ctail against rtail
and the model. Like the ``WINDOW`` case, the case holds acknowledgments
past the bridge's 48 cycles, up to 144 cycles after the write. It added
2,340 cycles to ``skew``. The RTL is unchanged.

Parked tags were counted with a print on every parked tag in a scratch copy
of the tag table, outside the repository. The ``skew`` rows are at
sign-off's seed, and the case alone parked the same tags at ``+seed`` 1,
2 and 3:

.. list-table::
   :header-rows: 1

   * - Run
     - Even lane
     - Odd lane
   * - ``skew`` before the case
     - 0 to 38, 42, 43
     - 0 to 38, 47
   * - ``skew`` with the case
     - 0 to 63
     - 0 to 63
   * - the case alone (``+test=ack_park``)
     - 0 to 63 (bank 0)
     - 0 to 63 (bank 1)

The case alone parks 46 tags in each pass (184 in all), tags 18 to 63 in
the first and 50 to 63 and 0 to 31 in the second. In the same scratch
copy, a pick that skips tag 46 in lane 0, and then one that skips it in
lane 1, failed both ``ack_park`` and ``skew``, for example::

   BENCH FAIL cycle 67549 (61401.587 ns) test skew: request 23319 issued at cycle 67542: CFG_RD queue 497: seen head 0 ctail 0; model allows head 0, ctail 1..1 (rtail 1)
   BENCH FAIL cycle 67566 (61417.040 ns) test skew: bank 1 pass 0: queue 497 has ctail 0 short of rtail 1 after its parked acknowledgment

These commands were run one at a time on the bench of commit 5d57ee5,
with three cores:

::

   signoff run signoff/aqe.toml --only lock,design,bench --out build/signoff/bench -j 3
   signoff run signoff/aqe.toml --only mutants --seed 2 --out build/signoff/mutants2 -j 3
   signoff run signoff/aqe.toml --only mutants --out build/signoff/mutants1 -j 3
   make assertion-faults

The bench check passed design 14 of 14 and bench 16 of 16, with
``bench_cmd_per_kcycle`` 998, ``bench_ack_per_kcycle`` 998 and
``bench_idle_latency_cycles`` 7 as before. The lock check had no lock
file to compare and gave N/A. The twelve runs took 11.5 s together
(``rtl_simulation_s``), and ``skew`` grew from 65,337 to 67,677 cycles.
The seed-2 mutant check caught mutant 3 in ``skew``, and its run log reads:

::

   BENCH FAIL cycle 66145 (60125.351 ns) test skew: bank 0 pass 0: queue 496 has ctail 0 short of rtail 1 after its parked acknowledgment

The reports read:

::

   default: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   seed 2:  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

In the seed-2 draw the check again proved mutants 21 and 107 equivalent.
The default draw's only survivor is still 101. ``make assertion-faults``
passed 24 of 24, ``skew`` included, from the all-ones start.

Not checked
-----------

- The cases were run only at four banks, the size of the frozen design.
  The parked acknowledgment case keeps its queues inside a bank at eight
  banks too, but was not run there.
- Coverage and the gate-level runs were not repeated with the new cases.
- Only the default draw and seed 2 were run.
