004 Sustained rate of the spread workload at four banks
=======================================================

The bench's ``workload`` run spreads one ``ENQ`` a cycle over all 2,048
queues with acknowledgments out of order within 48 cycles and doorbells
draining the rings. It prints the responses and acknowledgments of 2,000
steady cycles. The specification asks 1,000 of each per kcycle.

At commit 0898456 the run gave 818 per kcycle at four banks (979 at eight).
The sender ran out of its 16 credits, because commands queued in the banks.
Counting monitors in a scratch copy of the bench showed where each bank's
lookup cycles went over 2,011 measured cycles:

.. list-table::
   :header-rows: 1

   * - Lookup cycles
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - spent on dirty evictions (decide, write back, retry)
     - 624
     - 792
     - 423
     - 841
   * - misses that found a clean victim, of about 410
     - 311
     - 217
     - 389
     - 204
   * - doorbell refetches
     - 226
     - 224
     - 216
     - 218

The cleaner ran only when nothing waited for lookup, so under spread
traffic about half the misses found only dirty victims, each costing three
lookup cycles. Three changes followed, each measured on all runs:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Workload (cmd / ack per kcycle)
   * - 0898456
     - before
     - 818 / 818
   * - 545ccf7
     - cleaner on every free macro port, dirty victim written back in the
       cycle after its refill, ack_ready kept high; a latent deadlock
       between a doorbell and a refetch removed
     - 996 / 996
   * - 284fb05
     - a doorbell refetch lets a waiting command go first, at most eight
       times in a row
     - 997 / 997
   * - c071823
     - a pending entry may be evicted when every entry that could be
       evicted is pending, as the bank pipeline model reads the rule
     - 998 / 998

Over seeds 1 to 5 the last commit gives 998 to 999, and 999 at eight banks.
The hot queue stays at 1,000 and the idle latency at 7 cycles.

Reaching 1,000 needs a window in which no bank ever holds a command back,
because the link carries one command a cycle and a lost cycle is never made
up. The remaining losses are acknowledgment refetches, which the
acknowledgment loop protects (review finding R2), and eviction writes that
block a refill of the same macro. A variant that also let acknowledgment
refetches yield to commands reached 999 but breaks R2, and was not taken.
The goal stays open in ``signoff/pending`` with 998.
