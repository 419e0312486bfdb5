015 Whole sign-off runs from a clean checkout
=============================================

Each run below is one ``make signoff`` in a fresh clone of the repository
with an empty build folder: synthesis, the layout flow to GDS, the hand-off
views, the sign-off command on every check, and then the project's own
checks on the same layout. Sign-off is version 1.6d, and a clone has no
locked folder beside it, so the lock check reads N/A there (``signoff
lock`` in the working copy passes).

Runs that did not finish
------------------------

Run signoff-4 (commit 979633a, ``-j 5``) rebuilt route-5 from scratch to the
same DEF (md5 57d1a9db), which shows the flow repeats from a clean checkout.
Every check that reported passed, up to mutants at 3,887 s. The machine then
ran out of memory while two other sign-off runs and a layout run were going
beside it, and the kernel ended the command (a 9.8 GB process). clocks,
sdc, constrained, exceptions, goals and record did not report, and the own
checks did not run. Since then no more than two sign-off runs go at a time.

Run signoff-5 (commit ad01a63, route-6) was stopped by hand after 607 s,
when the clock-tree work of record 012 was ready, to leave memory for
signoff-6.

Run signoff-6
-------------

Run signoff-6 is ``make signoff SIGNOFF_FLAGS=--record`` on commit
b9eb0a8, the layout with the clock-tree order of record 012 and the notch
pin pockets of record 013. Synthesis, the flow and the views took 9
minutes, the command 6,818 s at ``-j 7``, and the own checks about 7
minutes. The flow gave the same DEF (md5 e6d60257) in an earlier start of
the same commit that was stopped after its flow.

The command's verdict was SIGNOFF FAIL, on one item of the record check::

    OPEN  goals        3 of 5 items passed, 0 s
            fail bench_min_cmd_per_kcycle: 998 (at least 1000) [open: ...]
            fail bench_min_ack_per_kcycle: 998 (at least 1000) [open: ...]
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row aqe:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL aqe (not signed off): 26 passed; failed: record; open: goals; ...

The row ``aqe:record`` had been added because the layout's figures had
moved away from ``runs/signoff.csv``. With ``--record`` the check writes the
file instead of comparing, so nothing failed under the row, and a row
under which nothing fails is itself a failure. The row is removed and the
file renewed from this run. Every other check passed, so without the row
the verdict would have been SIGNOFF OPEN with the rate goal alone. A whole
run that compares against the renewed file has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (signoff-3, in parts)
     - signoff-6 (whole)
   * - setup slack at SS
     - +4.7 ps
     - +31.7 ps (the ``scan_in[0]`` path)
   * - hold slack at FF
     - +10.2 ps
     - +10.6 ps
   * - shift setup at SS
     - +4.60 ns
     - +4.80 ns
   * - port skew, clk at SS
     - 15.6 ps
     - 14.9 ps
   * - clock slew
     - 39.8 ps
     - 38.8 ps
   * - power at the workload, TT
     - 147.02 mW
     - 148.16 mW (122.47 mW in the macros)
   * - IR drop VDD / VSS
     - 1.47% / 0.75%
     - 1.17% (8.16 mV) / 0.92% (6.42 mV)
   * - cells after routing
     - 166,413
     - 155,392
   * - cell area
     - 25,511.8 um2
     - 24,793.3 um2
   * - wire length
     - 1.421 m
     - 1.457 m
   * - drc
     - pass (3 draws)
     - pass (default draw, 159 of 792 windows)

The power check gives 122.47 mW for the 24 macros: 74.47 mW from the SRAM
model's own tables at the workload's activity (71.17 mW internal, 0.21 mW
switching, 3.09 mW leakage), plus the 2.0 mW a macro that the
specification sets, 48 mW. The cells draw 25.69 mW.

The project's own checks on the same layout:

- floorplan and scan: 8 passed, 0 failed (utilization 62.9%, 16 chains of
  1,952 or 1,953 flops)
- flow: 10 passed, 0 failed (0 router markers, setup +30.8 ps at SS)
- equivalence of the routed netlist with the RTL: EQUIVALENT
- scan shift: 16 passed, 0 failed
- reset X-check: RESET KNOWN PASS
- clock gates: 12 passed, 0 failed
- clock tree: 4 passed, 0 failed (clk 23.7 ps skew, 335.0 ps insertion)
- cell audit: 0 unapproved cells, SLVT 13.2% synthesized, 14.4% routed
- abstract: every item passed (notch free on every layer, 1,402 ports on
  their edges and layers, supplies on M7)
- Liberty: failed at every corner, on the hold arcs of ``rsp_ready`` alone,
  3.2 to 7.0 ps above the block's own figure (listed in
  ``signoff/pending``)::

    FAIL rsp_ready hold fall clk: view 156.43 ps, block 150.20 ps, +6.23 ps apart
    FAIL rsp_ready hold rise clk: view 171.29 ps, block 164.28 ps, +7.00 ps apart

Run signoff-7
-------------

Run signoff-7 is ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8`` on commit
4a21fee, in a fresh clone with an empty build folder and the machine to
itself, without ``--record``, so the record check compared the run against
the ``runs/signoff.csv`` that signoff-6 wrote. Against signoff-6 it adds
only the views' timer setting of record 014; the RTL, constraints and
layout scripts are the same. It took 2 h 13 min (03:18:37 to 05:31:54): the
command's two timing audits, 7,100 s at ``-j 8``, are the long pole. The
flow gave the same DEF as signoff-6 (md5 e6d60257), so the layout is the
same.

The command's verdict was SIGNOFF OPEN, exit 0::

    OPEN  goals        3 of 5 items passed, 0 s
            fail bench_min_cmd_per_kcycle: 998 (at least 1000) [open: ...]
            fail bench_min_ack_per_kcycle: 998 (at least 1000) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cmd_per_kcycle=998 bench_ack_per_kcycle=998 bench_idle_latency_cycles=7 synth_cells=1.3184e+05 die_area_um2=75484 core_area_um2=73095 cell_area_um2=24793 wire_length_um=1.4568e+06 power_mw=148.16 period_ns=0.909 setup_slack_ns=0.031655 hold_slack_ns=0.010559 timed_endpoints=1.3028e+05 exceptions=14 excepted_endpoints=246 max_delays_ns=11.909
    SIGNOFF OPEN aqe (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but goals passed, and the record check found all 18 figures
as signoff-6 recorded them. Each figure of report.json equals signoff-6's:
setup +31.7 ps at SS, hold +10.6 ps at FF, shift setup +4.80 ns, port
skew 14.9 ps, clock slew 38.8 ps, power 148.16 mW, VDD drop 1.17%
(8.16 mV), 155,392 placed cells, 24,793.3 um2 of cells, 1.457 m of wire.
The mutant check kept survivor 101 alone in the default draw.

Every one of the project's own checks passed on the same layout:

- floorplan and scan: 8 passed, 0 failed
- flow: 10 passed, 0 failed (0 router markers, setup +30.83 ps at SS,
  hold +10.68 ps at FF)
- equivalence of the routed netlist with the RTL: EQUIVALENT (exit 0)
- scan shift: 16 passed, 0 failed
- reset X-check: RESET KNOWN PASS
- clock gates: 12 passed, 0 failed
- clock tree: 4 passed, 0 failed (clk skew 23.7 ps, insertion 335.0 ps;
  host_clk 6.8 ps and 338.4 ps)
- cell audit: 0 unapproved cells in the synthesized and scan netlists,
  SLVT 13.2% synthesized
- abstract: every item passed
- Liberty: passed at every corner::

    setup      1218           -0.27  scan_in[2] fall (view -34.08, block -33.81)
    hold       1214           +0.26  scan_in[11] fall (view 151.50, block 151.24)
    latest     1430           +0.89  hw_data[149] fall (view 584.07, block 583.18)
    earliest   1430           -0.68  scan_out[12] fall (view 619.32, block 620.00)
    liberty: PASS

  with largest hold gaps of +0.26 ps at SS, +0.19 ps at TT and -0.14 ps at
  FF, against +7.00, +4.76 and +3.19 ps in signoff-6.

In signoff-7 the only items that fail are the two rate goals, which four
different attempts have missed (records 004 and 009).

Release runs
------------

``signoff run signoff/aqe.toml --release`` was started on the build of
signoff-6 three times. The first two (``-j 3`` and ``-j 4``) ran beside the
whole run and were ended by the kernel when memory ran out (12.9 GB in the
command's own process), which was marked to go first so that the whole run
went on. The third (``-j 2``, after the whole run) passed every check that
reported, up to routing at 3,134 s, and was stopped with the functional
audit 40 minutes in and the shift audit not started, because at two cores
the audits would not have ended within the working session. The release
verdict is therefore not on record. A release run needs the machine to
itself and about two hours at ``-j 8``.

A fourth start, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 44c6013, began at 04:57 beside the last half hour of signoff-7's
timing audits, marked to go first if memory ran out. Memory ran out at
05:10 (1.6 GB left), and the kernel ended that command's process (9.4 GB);
signoff-7 went on. The start decided nothing, and its clone was deleted.

Run signoff-8: the release run
------------------------------

Run signoff-8 is ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 44c6013 with an empty
build folder, started when signoff-7 had ended, with the machine to itself
(05:32:02 to 07:53:22). Against signoff-7 it adds the parked acknowledgment
case of record 010 and documents. The flow gave the same DEF again (md5
e6d60257), and every figure of report.json equals signoff-7's but the
bench's simulation time (13.3 s against 9.9 s, with the longer ``skew``
run).

The release bars fail on any open item, so the verdict is SIGNOFF FAIL, on
the two rate goals alone::

    FAIL  goals        3 of 5 items passed, 0 s
            fail bench_min_cmd_per_kcycle: 998 (at least 1000) [open: ...]
            fail bench_min_ack_per_kcycle: 998 (at least 1000) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL aqe (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, record included. The mutant check, now with the
parked case, gave::

    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught; survivor 101 (control)

Every one of the project's own checks passed again on that layout:
floorplan and scan 8 of 8, flow 10 of 10, equivalence EQUIVALENT, scan
shift 16 of 16, RESET KNOWN PASS, clock gates 12 of 12, clock tree 4 of 4,
0 unapproved cells, abstract PASS, and Liberty PASS at SS, TT and FF. Make
ends with status 2 because the command failed.

Release 1.0 is commit 44c6013, the commit of signoff-8. It is released from
that routed database, not signed off: the rate goals are open.
