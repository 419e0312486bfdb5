018 Rate in the sustained state
===============================

Until release 1.1 the rate figure counted responses over a 2,000-cycle
window that opened 210 cycles after the first response of a stream from
idle. Record 009 showed that the sender never waited for a credit in that
window, so nothing was refused, and that the 2 or 3 missing responses were
the rise of the held count from 9 to 11 or 12. That figure charged the
backlog's fill and never saw the state in which a lost retire refuses a
command. The locked goals now read the rate in the sustained state
(specification, section Sustained state). No RTL, constraint or flow
changed.

Measurement
-----------

In the ``workload`` and ``hot`` runs the stream from idle and its first
window are as before, and ``cmd_per_kcycle`` and ``ack_per_kcycle`` are
still printed from it. The stream then goes on, ``rsp_ready`` is held low
until the sender has no credit (10 to 14 cycles), and 64 cycles after it
returns a 50,000-cycle window opens. In the ``hot`` run one doorbell to an
unconfigured queue of the hot bank goes out in those 64 cycles. The bench
counts commands and acknowledgments accepted in the window and fails if
the block holds other than 16 commands in any window cycle, if the
responses differ from the commands one cycle later, if any ``ENQ`` answers
other than ``OK``, or, in ``hot``, if the hot queue loses a cycle. In the
stream from idle it fails if the sender waits for a credit while the block
holds fewer than 16 commands.

The window length is set by the spread workload. A trial window of 150,000
cycles failed at the bench's seed after about 89,000 window cycles, where
queues of 64 slots answered ``FULL`` because the draining doorbells fell
behind. At 50,000 cycles the twelve runs took 18.7 s together in a bench
check before the whole run and 20.0 s in it (of the 40 s allowed), and a loss of one cycle in 10,000 at random
shows with a probability of 99%.

The pause leaves the hot bank one finished result more than a stream has,
and without the refill doorbell that result hides one lost lookup. We
checked this with the lost-lookup fault below on a scratch copy of the
bench without the doorbell: the window lost 98 cycles, against 99 with it.

Figures
-------

Sign-off's bench (its own seed, Verilator) gives 1,000 sustained commands
and acknowledgments per kcycle in both runs, and 998 and 998 from idle in
``workload``. Over seeds 1 to 5 (``+seed=N +verilator+seed+N``) the same
build of commit 413aef9 gave:

.. list-table::
   :header-rows: 1

   * - Seed
     - workload, 50,000 cycles: lost, cmd / ack
     - workload, 27,000 cycles: lost, cmd / ack
     - workload from idle, cmd / ack
     - hot, both windows
   * - 1
     - 4, 999 / 999
     - 7, 999 / 999
     - 999 / 999
     - 0, 1,000 / 1,000
   * - 2
     - 10, 999 / 999
     - 5, 999 / 999
     - 998 / 998
     - 0, 1,000 / 1,000
   * - 3
     - 0, 1,000 / 1,000
     - 2, 999 / 999
     - 999 / 999
     - 0, 1,000 / 1,000
   * - 4
     - 2, 999 / 999
     - 1, 999 / 999
     - 998 / 998
     - 0, 1,000 / 1,000
   * - 5
     - 5, 999 / 999
     - 0, 1,000 / 1,000
     - 999 / 999
     - 0, 1,000 / 1,000

The windows of one seed differ in traffic, because the extra commands of
the longer stream draw their queues from the same random sequence.
``make rate-seeds`` runs the same seeds with the project's simulator build,
whose random sequence differs; its table is given under run signoff-11
below. The worst sustained figure is 999 for the spread workload in either
build, and 1,000 for the hot queue. The from-idle figure is 998 at worst,
as in release 1.1.

Cause
-----

A monitor in a scratch copy of the bench (not committed) printed each bank's
state in the 15 lost cycles of the 27,000-cycle windows (7, 5, 2, 1 and 0)
and the 8 cycles before each. Every loss follows a burst of commands to one
bank: 19 to 38 commands in 36 to 94 cycles, against one in four on
average. Nearly all of them miss the cache, so the bank's lookup also goes
to acknowledgment and doorbell refetches and is blocked by eviction
write-backs. The spare credits of the bound then sit as 5 to 11 commands in
that bank's input FIFO instead of as finished results, and 1 to 4 commands
are spread over the other three banks. A cycle is lost when that bank's
lookup does other work and no other bank has a result. At the lookup five
cycles before each loss the loaded bank ran:

.. list-table::
   :header-rows: 1

   * - Lookup cycle taken by
     - losses
   * - acknowledgment refetch
     - 7
   * - acknowledgment refetch held back by a write-back on its macro
     - 3
   * - eviction write-back blocking a refill of the same macro
     - 3
   * - doorbell refetch held back by a write-back
     - 2

In 5 of the 15 a second bank ran a doorbell refetch while its only command
was still in the dispatch register. Retire was never held back by host
write credits or tags, ``rsp_ready`` stayed high and no credit was owed. The
losses come from the design under the specified traffic, not from the
bench. An acknowledgment refetch never yields to commands, and a doorbell
refetch yields only to commands already in the input FIFO.

Faults
------

Five faults are planted by sign-off's faults check, each a patch in
``tests/cases/`` applied to a copy, and each must fail the bench. A check
of design, bench and faults on commit 8660c9b passed 5 of 5, with these
first failures:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - ``fault_retire_hold``: after 500 cycles in a row with a retire, none
       in the next
     - ``hot``: the hot queue took 49,901 commands and 49,901
       acknowledgments in the 50,000 cycles (998 per kcycle)
   * - ``fault_credit_drop``: the 500th credit of a run of 500 is never
       pulsed
     - ``workload``: after the pause the block holds 16 commands, expected
       18; ``hot``: the sender waits for a credit while the block holds 14
       commands, fewer than its bound of 16
   * - ``fault_lookup_loss``: after 500 lookups in a row that take a
       command, a bank's lookup takes nothing in the next cycle
     - ``hot``: 49,901 commands and acknowledgments in the 50,000 cycles
       (998 per kcycle)
   * - ``fault_result_kept`` (review case S1): the 12,000th result is popped
       and never answered
     - ``workload``: response 11993 overtakes request 11990 of bank 0
   * - ``fault_credit_twice`` (review case S2): two credits owed for the
       2,000th freed entry
     - ``workload``: the ingress assertion, command accepted with no free
       payload entry

The goals check cannot catch a planted fault, so the hot run itself fails
when its queue loses a cycle: with its own doorbells and acknowledgments
within 48 cycles the interface note says it loses none. A lost lookup in
the spread workload is absorbed by the results waiting in other banks and
is not planted.

Power
-----

The power check now takes its activity from the first window of the
workload's stream from idle (``[power]`` from ``steady_from_ns`` to
``steady_to_ns``, 2,000 cycles at one command a cycle). Before, it took
the whole workload run, which also holds the configuration of 2,048 queues
and the drain. The figure at TT went from 148.31 mW (signoff-9) to
160.42 mW (signoff-11): the cells from 25.83 to 37.81 mW, the macros from
122.47 to 122.61 mW. The static drop rose with it, on VDD from 3.87 to
4.37 mV (0.62%, now at a clock buffer) and on VSS from 4.08 to 4.09 mV,
inside the block's 7 mV share.

Run signoff-11
--------------

One whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 413aef9 with an empty
build folder and sign-off 1.6d, from 22:45 to 01:21. The flow gave the
same DEF as release 1.1 (md5 cad353a4). The make check of continuous
integration ran beside it for 16 minutes. ::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 127 s
    SIGNOFF PASS aqe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every check passed. With ``--record`` the record check is not applicable,
and the run renewed runs/signoff.csv: the sustained and hot-queue figures
joined it, and power moved. The configuration of 413aef9 planted the first
three faults; the other two came in commit 8660c9b.

Every own check passed on the same layout except the rate over seeds:
floorplan and scan, flow (setup +31.81 ps and hold +30.85 ps at SS, hold
+11.75 ps at FF), equivalence, scan shift, reset X-check, clock gates,
clock tree (clk skew 23.3 ps), cell audit, abstract and Liberty (largest
gap 1.21 ps, ``scan_out[7]`` at SS). ``make rate-seeds`` failed, so make
exited with status 2:

.. list-table::
   :header-rows: 1

   * - Seed
     - workload, 50,000 cycles: lost, cmd / ack
     - workload, 27,000 cycles: lost, cmd / ack
     - workload from idle, cmd / ack
     - hot, both windows
   * - 1
     - 1, 999 / 999
     - 0, 1,000 / 1,000
     - 998 / 998
     - 0, 1,000 / 1,000
   * - 2
     - 1, 999 / 999
     - 0, 1,000 / 1,000
     - 998 / 998
     - 0, 1,000 / 1,000
   * - 3
     - 1, 999 / 999
     - 0, 1,000 / 1,000
     - 999 / 999
     - 0, 1,000 / 1,000
   * - 4
     - 0, 1,000 / 1,000
     - 0, 1,000 / 1,000
     - 998 / 998
     - 0, 1,000 / 1,000
   * - 5
     - 4, 999 / 999
     - 4, 999 / 999
     - 998 / 998
     - 0, 1,000 / 1,000

Sign-off's verdict reads the rate on the bench's own seed, where the spread
workload lost no cycle in its 50,000. On seeds 1 to 5 it loses up to 10
cycles a window in one build and up to 4 in the other, so the design does
not keep one command a cycle on every spread traffic, and it is not signed
off while ``rate-seeds`` fails. The row stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9 (release 1.1)
     - signoff-11
   * - spread workload, sustained, sign-off's seed
     - (not measured)
     - 1,000 / 1,000
   * - spread workload, sustained, worst of seeds 1 to 5
     - (not measured)
     - 999 / 999
   * - hot queue, sustained
     - (not measured)
     - 1,000 / 1,000
   * - response rate from idle, sign-off's seed
     - 998 / 998
     - 998 / 998
   * - power at TT
     - 148.31 mW
     - 160.42 mW
   * - static drop, VDD / VSS
     - 3.87 / 4.08 mV
     - 4.37 / 4.09 mV
   * - setup at SS / hold at FF
     - +36.3 / +11.6 ps
     - +36.3 / +11.6 ps

The twelve bench runs took 20.0 s together in this run, against 40 s
allowed.

Run signoff-12: release run of release 1.2
------------------------------------------

One whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 0baa62f, the release
commit, with an empty build folder and sign-off 1.6d, from 01:46 to 04:28.
0baa62f differs from 413aef9 in the two planted faults of review cases S1
and S2, documents, the renewed runs/signoff.csv and the ``rate-seeds`` row
of signoff/pending; no RTL, constraint or flow file changed. The flow gave
the same DEF as release 1.1 (md5 cad353a4). ::

    PASS  bench        16 of 16 items passed, 71 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 157 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS aqe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

With ``--release`` every open item fails the verdict; signoff/pending holds
only the project's own rows, which sign-off does not read. The record
check compared the run with the runs/signoff.csv that signoff-11 renewed
and passed 24 of 24. The figures line gave the same values as signoff-11:
sustained 1,000 / 1,000 and hot 1,000 / 1,000 on sign-off's seed, 998 /
998 from idle, idle latency 7 cycles, setup +36.3 ps at SS, hold +11.6 ps
at FF, power 160.42 mW at TT over 3,828 to 5,646 ns of the workload run,
drop 4.37 mV on VDD (at a clock buffer) and 4.09 mV on VSS (at a macro of
bank 1). The twelve bench runs took 20.9 s together.

The faults check planted all five faults of 0baa62f, and each failed the
bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure in signoff-12
   * - ``fault_retire_hold``
     - ``hot``: 49,901 commands and 49,901 acknowledgments in the 50,000
       cycles of the sustained window
   * - ``fault_credit_drop``
     - ``workload``: after the pause the block holds 16 commands and the
       sender 0 credits, expected 18
   * - ``fault_lookup_loss``
     - ``hot``: 49,901 commands and 49,901 acknowledgments in the 50,000
       cycles
   * - ``fault_result_kept``
     - ``workload``: response 11993 overtakes request 11990 of bank 0
   * - ``fault_credit_twice``
     - ``workload``: the ingress assertion, command accepted with no free
       payload entry

The own checks on the same layout gave what they gave in signoff-11:
floorplan and scan, flow (setup +31.81 ps and hold +30.85 ps at SS, hold
+11.75 ps at FF), equivalence (equivalent), scan shift, reset X-check,
clock gates, clock tree (clk skew 23.3 ps, insertion 358.5 ps), cell
audit, abstract and Liberty (largest gap 1.21 ps, ``scan_out[7]`` at SS)
pass. ``make rate-seeds`` failed with the same table as in signoff-11
(worst spread workload 999 / 999 over seeds 1 to 5, hot queue 1,000 /
1,000, from idle 998 / 998), and make exited with status 2.

Sign-off's verdict on release 1.2 is SIGNOFF PASS. The requirements sign a
design off when such a run gives SIGNOFF PASS and the project's own
scripts pass; ``rate-seeds`` does not, so release 1.2 is not signed off.

Not run or not checked
----------------------

- Review cases S1 (a command kept without an answer) and S2 (a credit
  pulsed twice) have planted faults, ``fault_result_kept`` and
  ``fault_credit_twice``. The first is caught by the order of a bank's
  responses and the second by the ingress assertion, so neither shows the
  bench's exact count of 16 failing on the high side.
- The review's report ended after seven cases, so its sound cases are not
  listed.
- The eight-bank build was not measured.
