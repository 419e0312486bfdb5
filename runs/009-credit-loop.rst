009 Command credit loop under the spread workload
=================================================

Record 004 left the workload at 998 per kcycle and took the loss to be the
sender running out of its 16 command credits, with 7 spare entries to absorb
every bank stall. Before changing the loop we measured where the credits are
held. The design is the RTL of commit 979633a at four banks.

Method
------

A scratch copy of the bench (not committed) sampled the design 50 ps after
every rising edge of ``clk``. It counted each credit at the place that holds
it: the command at the pins, DQ, the dispatch register, each bank's input
FIFO, RD, EC and FA, each output FIFO, the credits owed in ingress and the
``cmd_credit`` pulse. With the sender's own count these added up to 16 in
every cycle of every run. A credit-starved cycle is one in which the sender
has a command to send and no credit. In each cycle in which a bank had a
command waiting and none entered LK, the monitor noted what LK did instead.
The runs were ``+test=workload`` with ``+seed=N`` and ``+verilator+seed+N``
for N of 1 to 5.

Where the credits are
---------------------

The sender never waited for a credit while it sent ``ENQ`` commands. All
1,515 credit-starved cycles of each seed fall in the configuration phase,
while ``CFG_WR`` holds its bank, before the measured stream starts.

.. list-table::
   :header-rows: 1

   * - Seed
     - cmd / ack per kcycle
     - starved cycles in the ``ENQ`` stream
     - commands held in the window
     - fewest credits at the sender
     - cycles without a retire
   * - 1
     - 999 / 999
     - 0
     - 9 to 11
     - 5
     - 2
   * - 2
     - 998 / 998
     - 0
     - 9 to 12
     - 4
     - 3
   * - 3
     - 999 / 999
     - 0
     - 9 to 11
     - 5
     - 2
   * - 4
     - 998 / 998
     - 0
     - 9 to 12
     - 4
     - 3
   * - 5
     - 999 / 999
     - 0
     - 9 to 11
     - 5
     - 2

Cycles of the 2,000-cycle window by the number of commands held:

.. list-table::
   :header-rows: 1

   * - Held
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
   * - 9
     - 400
     - 24
     - 358
     - 156
     - 822
   * - 10
     - 19
     - 272
     - 6
     - 68
     - 54
   * - 11
     - 1,581
     - 5
     - 1,636
     - 1,152
     - 1,124
   * - 12
     - 0
     - 1,699
     - 0
     - 624
     - 0

At one command a cycle the loop itself holds 8 credits: the credit of an
entry freed at RT (cycle 6) is at the pins in cycle 7 and the next command in
cycle 8, one cycle earlier than the specification had it. Everything above 8
is backlog. Over the 10,000 window cycles of the five seeds it sat mostly as
results in the output FIFOs, and moved into a bank's input FIFO while that
bank lost lookup cycles:

.. list-table::
   :header-rows: 1

   * - Place
     - mean credits held
     - most in one cycle
   * - command at the pins, DQ, dispatch register
     - 3.0
     - 3
   * - bank input FIFOs
     - 0.26
     - 4
   * - RD, EC and FA of all banks
     - 3.0
     - 6
   * - output FIFOs, with the result being retired
     - 3.58
     - 5
   * - credit owed or ``cmd_credit`` pulse
     - 1.0
     - 1
   * - all
     - 10.84
     - 12

Cause
-----

Retire takes at most one result a cycle, the rate at which commands arrive.
A cycle in which no bank offers a result is lost for good and raises the
backlog by one, which never falls while the sender keeps sending. The
figure is therefore 2,000 less the cycles without a retire in the window,
whatever the credit count. Those cycles came at backlogs of 1 to 3, and in
the 8 cycles before each of the 12 (all seeds) a bank with queued commands
lost lookup cycles to:

.. list-table::
   :header-rows: 1

   * - Lookup cycle taken by
     - before a cycle without a retire
     - in all window cycles with a command waiting
   * - eviction write-back blocking a refill of the same macro
     - 18
     - 200
   * - acknowledgment refetch
     - 11
     - 181
   * - doorbell refetch
     - 9
     - 1,298
   * - doorbell refetch held back (no victim, or a write-back on its macro)
     - 2
     - 21
   * - acknowledgment refetch held back in the same way
     - 0
     - 11
   * - output FIFO full
     - 0
     - 14

In a longer stream (scratch bench with 30,000 ``ENQ`` commands and a
27,000-cycle window) the cycles without a retire grow rarer as the backlog
grows: 4, 7, 7, 7 and 5 over seeds 1 to 5, the last of them 7,000 to 19,600
cycles into the window. The block reached all 16 credits in use in seeds 2,
3 and 4, and the sender still never waited for one. Each seed gave 999.

Trial with 24 entries
---------------------

To confirm that the credit count does not set the rate we tried 24 payload
entries, 24 credits and 24-entry input FIFOs in a scratch copy (the patch
that changes ``aqe_pkg``, the FIFO pointer width, the bank's ``aux_idx``
width and a bench comment). The bench takes its credit count from the
package. Figures from that scratch copy, with the same bench:

.. list-table::
   :header-rows: 1

   * - Seed
     - workload, 16 entries
     - workload, 24 entries
     - hot, 24 entries
     - idle latency, 24 entries
     - bench runs passed, 24 entries
   * - 1
     - 999 / 999
     - 999 / 999
     - 1,000
     - 7
     - 12 of 12
   * - 2
     - 998 / 998
     - 999 / 999
     - 1,000
     - 7
     - 12 of 12
   * - 3
     - 999 / 999
     - 998 / 998
     - 1,000
     - 7
     - 12 of 12
   * - 4
     - 998 / 998
     - 999 / 999
     - 1,000
     - 7
     - 12 of 12
   * - 5
     - 999 / 999
     - 998 / 998
     - 1,000
     - 7
     - 12 of 12

The sender then kept at least 11 credits, and the window still had 1 to 3
cycles without a retire. The mean stays at 998.6.

Synthesis of the trial at four banks, with the project's script and
settings on three threads, against the synthesis of the same RTL without it:

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 entries
     - 24 entries
   * - cells
     - 131,859
     - 141,887
   * - registers
     - 31,237
     - 36,542
   * - clock gates
     - 254
     - 294
   * - area (um2, plain flops)
     - 36,742.5
     - 38,918.8
   * - worst slack before repair (ps)
     - -250
     - -439

The 5,305 added flops are 4,096 of payload, 224 of header store, about 930
in the wider and deeper input FIFOs and the rest in widened indices. At the
scan flop's area the trial adds about 2,560 um2. Both worst paths run from
the dispatch register through the lookup into the cache entries, and the
24-entry FIFO read lengthens that path.

Decision
--------

We keep 16 entries and 16 credits, and changed no RTL. The specification's
section on payload entries and the credit loop now gives the 8-credit loop,
what the 8 spare credits hold and these figures. Reaching 1,000 needs a
window without a single cycle in which retire finds no result, which is a
matter of the lookup cycles in the table above, not of the credit loop.

Not checked: the trial was not laid out or run through sign-off, the eight
bank build was not measured, and the bench's reset, skew and backpressure
runs with 24 entries are the only evidence that the acknowledgment loop of
review finding R2 is unaffected. The bank pipeline model was not rerun,
since no bank rule changed.
