020 Doorbell port at a core reset
=================================

The interface note, section Resets, puts ``db_ready`` low while the core is
in reset or walking, and the outputs are undefined only until the third
edge of a clock after its reset pin falls. This record shows that the
frozen RTL kept ``db_ready`` high for several more ``host_clk`` cycles after
a core reset had taken effect, gives the RTL change that mends it, and the
layout and sign-off run of the changed design. It is an RTL change after
the freeze, and its reason is the failing bench run below.

The failing case
----------------

In ``aqe_doorbell`` the ``db_ready`` register was cleared only by the host
reset, the host side's flush request and ``writer_flush``. A core reset
reached it through ``core_rst``, the ``core_request`` and ``core_ready``
registers (one ``clk`` edge), their two-flop synchronizers into
``host_clk``, and the ``db_ready`` register itself (one more ``host_clk``
edge): about three ``clk`` edges and three ``host_clk`` edges after
``rst_n`` fell. Every doorbell taken in those cycles went into the FIFO or
the hold register and was dropped by the flush.

The bench had not seen it. Its host-edge monitor allowed ``db_ready`` for
8 ns after ``rst_n`` fell, and the ``reset_core`` run offered no new
doorbell around its one core reset. Two commits change the bench:

- The monitor counts ``host_clk`` edges from the fall of ``rst_n``, at the
  first edge that sees the pin low, which is the edge at which its
  synchronizer samples it. From the fourth edge until the first command
  credit after the walk, ``db_ready`` must be low, so no doorbell can be
  taken there.
- ``reset_core`` gains six core resets in mid-traffic after its first one,
  each with 20 to 65 commands just sent, a doorbell offered in every
  ``host_clk`` cycle, ``rst_n`` low for 3 to 5 ``clk`` edges and the fall at
  another phase of ``host_clk``. Each round configures fresh queues, since
  a doorbell taken as the pin falls may still be in flight for its queue as
  far as the model knows, and the bench must not configure such a queue.

On the frozen doorbell RTL the run fails at all seven core resets
(``make bench``, commit d15cd56 with ``rtl/aqe_doorbell.sv`` and
``rtl/aqe_top.sv`` of commit 33d04e6's parent)::

    BENCH FAIL cycle 819 (744.870 ns) test reset_core: db_ready 1 on host_clk edge 4 after rst_n fell, before the walk ended
    BENCH FAIL cycle 821 (745.870 ns) test reset_core: db_ready 1 on host_clk edge 5 after rst_n fell, before the walk ended
    BENCH FAIL cycle 822 (746.870 ns) test reset_core: db_ready 1 on host_clk edge 6 after rst_n fell, before the walk ended
    BENCH FAIL cycle 1819 (1653.870 ns) test reset_core: db_ready 1 on host_clk edge 4 after rst_n fell, before the walk ended, and a doorbell was taken
    ...
    BENCH FAIL 17 errors in test reset_core

``db_ready`` stays high up to the sixth edge, and in five of the seven
resets a doorbell is taken after the third.

The first version of the monitor had an ``always`` block of its own on the
falling edge of ``rst_n``. That new process moved the random stream of the
other simulator's runs, so the planted fault ``ack_release_unheld`` of
``make assertion-faults`` tripped another assertion first on the workload
run and its own message was not seen (local CI on commit 261e81d). The
monitor now lives in the existing host-edge task, and the case table passes
again.

The change
----------

Commit 261e81d:

- ``aqe_top`` has a third reset synchronizer, ``core_reset_host_sync``: two
  flops in ``host_clk`` whose D is ``rst_n``.
- In ``aqe_doorbell`` its output clears ``db_ready``, so ``db_ready`` is low
  from the third ``host_clk`` edge after ``rst_n`` falls. A flag that it
  sets, and that the core's flush request clears when it reaches the host
  side, keeps ``db_ready`` low in between. Without the flag, a reset pin held
  low for the shortest legal time could release the new synchronizer one
  ``host_clk`` cycle before the flush request arrives, if that request's
  synchronizer resolved late. ``writer_flush`` then holds ``db_ready`` low
  until the walk ends.
- A doorbell taken on the third edge itself is lost, as at a host reset;
  the interface note says so for both resets.
- The constraints needed no new command: the path from ``rst_n`` to the new
  first stage is bounded by the existing 909 ps maximum delay from the pin
  (10 ns in shift) with no hold check, and their comments now name both
  synchronizers. Sign-off's configuration gains a reset crossing from
  ``rst_n`` to ``core_reset_host_sync``.

With the change the bench passes 16 of 16 (``make bench``), and
``reset_core`` ends at cycle 4,719 with 121 doorbells. No other bench run
changes.

The same interlock at a host reset was read again. ``host_rst`` clears
``db_ready`` on the third ``host_clk`` edge after ``host_rst_n`` falls, and
the host side's ``writer_flush`` rises only after the flush request has
crossed to ``clk`` and back, several cycles later, so no doorbell is taken
while the write side flushes. A doorbell taken on that third edge itself is
dropped by the hold register, which ``host_rst`` clears on the same edge;
the interface note now counts that edge in the host reset's window. The
bench's ``reset_host`` run checks ``db_ready`` low from 3 ``host_clk``
periods after the fall.

The flag's effect shows only when the two synchronizers resolve a cycle
apart, which the bench's simulators never do, so no run tells it from its
absence. A mutant that removes it would survive.

Traces for the documents
------------------------

The corrections to the documents of the same change were checked with a
copy of the bench that is not committed, on commit 261e81d's RTL:

- On an idle block, one command in cycle 0 at each bank: ``CFG_WR``
  accepted or refused, and ``ECC_INJ`` of tables 0 to 2, answer in cycle 9;
  ``ECC_INJ`` of table 3 in cycle 7, like ``ENQ``, ``DEQ``, ``CFG_RD`` and
  ``STAT_RD`` in the ``latency`` run.
- Twelve ``CFG_RD`` commands to one queue of bank 0, one a cycle, answer in
  7 cycles each. With the seventh replaced by a command to another queue of
  the same bank, the five after it answer in 13 cycles behind an accepted
  ``CFG_WR``, in 12 behind a refused ``CFG_WR`` or an ``ECC_INJ`` of table
  0, and in 7 behind an ``ECC_INJ`` of table 3 or a ``STAT_RD``. So an
  accepted ``CFG_WR`` holds the bank's lookup for 7 cycles, the other two
  for 6.
- In the ``reset_core`` and ``reset_host`` runs ``db_ready`` rose 2.0 to
  3.1 ns after the first command credit of each of the eight core resets,
  and 8 ``host_clk`` edges after ``host_rst_n`` was first sampled high.

The host-write credit path (pulse registered at the port, added to the
count a cycle later, write in the third cycle) was read from
``aqe_retire``, and the commit sub-slot's choice from ``aqe_bank``.

A chain end on the new synchronizer
-----------------------------------

The first record run of the change, a whole ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit d15cd56 started at
17:55, was stopped at 18:55 after sign-off's crossings check had failed::

    FAIL  crossings    8 of 9 items passed, 228 s
            fail reset/rst_n#2: rst_n to core_reset_host_sync.stage[0]: stage 1 of 2 (core_reset_host_sync.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds core_reset_host_sync.stage[1], scan_lockup_0_0

Both stitch scripts kept a synchronizer's first stage off the end of a
whole chain, but not off the end of the ``host_clk`` part of chain 0, which
feeds the lockup latch. The new first stage sits by the ``rst_n`` pin and
came last in the ``host_clk`` walk. Commit cb0d07c moves a first stage off
the end of every part of a chain in one clock. In the run that followed, the
latch takes its D from ``doorbell.fifo.memory[7][8]``, read from the
database after the clock tree. The 21 checks that had finished in the
stopped run all passed, among them bench, coverage, mutants, equiv, lvs,
slack, corners, gatesim, ir, drc and power; its flow gave +43.9 ps of setup
at SS and +11.6 ps of hold at FF.

The second record run and the routed repair stage
-------------------------------------------------

The second record run, of commit cb0d07c, started at 18:54 and was stopped
at 19:40 once two checks had failed::

    FAIL  electrical   12 of 13 items passed, 1160 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rsp_ready
    FAIL  slack        35 of 36 items passed, 1173 s
            fail setup/func/SS: -0.002241 ns (at least 0), scan_in[0] to doorbell.fifo.memory[3][4]$_DFFE_PP_/SI; 1 of 64475 endpoints miss, by 0.002241 ns in all

The new scan order gave a different layout, as any change before
placement does: +3.55 ps of setup at SS in the flow where the first run had
+43.9 ps. Read from its databases:

- ``rsp_ready`` drove an inverter after placement and after the clock
  tree, and five logic gates after global routing, whose setup repair had
  rebuilt the cones behind the port.
- The path from ``scan_in[0]`` to the first ``host_clk`` flop of chain 0
  carries a 55 ps hold buffer for shift mode and is bounded by 909 ps in
  functional mode. The router's timer read it at +9.34 ps, sign-off at
  -2.24 ps: sign-off counts 14.1 ps of the input's driving cell at the
  port, which the router's timer leaves out.

Commit 7f07e0a changes the routed repair stage, which runs on the routed
database before fill: each input port that drives anything but one buffer
or inverter gets a buffer again (here ``rsp_ready`` alone), held from later
changes, and the repair aims at 20 ps of setup slack. On the routed
database of the stopped run the stage took two rounds (setup +3.78 to
+17.48 ps in its own timer, hold +11.4 ps), and ``signoff run --only
slack,electrical`` on the result (23 minutes) passed 36 of 36 and 13 of 13,
with setup +6.1 ps at SS on the ``scan_in[0]`` path and hold +11.4 ps at FF.

Run signoff-14
--------------

One whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 7f07e0a with an empty
build folder, started at 20:14. The flow gave the same DEF as the trial of
the repair stage (md5 381fab9a): +17.45 ps of setup at SS and +11.43 ps of
hold at FF in its own timer, 158,173 cells, 31,260 scan flops in 16 chains
of 1,953 or 1,954. When last read at 23:08 these checks had passed and none
had failed: size, design, bench, placement, structure, grid, coverage,
crossings, equiv, lvs, macros, electrical, parasitics, slack, corners,
power, gatesim, ir (VDD 4.29 mV, 0.61%; VSS 4.09 mV, 0.58%), rtl, routing,
drc and mutants. The timing audit (clocks, sdc, constrained, exceptions),
levels, goals, faults and the own checks were still to come, and their
results are not recorded here. ``runs/signoff.csv`` was not renewed.

Run signoff-15
--------------

One whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS="--record --release"`` from a fresh clone of commit 82bfdb4
with an empty build folder, started at 00:16 on the next day. The flow
gave the same DEF again (md5 381fab9a). The sign-off command refused the
two flags together ("SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own") and ran no check, so the run
has no sign-off verdict. The own checks that ``make signoff`` runs after
it ran on that DEF and all passed:

- floorplan and flow checks: 63.3% of the L core at the floorplan, 16
  chains of 1,953 to 1,954 flops, 0 router violations, setup +17.45 ps at
  SS and hold +11.43 ps at FF in the flow's timer, in both modes;
- equivalence of the routed netlist with the RTL: equivalent, in 47 s;
- scan shift: 16 of 16 chains, one lockup latch, no mismatch;
- reset X-check: 600 core and 546 host samples known;
- clock gates: 60 in each bank, 95.3% of each bank's registers gated;
- clock tree, from the routed SPEF at SS: ``clk`` skew 27.6 ps at the
  registers (limit 30), insertion 360.5 to 388.2 ps (limit 455), the 24
  macro clock pins from 367.4 to 388.2 ps; ``host_clk`` skew 7.7 ps,
  insertion up to 379.3 ps;
- cell audit: 134,927 logic cells synthesized, 20.6% SLVT, 158,173 in the
  scan netlist, 19.4% SLVT, no unapproved cell;
- views: the abstract passes, and the largest gap of a Liberty arc from
  the block's own figure is 0.97 ps (earliest clock to output of
  ``hw_data[467]`` at SS); at every corner 0 figures rest on a path
  through an SRAM;
- rate over seeds 1 to 5: 1,000 commands and acknowledgments a kcycle
  sustained in every run, 998 at worst from idle, no cycle lost.

Run signoff-16
--------------

``signoff run signoff/aqe.toml --only
bench,size,placement,routing,slack,power --record -j 8`` in the same clone,
on the same DEF, in 25 minutes: the six checks passed, and the run renewed
the figures of these checks in ``runs/signoff.csv`` (committed as
616db24): synthesized cells 134,927, cell area 24,862.4 um2, wire
1.431 m, setup slack +6.1 ps, hold slack +11.4 ps, power 160.95 mW. The
four figures of the timing audit (timed and excepted endpoints,
exceptions and the sum of maximum delays) were not run and stay those of
signoff-13; the design changed by three ``host_clk`` flops and no
constraint line, so they are expected to lie within the record's 2%.

Run signoff-17
--------------

One whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 616db24 with an
empty build folder, started at 01:23; it took 3 hours and 27 minutes
(12,390 s), of which the timing audit took 3 hours and 4 minutes. The flow
gave the same DEF (md5 381fab9a). Verdict: SIGNOFF FAIL on ``record``
alone. 28 checks passed, among them the seven planted faults that the
release bars add, goals, slack, electrical, clocks, sdc, constrained,
exceptions, crossings, drc, lvs, ir and gatesim; lock, frozen, antenna,
rebuilt and levels had nothing to judge. ``record`` passed 23 of its 24
items and failed on one:

    excepted_endpoints: 252, recorded as 246 (within 0.02)

The record compares counts of the timing audit exactly, not within 2%, so
leaving the audit out of signoff-16 could not work: the excepted
endpoints rose from signoff-13's 246 to 252, and timed endpoints from
130,368 to 130,380. The other figures equal signoff-16's. Every own check
that ``make signoff`` runs after sign-off passed again, with the figures
of signoff-15.

Figures of signoff-17 (SS unless named): setup +6.1 ps in ``func``
(+135.2 ps at TT, +211.2 ps at FF), +4.797 ns in ``shift``; hold +11.4 ps
at FF in both modes, +33.9 ps at SS in ``func`` and +24.5 ps in
``shift``; port skew 11.9 ps for ``clk`` (limit 45.45) and 0.5 ps for
``host_clk``; clock slew 40.4 ps at TT (limit 60); 158,173 placed cells,
57.4% of the core; power 160.95 mW at TT over the stream window, of which
122.61 mW in the macros (estimate); static drop VDD 4.29 mV (0.61%), VSS
4.09 mV (0.58%); lines 99.76% and branches 99.73% covered; mutants 100%
and control mutants 95%.

A whole run with ``--record`` alone renews every figure, the audit's too;
a release run on the committed file can follow it. Each takes about three
and a half hours, so the two do not fit in one working session with the
layout work before them.

Run signoff-18
--------------

One whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 0396f3d with an empty
build folder, started at 05:36; it took 3 hours and 0 minutes (10,811 s),
of which the sign-off command took 2 hours and 41 minutes, and its timing
audit ended 9,508 s after the command started. The flow gave the same DEF
(md5 381fab9a). Verdict: SIGNOFF PASS, 28 checks passed; lock, frozen,
antenna, rebuilt, levels and ``record`` had nothing to judge, the last
because the run records. Faults passed 7 of 7 and goals 7 of 7. Every own
check that ``make signoff`` runs after sign-off passed: floorplan, flow
(setup +17.45 ps at SS, hold +11.43 ps at FF in the router's timer),
equivalence, scan shift on 16 chains, reset X-check, clock gates and tree
(``clk`` skew 27.6 ps, insertion up to 388.2 ps; ``host_clk`` skew 7.7 ps),
cell audit, views and rate over seeds 1 to 5 (1,000 sustained in every
run, 998 at worst from idle).

The run renewed ``runs/signoff.csv`` (committed as 81188d5). Against the
file of signoff-16 only the audit's counts changed: excepted endpoints 246
to 252 and timed endpoints 130,368 to 130,380. Every other figure of the
run equals signoff-17's, as the DEF does: setup +6.1 ps at SS in ``func``,
hold +11.4 ps at FF, port skew 11.9 ps for ``clk``, clock slew 40.4 ps at
TT, 158,173 placed cells, 160.95 mW, static drop VDD 4.29 mV and VSS
4.09 mV.

This is the sign-off of the changed design that this record owes: SIGNOFF
PASS at every corner in both modes, with every own check passing on the
same layout. The release run on the commit that holds the renewed file has
not been made.

Run signoff-19
--------------

A release run, ``signoff run signoff/aqe.toml --release -j 8`` in the
clone of signoff-18 moved to commit 7c3f86b, on the layout that signoff-18
built, started at 08:40. The timing audit started at 09:06, and the run was
stopped unfinished at 11:28 at the end of the working session, with 22
checks passed and none failed. It gives no verdict; release 1.3 is not
made.
