Khovsgol-AQE design review
==========================

The design was reviewed by readers who had only the requirements and the
design description, first before any design work and twice more after
later changes. They worked concrete cases through it cycle by cycle,
recomputed its budgets and reported only faults they could show with a
failing case. Every fault of the first two reviews was fixed in the design
before the RTL. The third review came after RTL freeze, and its faults were
fixed in the documents, not the design, because the RTL already behaves as
the documents now state. No requirement was eased. The covering runs are
the testbench runs and the two Murphi models (the messages model and the
bank pipeline model).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bridge shares the core reset and returns its host-write credits a
       few cycles after ``rst_n`` rises. The init walk ignored them, so the
       first ``ENQ`` waited at retire for ever, the payload entries filled
       and command credits stopped. Every core reset hung the block.
     - serious
     - ``hw_credit`` is counted from the release of the core reset
       synchronizer, through the walk. Only commands, acknowledgments and
       command credits wait for the walk, and the bridge returns no credit
       before four cycles after ``rst_n`` rises.
     - ``reset_core``, with credits in the first legal cycle after power-up
       and after a reset in mid-traffic
   * - R2
     - Spread traffic at one ``ENQ`` a cycle keeps most cache entries of a
       bank pending. A bank refused the acknowledgment of an evicted queue,
       the retry was refused again after its own refetch was evicted, and
       tags never came free. Throughput fell well below one command a cycle
       or the block deadlocked, also when ``ENQ`` results waited for tags
       ahead of the refetches.
     - serious
     - A bank never refuses an acknowledgment. A miss becomes a refetch that
       carries it and applies it at FA, where the tag is freed. Refetches go
       ahead of commands, a command enters LK only with an output place, and
       the tag table drains two a cycle. A pending entry is evicted only
       when all are pending. Pinning pending entries was not taken, because
       it blocks resident queues behind a new one, and a larger cache would
       cost about 30,000 cells.
     - bank pipeline model (deadlock), ``workload`` with every
       acknowledgment at 48 cycles, ``skew``, ``backpressure``
   * - R3
     - Five ``ENQ`` commands reserve slots 0 to 4 and are acknowledged 1, 2,
       3, 4, 0. The last acknowledgment completes a run of five, the
       four-slot cap stops ctail at 4, and nothing further comes for the
       queue. Slot 4 stays hidden, so ``DEQ`` answers ``EMPTY`` and
       ``CFG_WR`` answers ``BUSY`` for ever.
     - serious
     - A commit-pending flag on the entry, set when bit 0 is still set after
       an advance or a refill, and a sub-slot that advances flagged entries
       without an acknowledgment.
     - messages model with five outstanding reservations, ``config``
       (acknowledgments 1, 2, 3, 4, 0 and in reverse order, then idle
       cycles)
   * - R4
     - A hot queue with every acknowledgment at 48 cycles filled the 56-slot
       window exactly, so one more cycle anywhere on the loop (a payload
       read, a far-bank register) cut the rate below one command a cycle.
     - serious
     - The extra stage after FA was folded into FA, and the loop got its own
       budget: at most 3 cycles from FA to ``hw_valid`` and 3 from the
       acknowledgment pins to the FA sub-slot, with retire and the tag table
       beside the acknowledgment pins.
     - ``hot`` with every acknowledgment at exactly 48 cycles
   * - R5
     - A queue in a bank beside the notch, with one register on its dispatch
       path and one on its result path, took 10 cycles from command to
       response against a limit of 9.
     - serious
     - With the stage folded into FA the pipeline gives 7 cycles, which
       leaves room for both registers for every opcode but ``CFG_WR`` and
       ``ECC_INJ`` of tables 0 to 2. Those fetch their payload before LK and
       answer in 9 cycles, so they leave no room for a far-bank register.
     - ``latency``, one ``ENQ``, ``DEQ``, ``CFG_RD`` and ``STAT_RD`` to a
       queue of every bank; the two 9-cycle opcodes are not in it
   * - R6
     - A one-slot ring at a 64-byte aligned 64-bit address needs 58 base bits,
       so the descriptor needed 71 bits against the 56 of a word.
     - serious
     - Host addresses are 52 bits and the base is aligned to the larger of
       4 KiB and the ring, so the descriptor stores base[51:12] in 53 bits
       in all. ``CFG_WR`` refuses any other base.
     - ``config``: highest legal base, a base above 2^52, a misaligned base,
       rings of 1 and 2^15 slots
   * - R7
     - ``CFG_WR`` of a queue followed one cycle later by an ``ENQ`` of it:
       the ``ENQ`` read the old descriptor, then took the cleared rtail, and
       wrote into the old ring, which no order of the two allows.
     - serious
     - ``CFG_WR`` and ``ECC_INJ`` hold their bank until their words are in
       place.
     - bank pipeline model, ``config`` with ``ENQ`` and ``DEQ`` after
       ``CFG_WR`` at gaps of 1 to 6 cycles

The readers also checked and found sound the area and notch arithmetic, the
macro column under the notch line, the pins per edge, the tag count, the
payload entries against the credit loop, the macro read path, SECDED on 56
bits, the separate FA sub-slots, ``DEQ`` going ahead of a doorbell, the
16-bit window arithmetic for every ring size, ``db_ready`` through each reset
and the scan chain length. The specification recomputes these figures in its
section Main sizes and margins.

Second review
-------------

The fixed design had a second review of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - A
     - A queue is evicted with set fill bits, which go to the fill macro. It
       is refilled, its run completes and the bitmap becomes zero, but a
       later write-back stored only the pointer word. The next refill read
       the old bitmap and advanced ctail over slots that were never
       acknowledged.
     - serious
     - Every write-back, by eviction or by the cleaner, writes the pointer
       word and the current bitmap together, a zero bitmap included.
     - bank pipeline model, ``config`` case A, ``skew``
   * - B
     - The commit of a long run was done in the acknowledgment sub-slot, in
       a cycle without an acknowledgment for the bank. A hot queue that is
       acknowledged every cycle held back the commit of another queue of its
       bank for as long as it ran, and that queue's ``DEQ`` answered
       ``EMPTY`` and its ``CFG_WR`` ``BUSY``.
     - serious
     - A fourth FA sub-slot, commit, advances one commit-pending entry by up
       to four slots every cycle, choosing one that the acknowledgment
       sub-slot does not touch. A commit-pending entry is never evicted.
     - messages model, ``config`` case B (a hot queue beside a queue with
       a long run in one bank)
   * - C
     - A double-bit error in a pointer word was reported once, but the bad
       pointers stayed in the cache. ``ENQ`` then wrote to wrong host
       addresses, and the next write-back stored them with fresh check bits,
       so the error became silent.
     - serious
     - Every cache entry has an error flag, set when its pointer or fill
       word is read uncorrectable. While it is set, ``ENQ``, ``DEQ`` and
       ``CFG_RD`` answer ``ECC``, acknowledgments only free their tags,
       doorbells are dropped and counted, and a write-back inverts the check
       bits. ``CFG_WR`` clears the flag only when no host write of the bank
       is outstanding.
     - ``ecc``

Third review
------------

After the payload entries were sized from measurement, the section Payload
entries and the credit loop (under Main sizes and margins) had a review of
the same kind. It was read against the requirements, the rest of the
specification, the interface note and the integration notes. Each fault was
checked against the RTL of the freeze, which has four banks, and was fixed
in the documents. No RTL was changed, since no bench run fails.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - D
     - A single hot queue in bank 7, with the dispatch and result registers
       that the section Latency keeps room for. The command is at the pins
       in cycle 0, at DQ in 1, in the dispatch register in 2, at LK in 3, at
       FA in 6, in the result register in 7 and at RT in 8, and its credit
       is at the pins in cycle 9. The loop holds 10 credits, not 8, and
       leaves 6 spare. With the 7 cycles of turnaround that the integration
       notes give the sender, 17 credits are needed, so the sender sends 16
       commands in 17 cycles with no backlog at all. An output place is held
       from LK in cycle 3 to the pop in cycle 8, six cycles, so the 6 places
       have none to spare.
     - serious
     - Document fix. The RTL has no such register at any bank. Every bank
       takes its command from the one dispatch register in ingress, and
       retire reads every output FIFO head directly, so the far banks at
       four banks (2 and 3, under the notch) keep the loop of 8 credits
       and 6 output places. The section now says so and gives the cost if
       both registers were added: a loop of 10 credits with 6 spare, and 7
       output places (8 with a register on the pop).
     - ``latency`` (every bank, including banks 2 and 3, answers in 7
       cycles, so no bank has an extra register). A build with the
       registers is not covered by a test.
   * - E
     - The workload with a sender that answers a credit 7 cycles after the
       earliest, which the integration notes still allow (7 was the spare of
       the old loop of 9). The section now charges the backlog to the same
       8 spare credits. The measured window held up to 12 commands, 4 beyond
       the loop, so this sender needs 8 + 7 + 4 = 19 credits and waits. The
       stream held 16, every credit, so any turnaround beyond answering at
       once makes the sender wait there. By the section's own argument a
       smaller backlog gives more cycles in which retire finds no result,
       so the rate then depends on the credit count. The measurement and
       the 24-entry comparison used a sender that answers at once, the only
       turnaround that leaves all 8 spare credits to the backlog.
     - moderate
     - Document fix. The interface note, section Command link, now
       requires the sender to answer a credit in the cycle after its pulse,
       the turnaround that was measured. It derives that a sender within 5
       cycles of the pulse would keep the rate over the measured window but
       can wait in a long stream, and that the workload must be run again
       at any slower sender's turnaround. The section now names the
       measurement's turnaround. The command sender item of the integration
       notes must be brought to the same rule.
     - ``workload`` (the sender answers every credit in the cycle after
       its pulse). A slower sender is not covered by a test.
   * - F
     - One ``ENQ`` a cycle to a hot queue in bank 0, and doorbells from a
       local consumer to queues of bank 0 that are not cached. Each doorbell
       misses, becomes a refetch and, after at most eight commands, takes LK
       in some cycle u. No command enters LK in u, FA is empty in u + 3, and
       retire finds no result in u + 4 because no other bank has one. The
       command due at LK in u waits in the input FIFO, which holds one
       command from then on. This backlog stands behind the same bank's
       single lookup and never covers a later refetch, so each such doorbell
       costs one command cycle whatever the backlog. The statement that
       these cycles grow rarer as the backlog grows holds only for spread
       traffic. With one such doorbell in every 9 cycles the hot queue falls
       to 8 commands in 9 cycles, a case that the interface note's
       exception (more than eight active queues in a bank) does not name.
     - moderate
     - Document fix, with no RTL change. The RTL behaves as the failing
       case says: a doorbell refetch lets a waiting command go first at
       most eight times in a row and then takes the lookup. The section now
       limits the statement to spread traffic, and the interface note,
       section Latency and throughput, states that each refetch in the hot
       queue's bank costs it one command cycle.
     - not covered by a test (``hot`` sends doorbells to the hot queue
       only)
   * - G
     - Commands at one a cycle from the first credit after a core reset. The
       walk ends and the 16 credits are pulsed in cycles w to w + 15. The
       command sent in w + 1 is freed at RT in w + 7, and by the section its
       credit is pulsed in w + 8, the cycle of the ninth initial pulse. For
       eight cycles two credits fall due in one cycle on a one-bit pin, and
       neither the specification nor the interface note says that they are
       counted. A pulse that merges the two leaves the sender 8 credits,
       exactly the loop, with none spare until the next reset.
     - minor
     - Document fix. The RTL already keeps the count (``credits_owed`` in
       ingress, 0 to 16, loaded with 16 by the reset) and pulses once a
       cycle while it is not zero. The section and the interface note
       (Command link and Resets) now say so, and that the credit is at the
       pins in cycle 7 when the count is empty.
     - ``reset_core``: four commands sent on the first four pulses after the
       reset are freed while the 16 are still going out, and the sender
       checks that it holds exactly 16 credits at the next quiet point

We also worked through and found sound the loop of 8 credits for banks 0
to 5 (sent in cycle 0, freed at RT in 6, pulsed in 7, sent again in 8), and
the 16-entry bank input FIFO when every command goes to one bank and that
bank is held by ``rsp_ready`` low, by a ``CFG_WR`` or by refetches ahead of
commands (the block holds at most 16 commands, the port register included).
The 6 output places of banks 0 to 5, the statements that the backlog only
grows while the sender sends every cycle and that the sender waits only once
the backlog passes the spare credits less its turnaround, and a hot queue in
banks 0 to 5 with its own doorbells (no refetch and no write-back takes its
lookup cycles) were sound as well. So were the credits across a core reset
in mid-traffic and a host reset alone, and the cost of the 24-entry variant,
which lies between 4,336 flops for the payload entries and header store and
6,000 with eight deeper input FIFOs.

Fourth review
-------------

The rate measurement was changed from a response count over a window that
opens on an idle block to a count taken while the block holds its full
backlog (specification, section Sustained state, and interface note,
section Latency and throughput). Before the testbench changed, a reviewer
who had no part in the change read the requirements and those sections
alone and worked failing cases through them. The RTL did not change. The
faults below were fixed in the testbench and the documents. The planted
faults are ``[[fault]]`` entries of the sign-off configuration, each a
patch in ``tests/cases/``, and sign-off's faults check requires each to fail
the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A command that the block keeps without an answer holds its credit
       for good. The held count stays at 16 because it counts the stuck
       command, responses still come with pulses, and with 15 live commands
       the window reads 1,000. The section claimed that a result the block
       keeps breaks the equality, which is false.
     - serious
     - The claim is removed. The section now says that such a command is
       found after the window, where the stream ends and every command must
       be answered, every write acknowledged and all 16 credits returned.
       The bench finds it sooner, because responses of one bank must leave
       in command order.
     - planted fault ``fault_result_kept`` (the 12,000th result is popped
       and never answered): the next response of its bank overtakes it and
       ``workload`` fails in the window
   * - S2
     - The check failed only below 16. A third result taken into a full
       pair of response registers, or a credit pulsed twice in the refill,
       lifts the count to 17 at both window edges, and the equality and
       the figure still pass.
     - serious
     - The held count must be exactly 16 in every cycle of the window, and
       exactly 18 by the port count, with no credit at the sender, when the
       pause ends.
     - ``workload`` and ``hot``; the sender also fails when it holds more
       than 16 credits. Planted fault ``fault_credit_twice`` (two credits
       owed for the 2,000th freed entry): the ingress assertion that no
       command comes without a free entry fires first, so the count's upper
       check is not itself seen to fail
   * - S3
     - During the pause the hot queue's bank keeps looking up until its 6
       output places are full, so the window opens with one finished result
       more than a stream has. The first lookup that the bank loses after
       the pause only uses that result, and one refetch in the window costs
       nothing.
     - serious
     - In the refill the ``hot`` run sends one doorbell to an unconfigured
       queue of the hot bank, which takes one lookup and uses the result
       up. The run fails if that doorbell is not taken 32 cycles before the
       window.
     - ``hot``; S10
   * - S4
     - A window of 8,000 cycles misses a loss of one cycle in 10,000 at
       random times with a probability of 45%, and then reads 1,000.
     - serious
     - The window is 50,000 cycles by default (0.7% missed), and the run
       prints the cycles without a command. A longer window fills the small
       rings of the spread workload faster than its doorbells drain them.
       ``make rate-seeds`` runs seeds 1 to 5 at this window and at 27,000
       cycles. One lost cycle fails the goal.
     - ``workload`` and ``hot``; S8
   * - S5
     - With the extra result of S3 each hot result waits one cycle more, so
       the hot queue holds 54 slots pending, 2 below the 56-slot window.
     - minor
     - The refill doorbell of S3 restores the state of a stream. The
       ``hot`` run acknowledges every write at exactly 48 cycles, so this
       corner runs, and every ``ENQ`` of its stream must answer ``OK``.
     - ``hot``
   * - S6
     - Step 3 did not say what the window carries. With one ``DEQ`` in 8, a
       correct block reads 875 acknowledgments per kcycle, and an ``ENQ``
       answered ``WINDOW`` or ``FULL`` gives a response without a write.
     - minor
     - The interface note now says that the window carries ``ENQ`` commands
       to rings with room, and every ``ENQ`` of both streams must answer
       ``OK``.
     - ``workload`` and ``hot``
   * - S7
     - The acknowledgment figure counts acknowledgments accepted at the
       port, which follow the host writes, so it repeats the ``ENQ`` rate.
       A bank that applies one acknowledgment in 500 a cycle late is not
       seen by it.
     - minor
     - None. The port takes one acknowledgment a cycle with no way to
       refuse it. The block's handling is seen through the tags, which
       come back on ``hw_tag`` only after their acknowledgment took effect
       (54 of 64 in use at one a cycle), and through the reference model's
       ctail bounds. A late application that stays inside those margins
       changes no port.
     - ``hot`` (every acknowledgment at 48 cycles); not covered inside the
       margins
   * - S8
     - Retire takes no result in one cycle of every 500 in an unbroken
       stream.
     - serious
     - None needed: each such cycle refuses one command.
     - planted fault ``fault_retire_hold``: the hot queue takes 998 commands
       per kcycle and the ``hot`` run fails (run record 018)
   * - S9
     - One ``cmd_credit`` pulse in every 500 is never sent.
     - serious
     - None needed: the equality of the window and the sender's wait below
       the bound both fail.
     - planted fault ``fault_credit_drop``: ``workload`` fails at the end of
       the pause (16 held, not 18) and ``hot`` when the sender waits with 14
       held (run record 018)
   * - S10
     - The hot queue's bank loses one lookup cycle in every 500.
     - serious
     - None needed: each costs the hot queue one command. A lost lookup in
       the spread workload is absorbed by the results waiting in other
       banks and is not a test of the figure.
     - planted fault ``fault_lookup_loss``: the hot queue takes 998 commands
       per kcycle and the ``hot`` run fails (run record 018)

The report of this review ended after its seventh case, so the cases that
it found sound are not listed here.

Fifth review
------------

Release 1.3 changes two rules of the bank to remove the cycles that the
spread workload lost under bursts of misses to one bank (run record 019):
an acknowledgment refetch that waits alone lets waiting commands go first
up to eight times, as a doorbell refetch already did, and the most
recently used pending entry is evicted when every candidate is pending.
Before the plan was carried out, one reader reviewed it (cases B1 to B5).
After the specification, the interface note and the bank pipeline model
had the new rules, and before the RTL was committed, a reviewer who had no
part in the change read the requirements, those sections and the model,
but not the RTL, and worked failing cases through them (cases T1 to T5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A write-back buffer alone leaves 10 to 12 of the 15 losses of record
       018, which are refetches taking the lookup.
     - serious
     - The levers were chosen from a monitor of every loss over 20 seeds.
       Refetches caused 104 of its 149 losses, write-backs blocking a
       refill 45.
     - ``make rate-monitor``; lever table of record 019
   * - B2
     - More command credits cost 10,028 cells and 189 ps before repair
       (record 009).
     - serious
     - ``CMD_CREDITS`` and ``PAYLOAD_ENTRIES`` stay 16.
     - ``aqe_pkg`` unchanged
   * - B3
     - The bench is locked and imports the package, so a changed bank rule
       can void a directed run while it still passes.
     - serious
     - The condition of each directed run that depends on the bank's rules
       is counted on the new RTL. ``ack_park`` no longer parks tags 32 to
       39, and ``ack_backlog`` refetches other queues than it names. Both
       are listed as open.
     - ``make case-conditions``; record 019; ``signoff/pending``
   * - B4
     - Sizes fitted on the seeds that judge them pass by construction.
     - serious
     - Seeds 1 to 20 chose the rules. Seeds 21 to 60 were run on two
       earlier candidates, which the ``skew`` run and case T1 then rejected
       for failing cases of their own, and on the final rules, which lost
       19 cycles there against 364 for release 1.2.
     - ``make rate-monitor RATE_MONITOR_SEEDS="21 ... 60"``; record 019
   * - B5
     - With the bench locked, the model and the assertions carry the new
       rules' corner cases, so they must come before the RTL.
     - moderate
     - The model takes the yield and its bound before the RTL. Two bank
       assertions and two planted faults cover the yield's count and the
       new victim's write-back.
     - ``make model``; assertion faults ``bank_ack_yield`` and
       ``bank_victim``; faults ``fault_ack_yield_unbounded`` and
       ``fault_victim_unwritten``
   * - T1
     - The reviewed rules let an acknowledgment refetch yield whatever
       waited behind it. Ten refetches in a row into a bank whose input
       FIFO never empties, the hot queue's bank for one, leave at one in
       nine cycles. The refetch FIFO fills, ``ack_ready`` drops, the hot
       queue's acknowledgments wait in the tag table, all 64 tags are held,
       and the hot queue is answered ``WINDOW``.
     - serious
     - An acknowledgment refetch yields only while it is alone in the
       refetch FIFO and no acknowledgment is in the bank's acknowledgment
       register. A run of refetches takes one lookup a cycle, and each
       bank holds at most one tag up to eight cycles longer.
     - bank pipeline model (invariant on a lone refetch); bank assertion
       ``bank_ack_yield``; no bench run sends uncached acknowledgments
       into a hot bank (test plan, Not covered)
   * - T2
     - A warm queue, one command every six cycles, in a bank whose entries
       are all pending is the most recently used pending entry whenever it
       is not in flight, so a cold miss evicts it and it is refilled or
       refetched soon after. The reviewer could not show that this costs
       more than the old order.
     - moderate
     - None. The rate on such traffic is not measured.
     - not covered (test plan, Not covered)
   * - T3
     - The model notes still said that the refetch goes first, lacked the
       new fault runs and gave old state counts. The model has no
       doorbells, so the yield count shared with a doorbell is not
       checked there.
     - minor
     - Bank pipeline model notes updated. The shared count is checked by
       the bench.
     - ``skew`` and ``doorbell_yield``
   * - T4
     - The specification said "eight times in a row" where the count runs
       from the head to LK, claimed LK within nine cycles where a dirty
       victim or no victim delays any miss, and left the yield count out
       of the flop table.
     - minor
     - Wording and flop table fixed.
     - specification, section Memories and the queue state cache
   * - T5
     - A ``CFG_WR`` of a flagged queue can answer ``BUSY`` because an
       acknowledgment of another queue of its bank still waits as a
       refetch, though it reached the port first.
     - minor
     - The interface note says so.
     - interface note, Where requests meet

The reviewer also worked through and found sound a second access to a
queue whose refetch is yielding, its eviction again under the new order,
``CFG_WR``, ``CFG_RD`` and ``ECC_INJ`` of such a queue, an uncorrectable
word's flag, a core reset and the init walk with refetches waiting, scan,
the nine-cycle latency, the bound of eight commands past a doorbell, and
liveness (held tags stall retire, output places fill, and the yields
stop). It could not judge the LK cycle's timing, for which the
specification gives no budget, and this is measured in the layout (run
record 019).
