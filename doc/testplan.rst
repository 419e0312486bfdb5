Khovsgol-AQE testbench plan
===========================

The top-level testbench ``aqe_tb`` (``tb/aqe_tb.sv``) holds one instance of
``aqe_top``, named ``dut``, at its default size, and plays every neighbour of
the block. Every response and every host write is checked
against the reference model ``aqe_model`` (``model/aqe_model.sv``), which was
written from the Khovsgol-AQE interface specification and never from the RTL.
The bench reads nothing inside the design, writes no files and uses no
foreign code. A run ends with ``BENCH PASS`` as its last line, or prints
``BENCH FAIL`` with the cycle, the request and what the model allowed.

Bench structure
---------------

The core clock runs at ``+period_ns`` and ``host_clk`` at 1.0 ns with an
offset of 0.37 ns, so the two never keep a fixed phase. The bench samples
the outputs at each rising edge, chooses its next inputs there, and applies
them at the following falling edge. No input ever changes at the edge where
the design samples it, so the result does not depend on how the simulator
orders gated clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - agent
     - behaviour
     - checks
   * - command sender
     - counts ``cmd_credit`` pulses and sends one command per credit, in the
       cycle after a credit at the earliest, with a chosen gap where a case
       needs one
     - at most 16 credits held, exactly 16 returned after the walk and held
       again at every quiet point, none during reset or walk
   * - response consumer
     - drives ``rsp_ready`` high, at a random duty, or low for bursts of 5 to
       30 cycles, or low until the sender has no credit (the pause before a
       sustained window)
     - response held unchanged while ``rsp_ready`` is low, request id
       outstanding, responses of one bank in command order
   * - host bridge
     - 16 buffers: 16 ``hw_credit`` pulses from the fourth cycle after
       ``rst_n`` rises, then one pulse after each write, 1 to 40 cycles later
     - no write without a credit, bits [63:52] zero, data equal to the
       payload of an outstanding ``ENQ``, address and slot equal to the
       response, tag not outstanding, write in the cycle its response first
       appears (earlier only when ``rsp_ready`` holds the link), writes in
       response order
   * - acknowledgments
     - one a cycle at most, within 48 cycles of the write: exactly 48, random
       1 to 48, a permutation of each 16-cycle block two blocks later (17 to
       47 cycles), or held and released by a case
     - the bench's own 48-cycle rule, except where a case says otherwise
   * - doorbell producer
     - on ``host_clk``, holds ``db_valid`` and ``db_data`` until taken, random
       bits in [63:27]; drains heads to the settled ctail, or sends random
       heads around the window
     - ``db_ready`` low from the fourth ``host_clk`` edge after ``rst_n``
       falls until the first command credit after the walk, so no doorbell
       is taken there; first waiting doorbell taken in the cycle
       ``db_ready`` rises
   * - watchdog
     - a cycle limit per run, a time limit, and a limit on every wait
     - a stall names what it waited for

After reset every control output must be known, and ``rsp_data`` and the
write fields must be known whenever their valid is high. This matters in the
four-state simulator.

The bench works at four and at eight banks and finds out which at power-up:
a doorbell to the unconfigured queue 4 is dropped and counted in its bank,
and ``STAT_RD`` of queue 0 shows whether that bank is also queue 0's. Every
case then picks its queues as a bank and an index of its own, so the cases
keep apart at either size, and the eviction cases size their filler queues
from the cache entries of a bank (8 or 16).

Reference model
---------------

The model keeps for every queue the descriptor, rtail, the ECC state of its
three table words, the error flag and the bank's injection register, all
exactly. Commands of one bank take effect in command order, so the model
processes each response in the order it arrives.

The order of a command against an acknowledgment or a doorbell of its queue
is free, so the model keeps bounds where the outcome depends on it:

- ctail lies between a slow state, fed with acknowledgments 100 cycles after
  they were sent, and a fast state, fed at once and moved four slots a cycle
  by the commit rule. Both use the fill bitmap and the four-slot cap of the
  specification. A status is accepted if some ctail in the bounds gives it.
- The head is a small set of options, one for each way the waiting doorbells
  can have landed before the command (applied, dropped, or lost in the two
  cycles of a host reset). A doorbell older than 100 cycles must have landed.
  A response keeps only the options that explain it, and ``CFG_RD`` usually
  collapses them to one.
- The drop count of a bank is the count committed by all options plus the
  range still open. ``STAT_RD`` must fall inside it.

The check order is the specification's: descriptor uncorrectable, disabled,
owner, error flag, then ``FULL`` before ``WINDOW``, or ``EMPTY``. Every
command reads its descriptor, so a single-bit error sets the corrected bit
and counts once per command, and a double-bit error counts once per command.
The first lookup after ``CFG_WR`` reads the pointer and fill words. A
correctable one is scrubbed, and an uncorrectable one raises the error flag
and counts once. ``STAT_RD`` reports the earlier commands of its bank, and
its own read counts after it. An acknowledgment of a tag that is not
outstanding adds one to the dropped count ten cycles later at most.

The model refuses bench sequences it cannot predict, such as a ``CFG_WR``
with a doorbell in flight or an injection into a pointer word that a
write-back might take first. These show as ``bench rule`` failures.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - run
     - traffic
     - checks beyond the model
   * - ``workload``
     - all 2,048 queues configured by ``CFG_WR``, one a credit, then 3,000
       ``ENQ`` to random queues at one a cycle, block-permuted
       acknowledgments, doorbells draining every queue. After the first
       window the stream goes on with 51,000 ``ENQ`` more (with the default
       window), ``rsp_ready`` is held low until the sender has no credit,
       and after 64 cycles the sustained window opens. Then ``CFG_RD`` of
       every queue and ``STAT_RD`` of every bank
     - ``FIGURE cmd_per_kcycle`` and ``FIGURE ack_per_kcycle``, the
       response rate over 2,000 cycles while the backlog fills;
       ``FIGURE sustained_cmd_per_kcycle`` and
       ``FIGURE sustained_ack_per_kcycle`` over the sustained window
       (interface specification, section Latency and throughput), with the
       block at its bound of 16 commands in every window cycle and the
       responses equal to the commands one cycle later; a sender that waits
       for a credit while the block holds fewer than 16 commands fails the
       run; every ``ENQ`` ``OK``. ``FIGURE steady_from_ns`` and
       ``steady_to_ns`` give the first window's span, the activity window
       for power
   * - ``hot``
     - one queue of 2^15 slots, 3,000 ``ENQ`` at one a cycle, every
       acknowledgment at exactly 48 cycles, draining doorbells; then the
       same pause and sustained window, with one doorbell to an unconfigured
       queue of the hot bank in the refill
     - the same figures and checks, the sustained ones also as
       ``hot_sustained_cmd_per_kcycle`` and ``hot_sustained_ack_per_kcycle``
   * - ``latency``
     - one queue in every bank, ``ENQ``, ``CFG_RD``, ``DEQ`` and ``STAT_RD``
       one at a time on an idle block; then in every bank one queue more
       than it has cache entries, all made dirty, and each touched in turn
       after 40 idle cycles, so that every command misses and evicts the
       least recently used entry; then the cleaner, doorbell refetch and
       doorbell yield cases below
     - ``FIGURE idle_latency_cycles`` (largest, ``cmd_valid`` to first
       ``rsp_valid``), fails above 9; every miss after an idle spell
       answers in exactly 7 cycles, as an uncontended command must
   * - ``skew``
     - each bank in turn takes every command: 500 random ``ENQ`` and ``DEQ``
       on 24 of its queues, random acknowledgments, draining doorbells and a
       ``CFG_WR`` of a spare queue every 50 commands, so pending entries are
       evicted all the time; then one queue more than a bank has cache
       entries, in every bank, each two bursts of ``ENQ`` with out-of-order
       acknowledgments, so every entry holds long fill bitmaps, with
       ``CFG_RD`` sampling the queue whose acknowledgments are arriving.
       Last, 40 queues of a bank take one ``ENQ`` each in turn with every
       acknowledgment at exactly 48 cycles, so acknowledgments of evicted
       queues arrive one a cycle while commands keep the lookup busy, with
       draining doorbells and a ``DEQ`` now and then. This runs in each bank
       alone, in pairs of banks of equal and of different parity and in all
       banks at once, and again on 20 queues a bank, so that hits and misses
       mix. Then the acknowledgment backlog and parked acknowledgment cases
       below.
     - ctail equals rtail on every queue at the end of each part, and an
       acknowledgment of each of the 64 tags is then dropped and counted, so
       every tag was free
   * - ``mixed``
     - one 16-slot queue and five others (1 to 2^15 slots) in three banks,
       2,500 random ``ENQ``, ``DEQ``, ``CFG_RD``, ``STAT_RD``, owner
       mismatches and ``CFG_WR``, random doorbells around the window; then in
       each bank a ``DEQ`` every cycle with a doorbell far ahead arriving in
       the stream
     - every ``FULL``, ``EMPTY``, ``BUSY`` and doorbell outcome against the
       model, the doorbell lands within 100 cycles of the stream
   * - ``backpressure``
     - 12 queues, random commands and unknown opcodes, ``rsp_ready`` high
       40% of cycles with long low bursts, credits returned 1 to 40 cycles
       after each write
     - response held while not taken, no write without a credit
   * - ``ecc``
     - ``ECC_INJ``, ``CFG_WR`` and a command for a single and a double error
       in each table, a second ``ECC_INJ`` replacing an armed one, in every
       bank an injection that a ``CFG_WR`` of another word (at four banks
       also the same word of the other macro of the pair) leaves armed,
       table 3; then a single-bit
       error at each of the 64 bits of each table word of two queues in
       every bank (at four banks one in each macro of a pair)
     - corrected bit and status of each command, corrected fields,
       ``STAT_RD`` counts, case C
   * - ``config``
     - the directed cases listed below
     - as listed
   * - ``wrap_even``, ``wrap_odd``
     - a queue of 512 slots and one of 256 in banks 0 and 2 (1 and 3) take
       alternate ``ENQ`` at one a cycle with draining doorbells until both
       pointers pass 2^15; each queue then visits every cache entry of its
       bank, moved by one filler queue more than the bank has entries; in
       ``wrap_even`` the first queue goes on past 2^16
     - every response against the model, ``CFG_RD`` every 1,024 commands,
       ``DEQ`` to ``EMPTY`` and ``ENQ`` at each stop, ctail below 2^15 again
       after the full turn
   * - ``reset_core``
     - core reset for 12 cycles in mid-traffic, doorbells waiting through it;
       then six more core resets of 3 to 5 cycles in mid-traffic, at other
       phases of ``host_clk``, with a doorbell offered in every ``host_clk``
       cycle, each round on fresh queues
     - outputs low in reset, credits from the first legal cycle, the first
       command in the cycle after the first credit, every later ``ENQ``
       ``OK``, waiting doorbell taken as ``db_ready`` rises; ``db_ready`` low
       from the fourth ``host_clk`` edge after ``rst_n`` falls until the
       first command credit after the walk
   * - ``reset_host``
     - host reset for 10 cycles in mid-traffic while commands go on, one
       doorbell offered during the reset
     - ``db_ready`` low through it, that doorbell taken as ``db_ready`` rises
       and applied, later doorbells work

The ``config`` run holds these cases, each ending at a quiet point:

- Bases: the highest legal base of a 2^15 ring and of a 64-slot ring, rings
  of 1 and 2^15 slots, and ``BAD_CFG`` for bit 52 or 63 set, for bases that
  miss the 4 KiB or the ring alignment, and for a misaligned base of a
  configured queue, which keeps its old descriptor. Every ring size in every
  bank gets an aligned base with bit 51 set and one that misses its
  alignment by half.
- Refusals: ``OWNER`` for ``ENQ`` and ``DEQ``, ``DISABLED`` before
  ``OWNER``, a queue never configured, ``CFG_RD`` of a disabled queue,
  ``EMPTY`` with an acknowledgment not yet sent, ``FULL`` of an 8-slot ring
  before and after ``DEQ``, opcodes 0, 7, 8, 12 and 15, ``ECC_INJ`` table 3.
- Doorbells outside the window: beyond ctail, equal to head and behind head
  are dropped and counted, the others applied.
- Doorbell lookup: in every bank, doorbells to evicted queues whose table
  word differs in bit 0 or bit 1 from that of a cached queue, once for each
  cache entry. Only the evicted queue's head may move.
- ``CFG_WR`` followed by ``ENQ``, and ``CFG_WR`` over a committed ring
  followed by ``DEQ``, at gaps of 1 to 6 cycles: the ``ENQ`` writes into the
  new ring and the ``DEQ`` answers ``EMPTY``.
- Acknowledgments 1, 2, 3, 4, 0, then 9 more in reverse order, each followed
  by idle cycles: ctail reaches rtail, and a doorbell to it applies.
- Case A: slots 0 to 2 reserved, 1 and 2 acknowledged, the queue evicted by
  ten other queues of its bank with pending writes, 0 acknowledged, the
  queue evicted again by twelve more, slots 3 to 5 reserved and 3
  acknowledged: ctail must read 4, not 6.
- Case B: queue A reserves 8 slots while queue B of the same bank takes one
  ``ENQ`` and one acknowledgment a cycle; A's acknowledgments come 1 to 7
  then 0. With B still running, A's ctail must reach 8 and a doorbell to 8
  must apply.
- ``WINDOW`` and ``FULL`` before ``WINDOW``, on a 64-slot ring with ctail
  held at 8 while rtail reaches 64.
- An acknowledgment of a free tag is dropped and counted.

A hot queue at 48-cycle acknowledgments holds about 53 slots pending, and a
response stall can add only the two places of the response buffer, so
``WINDOW`` cannot be reached within the bridge's 48 cycles. The ``WINDOW``
case therefore holds one acknowledgment for about 75 cycles. It and the
parked acknowledgment case are the only places where the bench breaks its
own 48-cycle rule.

Cache timing cases
~~~~~~~~~~~~~~~~~~

Four cases check rules of the queue state cache that change only when
or where something happens, not what a response holds. Each runs in every
bank and can also be run alone as ``+test=cleaner``,
``+test=doorbell_refetch``, ``+test=doorbell_yield`` or
``+test=ack_backlog``. A fifth, run alone as ``+test=ack_park``, puts
every tag through the tag table's drain in both lanes.

- Cleaner (in ``latency``). A bank holds one dirty queue in every entry
  but one, whose queue has just been configured again, and then idles for
  twice as many cycles as it has entries. The cleaner writes back a dirty
  entry in every cycle that leaves the macro port free, so every victim is
  now clean. A burst of ``ENQ`` misses to one macro of the bank follows,
  one a cycle and as many as the bank has entries, and one more ``ENQ`` to
  the burst's first queue right behind it. The burst's pending entries are
  not evicted while entries without pending reservations remain, so that
  last ``ENQ`` hits. Only a dirty victim takes the macro port for a
  write-back, so each of these commands must answer in exactly 7 cycles.
  The configured queue changes every round, so the free entry takes every
  place in the cleaner's order.
- Doorbell refetch (in ``latency``). A doorbell refetch lets only commands
  that wait in the input FIFO go first. On an idle bank it therefore
  enters LK at once and takes effect 3 stages (LK, RD and EC) after a
  doorbell that hits the cache would. A ``CFG_RD`` is sent 0 to 15 cycles after the doorbell's
  handshake, once to a cached and once to an evicted queue, each time with
  a fresh doorbell. The last delay at which the evicted queue's probe
  misses the new head may be at most 4 cycles after the first delay at
  which the cached queue's probe sees it: the 3 stages, and one cycle
  because the crossing can deliver two doorbells a core cycle apart.
- Doorbell yield (in ``latency``). A ``CFG_WR`` of a spare queue holds
  the bank while twelve ``CFG_RD`` of an evicted queue wait behind it, and
  a doorbell to that queue is taken just after the ``CFG_WR`` is sent. Its
  refetch lets the waiting commands go first, at most eight times in a
  row, and the ``CFG_WR`` and its payload fetch may take some of the
  eight. So the first ``CFG_RD`` must read the old head and one of the
  twelve the new head.
- Acknowledgment backlog (in ``skew``). Every entry of a bank holds a queue
  with a held write, and one to four more queues with held writes have been
  evicted. Four cached queues are acknowledged first and settle, so that
  the refetches find victims without pending reservations. The evicted
  queues' acknowledgments then arrive back to back with those of the other
  cached queues, which wait in the bank while the refetches take the
  acknowledgment sub-slot, up to four deep. The four early queues move by
  two every pass, so every entry waits at every depth. ``CFG_RD`` of every
  queue then checks ctail against the model.
- Parked acknowledgments (in ``skew``). The drain is seen at the ports
  only through the acknowledgments it delivers, so every tag must be
  parked at least once in each lane. In bank 0 and then in bank 1, 64
  queues of one macro take one ``ENQ`` each with the acknowledgment held,
  so all 64 tags are in use and most of the queues are evicted. The
  acknowledgments are then released one a cycle in tag order. Once the
  first refetches have settled, each refetch evicts a settled dirty entry
  of the same macro, and a refill from that macro waits for the
  write-back, so the bank takes only one acknowledgment every other
  cycle. Its refetch FIFO fills, ``ack_ready`` drops, and every later
  acknowledgment of the bank is parked until the drain delivers it. A
  second pass starts the release at tag 32. After each pass ``CFG_RD`` of
  every queue must read ctail equal to rtail. Like the ``WINDOW`` case,
  this case holds acknowledgments past the bridge's 48 cycles, up to 144
  cycles after the write.

  Counted with a print in a scratch copy of the tag table, each pass
  parks 46 tags in its bank: tags 18 to 63 in the first pass and tags 50
  to 63 and 0 to 31 in the second. Every tag 0 to 63 is therefore parked
  in bank 0, which the even lane serves, and in bank 1, which the odd lane
  serves.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - finding
     - covering runs
   * - R1
     - every run (credits from the fourth cycle after ``rst_n`` rises at
       power-up), ``reset_core`` (the same after a reset in mid-traffic, and
       every later ``ENQ`` completes)
   * - R2
     - ``workload`` (spread traffic at one a cycle), ``skew`` (more queues
       than cache entries in one bank, back-to-back refetches, every tag
       free at the end), ``backpressure``
   * - R3
     - ``config`` (acknowledgments 1, 2, 3, 4, 0 and in reverse, then idle
       cycles), ``config`` ``WINDOW`` case (a run of 56 after the late
       acknowledgment)
   * - R4
     - ``hot`` (every acknowledgment at exactly 48 cycles, both figures)
   * - R5
     - ``latency`` (every bank and four opcodes, at most 9 cycles)
   * - R6
     - ``config`` bases
   * - R7
     - ``config`` ``CFG_WR`` followed by ``ENQ`` and by ``DEQ`` at gaps of 1
       to 6, ``ecc`` (a command right behind ``ECC_INJ`` and ``CFG_WR``)
   * - A
     - ``config`` case A, ``skew``
   * - B
     - ``config`` case B
   * - C
     - ``ecc``: two ``ENQ`` back to back after a double pointer error both
       answer ``ECC``, ``CFG_RD`` and ``DEQ`` answer ``ECC``, a doorbell is
       dropped and counted, ``CFG_WR`` answers ``BUSY`` while another queue
       of the bank has a write outstanding and ``OK`` after it is
       acknowledged, and the queue then works
   * - D
     - ``latency`` (banks 2 and 3 answer in 7 cycles like the others)
   * - E
     - ``workload`` (the sender answers each credit in the next cycle)
   * - F
     - none
   * - G
     - ``reset_core`` (commands freed while the 16 credits after the reset
       go out, 16 credits held at the next quiet point)

Running and debugging
---------------------

The sign-off bench check builds the bench with Verilator and runs each
entry of the bench's plusargs once, ``+test=NAME``. Sign-off allows twelve
runs, so new cases join an existing run. In the bench check of run record
010 after the parked acknowledgment case was added, the twelve runs took
11.5 seconds together on a loaded machine, 7.2 of them in the two ``wrap``
runs, which need one ``ENQ`` a cycle for every step of the pointers, and
1.1 and 1.8 in ``latency`` and ``skew`` (59,846 and 67,677 cycles).
``+seed=N`` changes the random traffic, and ``+window=N`` sets the
sustained window of ``workload`` and ``hot`` to any length from 8,000
cycles (a shorter one fails the run). The default of 50,000 cycles is set
by the spread workload: in a window of 150,000 cycles its rings of 64 slots
filled after about 89,000 cycles, faster than the draining doorbells
emptied them, and ``ENQ`` was answered ``FULL``. With the default the
twelve runs took 20.0 seconds together in run signoff-11 (run record 018), inside the 40 allowed. The
netlist runs of sign-off are about nine times slower and repeat each run
four times on each of two netlists. ``make rate-seeds`` runs ``workload``
and ``hot`` on seeds 1 to 5 at the default window and at 27,000 cycles and
fails if a sustained figure is below 1,000. ``make rate-monitor`` runs the
same two runs on seeds 1 to 20 (``RATE_MONITOR_SEEDS`` sets others) in the
simulator's build and in a Verilator build with sign-off's options, with a
monitor bound in that names what each bank's lookup did before every lost
cycle (run record 019). ``make case-conditions`` binds a second monitor and
counts, for the directed runs that depend on the bank's rules, whether
each still reaches what it was written for.
``+trace_queue=Q`` prints every event of queue ``Q`` and the model's doorbell
decisions, and ``+trace_from=C`` prints the ports for 40 cycles from cycle
``C``.

Not covered
-----------

- Scan: ``scan_en`` stays low, so the test enable of the clock gates is not
  exercised.
- Both resets together are seen only at power-up.
- A ring of 2^15 slots is never filled. Pointers pass 2^15 in banks 0 to
  3, which is every bank at four banks, and pass 2^16 only in bank 0.
- Which cache entry is evicted or cleaned is seen at the ports only through
  the latency of a miss after an idle spell and the rate of a burst of
  misses after one (cleaner case). Any victim choice that keeps those and
  evicts no entry with work in flight gives the same responses, so the
  choice itself is not checked.
- The clock gates of the cache entries, stages and payload entries save
  power only. An enable that is high in more cycles than needed changes no
  port, so no run can see it.
- Whether an acknowledgment waits in the tag table, and which drain lane
  delivers it, is not visible at the ports. The parked acknowledgment case
  parks every tag 0 to 63 in bank 0 and in bank 1, so a lane that loses
  or misdelivers one tag is seen there. Since the most recently used
  pending entry is the one evicted (release 1.3), the first pass keeps the
  first queues cached and parks only tags 40 to 63, and tags 32 to 39 are
  never parked in either lane (``make case-conditions``, run record 019).
  A lane that loses one of those tags is not seen by this case. It parks
  them one bank at a time,
  so the two lanes deliver parked tags in the same cycle only in the
  random traffic of ``skew``, which parks tags 0 to 38 and a few above
  (counted at sign-off's seed: 42 and 43 in the even lane, 47 in the odd
  lane). Banks 2 and 3 park only tags of that random traffic.
- The order of a ``DEQ`` and a doorbell that meet in one cycle is accepted
  either way, as the specification allows. The case itself is not forced.
- The command sender never answers a credit later than the next cycle in a
  run that measures the rate, so a slower sender's rate is not measured.
- No run sends doorbells or acknowledgments of uncached queues into the bank
  of a hot queue, so the cost of those refetches is not measured. The
  yield of an acknowledgment refetch in such a bank is checked only by the
  bank's assertion that no more than eight commands pass it, by the bank
  pipeline model, and by the review's worked case (design review, fifth
  review).
- No run mixes a warm queue, one command every few cycles, into spread
  traffic whose bank has every entry pending, where the most recently used
  pending entry is the warm queue (design review, case T2).
- In ``ack_backlog`` the queues that the case evicts stay cached since
  release 1.3, and other queues of the case are evicted and refetched in
  their place, so the case runs refetches with waiting acknowledgments on
  other queues than its description names.
