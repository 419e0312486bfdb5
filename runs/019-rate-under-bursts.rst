019 Rate under bursts of misses to one bank
===========================================

Release 1.2 lost up to 10 command cycles in a 50,000-cycle window of the
spread workload on seeds 1 to 5, so ``make rate-seeds`` failed (record
018). This record measures those losses over 20 seeds, compares the ways
to remove them, and gives the bank rules that release 1.3 takes. It is an
RTL change after the freeze, and its reason is that failing own check of
runs signoff-11 and signoff-12.

Baseline
--------

``make rate-monitor`` binds a monitor into every bank and the top of the
bench and builds it twice: with the project's simulator and with Verilator
and sign-off's bench options. It runs the ``workload`` and ``hot`` runs on
seeds 1 to 20 (the fitting set), at the default window of 50,000 cycles and
at 27,000 cycles. For every cycle of the sustained window in which retire
takes no result, it records what the loaded bank's lookup did four cycles
earlier, its entries with pending reservations, whether the lookup's
allocation evicted another pending entry, which macro of the pair the
lookup and the waiting command used, and any write-back. Its count must
agree with the bench's own count of cycles without a command in every log.
Seeds 1 to 5 give the losses of record 018 in both builds, so the monitor
leaves the random sequence alone.

On the release 1.2 RTL the workload lost 149 cycles in the 3.08 million
window cycles of both builds, and the hot queue none:

.. list-table::
   :header-rows: 1

   * - build
     - 50,000 cycles
     - 27,000 cycles
     - worst window
   * - simulator
     - 47
     - 31
     - 9
   * - Verilator
     - 42
     - 29
     - 10

.. list-table::
   :header-rows: 1

   * - the loaded bank's lookup did
     - losses
     - its allocation evicted a pending entry
     - same / other macro as the waiting command
   * - acknowledgment refetch
     - 62
     - 11
     - 27 / 35
   * - acknowledgment refetch held by a write-back
     - 17
     - -
     - 9 / 8
   * - eviction write-back blocking a refill
     - 45
     - -
     - 45 / 0
   * - doorbell refetch
     - 19
     - 7
     - 9 / 10
   * - doorbell refetch held by a write-back
     - 6
     - -
     - 3 / 3

The loaded bank held 11 to 15 pending entries at each loss (13 on
average). Every bank reached 16 pending entries, in about 0.04% of the
window cycles, and 14 or more in about 12%. An allocation evicted a pending
entry in about 3.2% of the cycles of each bank, about 50,000 times per bank
and build. So the refetches that take the lookup, and the dirty victims
that they and the commands then find, come from a cache whose entries are
nearly all pending, as record 018 found on 15 losses.

Levers
------

Each lever was built in a scratch copy and measured on the fitting set in
both builds. Cells and the slack estimate come from synthesis, whose cell
count moves by about 1% between builds of nearly equal RTL.

.. list-table::
   :header-rows: 1

   * - lever
     - lost cycles, simulator / Verilator
     - cells (synthesis)
     - estimate, clk missed by
     - result
   * - none (release 1.2)
     - 78 / 71
     - 131,859
     - 133 ps
     - baseline
   * - 32 entries a bank (``QSC_TOTAL`` 128)
     - 0 / not run
     - 202,069
     - 278 ps
     - rejected: 25% more area in the fixed outline and 145 ps more on the
       entry loops
   * - most recently used pending entry evicted
     - 4 / 2
     - about +4,800
     - 143 ps (with the yield)
     - taken
   * - acknowledgment refetch yields to waiting commands, up to eight
       times, past a waiting doorbell refetch
     - 0 / 0
     - about +20
     - 159 ps
     - rejected: commands passed a doorbell refetch more than eight times,
       so ``skew`` failed
   * - the same, only while no other acknowledgment refetch waits, with
       the eviction above
     - 0 / 0
     - 136,720
     - 143 ps
     - rejected: ``skew`` failed as above
   * - the same, without the eviction above
     - 0 / 2
     - not built
     - -
     - rejected: ``skew`` failed as above
   * - acknowledgment refetch yields only while no doorbell refetch waits
     - 41 / 68
     - not built
     - -
     - rejected
   * - acknowledgment refetch yields where a waiting doorbell refetch
       would, counted for both
     - 31 / 30
     - about +20
     - -
     - taken, then narrowed
   * - both taken levers
     - 1 / 0
     - 136,262
     - 165 ps
     - rejected by review case T1 (below)
   * - both, the yield only while no other acknowledgment refetch waits or
       arrives
     - 1 / 3
     - 135,753
     - 127 ps
     - release 1.3
   * - both, with an acknowledgment also moving its entry in the LRU order
     - 0 / 6
     - not built
     - -
     - rejected
   * - the yield with that LRU rule, without the eviction rule
     - 23 / 18
     - not built
     - -
     - rejected

A write-back buffer and a second lookup for a refetch on the other macro of
the pair were not built. Neither would stop a refetch from taking the
lookup on its own macro, which is where most of the remaining losses are
(below), and the second lookup needs a second victim, RD and EC path.

The eviction rule takes the pending entry whose acknowledgments are the
furthest off, so its refetch mostly comes after the burst. It halves the
evictions of pending entries, from about 50,000 to about 20,000 per bank
in the fitting set. The yield lets an acknowledgment refetch wait while
commands of its bank flow, as a doorbell refetch already did, and it still
tries LK within nine lookup cycles of reaching the head of the refetch
FIFO. While a doorbell refetch waits behind it, an acknowledgment refetch
yields only where the doorbell would, so the interface note's bound of
eight commands past a doorbell holds. The first three yield variants above
broke that bound, and the ``skew`` run found it. The review of the rules
then found (case T1 of the design review) that a refetch that yields with
others queued behind it lets a run of refetches leave at one in nine
cycles, which in a bank with a standing backlog fills the refetch FIFO and
holds every tag. So an acknowledgment refetch yields only while it is alone
and no acknowledgment is in the bank's acknowledgment register, and a run
of refetches takes one lookup a cycle as before. Neither rule changes the
hot-queue loop or the FA stage. The eviction rule adds a second ordering of
the victim candidates beside the least recently used one, and the yield
adds a 4-bit count and a flag a bank, both on registered inputs of the
lookup select.

Held-out seeds
--------------

Seeds 21 to 60 were not used to choose or size anything, but they were run
three times. The first candidate (the yield while no other acknowledgment
refetch waits, past a waiting doorbell, with the eviction rule) lost 0 and
2 cycles there before the ``skew`` run rejected it. The second (the yield
whatever waits behind it, counted with a waiting doorbell) lost 6 and 5
before review case T1 rejected it. Each change was made for its failing
case alone. On seeds 21 to 60, both builds, both windows and 6.16 million
window cycles:

.. list-table::
   :header-rows: 1

   * - build
     - release 1.2
     - release 1.3
   * - simulator, 50,000 / 27,000 cycles
     - 119 / 54
     - 9 / 4
   * - Verilator, 50,000 / 27,000 cycles
     - 105 / 86
     - 3 / 3
   * - total, worst window
     - 364, 13
     - 19, 3

The hot queue lost no cycle in either release. Release 1.3 loses 19 times
fewer cycles, about 3 in a million, but not none. Its 19 losses were 5
acknowledgment refetches, 5 eviction write-backs blocking a refill, 6
doorbell refetches and 3 doorbell refetches held by a write-back, each at
12 to 14 pending entries. On the fitting set it lost 4 cycles (seeds 10,
17 and 20), none on seeds 1 to 5, so ``make rate-seeds`` passes. At
this rate a fresh set of five seeds would lose a cycle in most draws, so
the ``rate-held-out`` row stays in ``signoff/pending``. What remains is a
refetch or a write-back on the loaded bank's own macro while its input FIFO
holds the spare credits, which the yields cannot move once a second refetch
queues or the count is used up. A second lookup for a refetch on the other
macro of the pair, or more entries, are the levers left.

Directed runs
-------------

The bench is locked, and several of its directed runs depend on the bank's
rules. ``make case-conditions`` binds a second monitor into the bench and
counts, on the new RTL, what each run was written to reach:

.. list-table::
   :header-rows: 1

   * - run
     - condition
     - release 1.2
     - release 1.3
   * - ``doorbell_yield``
     - the probed queue evicted and its doorbell refetch passed by waiting
       commands, in every bank and round
     - 16 of 16 rounds, 8 yields each
     - the same
   * - ``ack_park``
     - every tag parked in the drain at least once in each lane
     - 46 tags a pass, 64 of 64 in each lane
     - 24 and 46 a pass, 56 of 64: tags 32 to 39 never parked
   * - ``hot``
     - the probe doorbell takes one lookup before the window
     - 1 lookup, 50 cycles before the window
     - the same
   * - ``latency``
     - idle misses at 7 cycles, every cleaner burst with clean victims and
       a last hit
     - 128 misses, 64 of 64 bursts
     - 134 misses, 64 of 64 bursts
   * - ``ack_backlog``
     - refetches with cached acknowledgments waiting behind them, up to
       four deep
     - 640 of 640, 128 four deep
     - 608 of 640, 128 four deep, but none of the case's evicted queues

``ack_park`` no longer meets its condition. Its 64 queues each take one
``ENQ`` with the acknowledgment held, so every entry is pending and each
miss now evicts the newest queue. The first queues stay cached, their
acknowledgments settle first, and the first pass parks tags only from 40
on. Tags 32 to 39 are therefore never parked in either lane, and the
drain of those tags is not seen by the bench. In ``ack_backlog`` the queues
that the case evicts stay cached, and one of the other queues is evicted
and refetched instead, so the case still runs refetches with waiting
acknowledgments, but not on the queues its description names. Both are
listed in ``signoff/pending`` as the ``case-conditions`` row.

Checks of the new rules
-----------------------

Counters in a scratch copy of the bank (not committed) show which of the
twelve bench runs reach the new branches, on sign-off's seed:

.. list-table::
   :header-rows: 1

   * - run
     - commands taken past a waiting acknowledgment refetch (past a waiting
       doorbell too)
     - cycles with the yield count used up
     - victims chosen as the newest pending entry (dirty)
   * - ``workload``
     - 329 (55)
     - 0
     - 2,758 (26)
   * - ``skew``
     - 1,110 (211)
     - 16
     - 4,500 (1,290)
   * - ``latency``
     - 0
     - 0
     - 3 (0)
   * - ``config``
     - 0
     - 0
     - 7 (0)

The other eight runs reach neither rule; ``hot`` has no refetched
acknowledgment. Merged over the twelve runs, sign-off's coverage check
counts every line and branch of the bank but the one ``ECC_INJ`` branch of
release 1.2 (810 of 812 lines, 372 of 373 branches). No run sends
acknowledgments of uncached queues into a bank with a standing backlog, the
case of review finding T1, so that case rests on the bank pipeline model
and on the assertion below.

- Two assertions in the bank: no more than eight commands enter LK while
  an acknowledgment refetch waits at the head, and no dirty victim is
  replaced without a write-back. The assertion faults check plants a patch
  for each, and each fires (``skew`` for the first, ``workload`` for the
  second).
- Two ``[[fault]]`` entries of the sign-off configuration plant the same
  faults, and the bench catches both.
- The bank pipeline model takes the yield with one yield standing in for
  eight, and checks that a refetch at the head lets no more commands go
  first. A yield without its count fails that invariant, and a yield past
  a ``CFG_WR`` fails the model's serialization check. The model's victim
  choice was already free within each class, so the new eviction order
  needed no change.

Layout
------

The outline, floorplan, macro and pin placement and power grid are those
of release 1.2. The floorplan step had sized the outline from the cells,
and the release 1.3 netlist took it to 865 rows (326.97 x 233.55 um), so
the outline is now held at release 1.2's 860 rows (325.080 x 232.200 um,
``OUTLINE_ROWS``), which the cells fill to 63.6% at the floorplan, inside
the 60 to 66% band. Two flow scripts changed, each for a report:

- The scan chains are stitched again in clock-tree order after the tree.
  The walk back from ``scan_out[12]`` stopped at a ``CKINVDCx20`` that
  placement repair had put in as a data repeater (FLW-0967), so the walk
  now takes the clock inverters as repeaters, as the scan shift check
  already did.
- Global routing left two M6 gcell edges one track over, with free tracks,
  after the repair that follows it, at (267.3, 106.0) and (267.3, 112.3)
  um. That is above the pin edge of bank 3's first pointer macro, where the
  columns of banks 2 and 3 stand back to back and M6 is the only
  horizontal layer that crosses them. The M6 reserve went from 5% to 2%,
  which left one edge over, and then to none. No pin is on M6 there.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-12)
     - release 1.3 (this layout)
   * - synthesized cells, area
     - 131,859, 36,742 um2
     - 137,834, 37,164 um2
   * - registers
     - 31,237
     - 31,257
   * - outline, utilization at the floorplan
     - 325.080 x 232.200 um, 62.9%
     - the same, 63.6%
   * - slack after detailed placement (flow, SS)
     - +28.4 ps
     - +2.3 ps
   * - cells after routing, cell area
     - 154,180, 24,704 um2
     - 160,305, 25,120 um2
   * - setup at SS, hold at FF (flow)
     - +31.8 ps, +11.8 ps
     - +28.8 ps, +10.8 ps
   * - worst hot-queue loop path (to an entry's pointers), SS
     - +37.9 ps
     - +29.0 ps
   * - worst lookup path (entry state through the victim choice), SS
     - +40.1 ps
     - +33.1 ps
   * - router markers, unrouted nets
     - 0, 0
     - 0, 0
   * - DEF md5
     - cad353a4
     - 4220faa7

The two path rows come from a timing of each routed netlist with its SPEF
and the functional constraints at SS. Both the hot-queue loop and the
lookup lost 7 to 9 ps, because the same outline holds 4% more cells and
the victim choice has a second ordering; neither rule touches the loop.
The 16 scan chains hold 1,953 or 1,954 flops each.

Run signoff-13
--------------

One whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 864e882 with an
empty build folder and sign-off 1.6d, from 07:00 to 09:53. The flow gave
the DEF above (md5 4220faa7). ::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 192 s
    SIGNOFF PASS aqe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every own check passed on the same layout: floorplan and scan, flow,
equivalence, scan shift (16 chains), reset X-check, clock gates, clock
tree (clk skew 26.7 ps against 30), cell audit (SLVT 25.0% synthesized,
18.7% routed, no unapproved cell), abstract and Liberty (largest gap 1.00
ps), and ``make rate-seeds``, which lost no cycle on seeds 1 to 5, so make
exited 0. With ``--record`` the run renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (release 1.2 figures)
     - signoff-13
   * - setup slack, SS
     - +36.3 ps
     - +28.8 ps
   * - hold slack, FF
     - +11.6 ps
     - +10.7 ps
   * - synthesized cells, placed cells
     - 131,835, 154,180
     - 137,810, 160,305
   * - die area
     - 75,483.6 um2
     - 75,483.6 um2
   * - power at TT, stream window
     - 160.42 mW
     - 161.48 mW (122.61 mW in the macros)
   * - static drop, VDD / VSS
     - 4.37 / 4.09 mV
     - 3.93 / 4.10 mV
   * - sustained rate on sign-off's seed, workload and hot
     - 1,000 / 1,000
     - 1,000 / 1,000
   * - rate from idle, workload
     - 998
     - 999
   * - bench time, twelve runs
     - 20.0 s
     - 19.6 s
   * - mutants, control mutants, coverage of lines and branches
     - 100%, 95%, 99.8%, 99.7%
     - 100%, 95%, 99.8%, 99.7%

Not run in this session: the release run with ``--release`` on the same
layout, the eight-bank build, and a measurement of skewed traffic with a
warm queue (review case T2).
