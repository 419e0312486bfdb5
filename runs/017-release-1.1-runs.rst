017 Whole sign-off run of release 1.1
=====================================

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
     - release 1.1 (signoff-9, commit 32cff8a)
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

Not run
-------

The release run (``SIGNOFF_FLAGS=--release``) on this layout was not made
in this session: the whole run took 2 h 40 min and a second one would not
have ended before the session's limit. Release 1.1 is therefore commit
32cff8a with run signoff-9 only. Its release verdict is expected to be
SIGNOFF FAIL on the two open rate goals alone, as for release 1.0, but that
stays unchecked until the release run is made.
