017 Whole sign-off runs of release 1.1
======================================

Run signoff-9 was one whole ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 32cff8a, the grid of
record 016, with an empty build folder and sign-off 1.6d. It ran from 14:41
to about 17:20 with the machine to itself. The flow gave the same DEF as the
grid-only run of record 016 (grid A, md5 cad353a4), at eight threads
against seven.

Verdict
-------

::

    SIGNOFF OPEN aqe (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 2347 s
    PASS  drc          3 of 3 items passed, 2554 s
    PASS  mutants      2 of 2 items passed, 2644 s

goals is open on the two rate goals of the spread workload (998 per kcycle,
as before). Every other check passed, the ir check at the new 1% limit
included. With ``--record`` the record check is not applicable, and the run
renewed runs/signoff.csv: cell area, setup and hold slack, power and wire
length moved, the rest stayed.

Every own check passed on the same layout: floorplan and scan (8 of 8),
flow (10 of 10), equivalence (exit 0, 41 s), scan shift (16 chains),
reset X-check, clock gates (12 of 12), clock tree (4 of 4), cell audit (0
unapproved), abstract (supply pins 31 VDD and 32 VSS straps on M7) and
Liberty at SS, TT and FF (largest gap 1.21 ps against the 2 ps tolerance).
The wrapper script that started the run was stopped after the last own
check had printed its PASS, so the run's exit status was not captured; the
log has no failing line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-8, commit 44c6013)
     - release 1.1 (signoff-9, commit 32cff8a; signoff-10 the same)
   * - placed cells
     - 155,392
     - 154,180
   * - cell area
     - 24,793.3 um2
     - 24,703.5 um2
   * - hold buffers
     - 3,130
     - 2,753
   * - routed wire length
     - 1.457 m
     - 1.465 m
   * - setup at SS (sign-off)
     - +31.7 ps
     - +36.3 ps (register to SRAM, bank 2)
   * - setup at SS (flow, register to register)
     - +30.83 ps
     - +31.81 ps
   * - hold at FF (sign-off)
     - +10.6 ps
     - +11.6 ps
   * - shift setup at SS
     - +4.80 ns
     - +4.80 ns
   * - clk skew at the registers (own check)
     - 23.7 ps
     - 23.3 ps
   * - clk insertion (own check)
     - 335.0 ps
     - 358.5 ps
   * - port skew, clock slew (sign-off)
     - 14.9 ps, 38.8 ps
     - 13.3 ps, 39.5 ps
   * - power at the workload, TT
     - 148.16 mW
     - 148.31 mW (122.47 mW in the macros, estimate)
   * - VDD drop
     - 8.16 mV (1.17%)
     - 3.87 mV (0.55%)
   * - VSS drop
     - 6.42 mV (0.92%)
     - 4.08 mV (0.58%)
   * - DRC
     - pass
     - pass (0 markers outside the 13 stock rules, 159 of 792 windows)

The scan_in[0] path that was the worst sign-off setup path of release 1.0
is now at +51.3 ps; the worst is a register into an SRAM address pin.

Run signoff-10: the release run
-------------------------------

Run signoff-10 is ``make signoff SIGNOFF_CORES=8 FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` in a fresh clone of commit db76cf5 with an empty
build folder and sign-off 1.6d, with the machine to itself apart from one
four-thread global route of release 1.0 for the congestion maps of record
016 (17:59:38 to 20:52:23). Against 32cff8a, the commit of signoff-9,
db76cf5 changes documents only and holds the ``runs/signoff.csv`` that
signoff-9 renewed; design, constraints and flow scripts are the same. The
flow gave the same DEF (md5 cad353a4), and every figure of report.json
equals signoff-9's but the bench's simulation time (13.7 s against 16.0 s).

The release bars fail on any open item, so the verdict is SIGNOFF FAIL, on
the two rate goals alone::

    FAIL  goals        3 of 5 items passed, 0 s
            fail bench_min_cmd_per_kcycle: 998 (at least 1000) [open: ...]
            fail bench_min_ack_per_kcycle: 998 (at least 1000) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL aqe (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, ir at the 1% share and record included; the
record check compared the run with the ``runs/signoff.csv`` of signoff-9
and passed 18 of 18. The mutant check gave 30 of 30 and 19 of 20 again,
with survivor 101 left.

Every one of the project's own checks passed on that layout: floorplan and
scan, flow (setup +31.81 ps and hold +30.85 ps at SS, hold +11.75 ps at
FF), equivalence (EQUIVALENT, exit 0), scan shift 16 of 16, RESET KNOWN
PASS, clock gates, clock tree (clk skew 23.3 ps, insertion 358.5 ps), 0
unapproved cells in the synthesized and scan netlists, abstract PASS, and
Liberty PASS at SS, TT and FF (largest gap 1.21 ps, scan_out[7] at SS,
against the 2 ps tolerance). The run's exit status is 2: make stops with
the sign-off command's failure once the own checks have run.

Release 1.1 is commit db76cf5, the commit of signoff-10. It is released
from that routed database, not signed off: the rate goals are open.
