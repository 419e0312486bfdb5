008 Power grid, signal layers and routed shift-hold repair
=========================================================

Record 007 left two layout items open: the static drop (4.08% on VDD and
3.76% on VSS against 2%) and one design rule (V0.M1.AUX.3, eight markers).
This record follows the flow changes made for them on the netlist of the
frozen RTL (c071823), the layouts they gave, and the sign-off checks run on
the last layout under sign-off 1.6d, each with ``--only`` and four cores.

Flow attempts
-------------

All attempts start from the same synthesized netlist. The flow stops on any
gcell edge over its adjusted capacity after repair (its own check), so an
attempt that overflows ends at global routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - A
     - signal wiring from M2 up (MIN_ROUTING_LAYER = M2), grid of record 005
     - global route: one edge a track over the 10% reserve at (194.94,
       148.77) um, under the notch's inner corner, with free tracks left
   * - B
     - M2 up, and M5 and M7 straps for four times the load (12.576 and
       10.240 um), M6 at 8.576 um
     - global route: one edge over, at (194.94, 145.92) um
   * - C
     - B, with the full capacity of every layer allowed within 3 um of the
       notch corner (a region adjustment of 0)
     - worse: 12 edges over, along the left side of that region (x =
       191.52 um); reverted
   * - D
     - B, with 7% left on the horizontal layers M2 and M4 in place of 10%
     - routed; setup +34.2 ps at SS; shift-mode hold -7.01 ps at SS on the
       path from ``scan_in[0]`` to the host_clk synchronizer that opens chain
       0 (scan_in[0] is timed from clk's arrival, the flop sits at the late
       end of the host_clk tree)
   * - E
     - D, with shift-mode hold repaired on the routed layout before fill
       (extracted parasitics, shift constraints only)
     - setup +34.21 ps at SS, hold +10.79 ps at FF and +22.13 ps at SS in
       both modes, 165,360 cells
   * - F
     - E, with an M5 pair 0.3 um inside each of the ten row ends beside the
       macro columns and at the notch
     - setup +6.29 ps at SS (the scan-in path under its 909 ps bound; the
       worst register-to-register path +18.69 ps), hold +10.77 ps at FF and
       +26.28 ps at SS in both modes, 166,413 cells, no global-route
       overflow, 0 router violations (and the 120 markers between the notch
       pins and the notch outline, left out as before)

Layout F is the layout of record, made by commit 6fbb480. Layout E was
built twice, with 7 and with 8 threads, to the same final DEF (equal md5).

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Checks
     - Layout
     - Verdict
     - Figures
   * - drc
     - E
     - pass (only the pending row was left to fail), 1,455 s
     - 159 of 792 windows; 0 markers outside the 13 stock rules (63,868
       markers in those, not judged); V0.M1.AUX.3 gone
   * - power, ir
     - E
     - ir open (VSS passed)
     - 147.32 mW; VDD 2.382% (16.7 mV at ``clkbuf_leaf_6_clk``, 126.576,
       60.75 um), VSS 1.77%
   * - power, ir
     - F
     - pass (only the pending rows were left to fail), 454 s and 768 s
     - 147.02 mW (122.5 mW of it in the macros); VDD 1.4686% (10.3 mV at
       ``hold55653``, 2.511, 133.65 um), VSS 0.74714% (5.23 mV at
       ``clkbuf_6_5__f_clk``, 73.332, 105.84 um)
   * - drc, seeds 2 and 3
     - F
     - pass, 1,390 s and 1,463 s
     - two more draws of 159 windows each; 0 markers outside the stock rules
   * - lock, design, bench, coverage, mutants, goals
     - (RTL)
     - goals open, the rest pass (mutants 611 s)
     - the spread workload's rate stays 998 of 1,000 per kcycle (record 004)
   * - gatesim
     - F
     - pass, 24 of 24 items, 452 s
     - three random starts and all ones, on the synthesized and the final
       netlist
   * - size, equiv, rtl, structure, crossings, placement, macros, grid,
       routing, lvs, corners, parasitics, slack, electrical
     - F
     - pass (antenna, frozen, rebuilt, levels and faults: nothing to judge)
     - slack 36 of 36: setup +4.7 ps at SS (func, the path from
       ``scan_in[0]``), +148.7 ps at TT, +225.7 ps at FF; hold +27.1 ps at
       SS, +18.0 ps at TT, +10.2 ps at FF, the same in shift; shift setup
       +4.60 ns at SS
   * - clocks, sdc, constrained, exceptions
     - F
     - pass: 16 of 16, 21 of 21, 19 of 19, 3 of 3; 6,396 s
     - clock skew 33.3 ps, port skew 15.6 ps (at most 45.5 ps), clock slew
       39.8 ps (at most 60 ps); 14 exceptions over 246 endpoints

The project's own checks on layout F (``make check-floorplan check-flow
early equivalence scan-shift reset-known clock-gates``, then ``make audit
clock-tree``):

- floorplan check 8 of 8; flow check 10 of 10 (0 router violations, 120 at
  the notch pins left out; slack as above from the flow's report);
- early sign-off on the placed DEF: lock, placement, sdc, constrained and
  exceptions pass;
- equivalence of the routed netlist to the RTL: proved; scan shift 16 of 16
  chains; reset check: no control output unknown after reset; clock gates
  12 of 12;
- cell audit of the routed netlist: 0 unapproved cells, SLVT 9.2% of logic
  cells (13.2% synthesized);
- clock tree: host_clk passes (1.5 ps of skew, 293.3 ps insertion), clk
  fails its skew target: 45.5 ps at the registers (158.7 to 204.2 ps,
  extracted, SS) against the 30 ps given to the tree builder; insertion
  204.2 ps against 455 ps passes. A trial repair of the routed trees with a
  30 ps skew bound, in a scratch session on the routed database and not
  adopted, left clk at 48.9 ps by the repair's own measure (48.9 ps before)
  and took host_clk from 46.3 to 35.8 ps, with setup +11.6 ps and hold
  +11.4 ps in its own timing. The clk miss is not mended by retuning the
  routed tree.

Reading of the results
----------------------

- Drop, layout E. Of 10,605 nodes over 3 mV, 13 were over 14 mV, all on
  two rows at x = 125.7 to 128.7 um: rows that start 2.16 um right of the
  column pair at x = 90.0 to 123.44 um. The nearest VDD M5 strap of the
  uniform set that crosses those rails lay at 137.34 um, so the rail segment
  was fed from one end, and a clock leaf buffer sat at the other. The strap
  at 124.764 um runs in the gap between the column and the rows and meets no
  rail there. A uniform pitch cannot put a strap near every row end: the
  column pairs repeat every 72.05 um, and the best offset still left 10.9 um.
  Layout F therefore adds one M5 pair at each distinct row end.
- Timing, layout F. The routed shift-mode repair inserted 3,216 hold
  buffers (where they sit was not counted). Two BUFx2 of them lie on the
  path from ``scan_in[0]``, which is now the worst setup path of the
  functional mode at +6.29 ps under its 909 ps bound. The worst register
  path is +18.69 ps, against +39.8 ps in record 005.

Every sign-off check has now been run on layout F; the only item that
fails is the spread workload's rate (goals), which stays in
``signoff/pending``. ``runs/signoff.csv`` holds the figures that the parts
run with ``--record`` wrote.
