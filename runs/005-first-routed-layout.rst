005 First routed layout of the frozen RTL
=========================================

RTL commit c071823 (the freeze), synthesized into 131,859 instances (131,835
logic cells, 31,237 flip-flops), taken through the whole layout flow with 8
threads: floorplan, placement, clock trees, global and detailed routing,
fill and GDS, in about 15 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Notes
   * - detailed placement
     - +0.5
     - -
     - 62.9% of the 62,527 um2 L core at the floorplan
   * - clock trees, before repair
     - -296.8
     - -
     - the stage report is read before the repair hook runs
   * - global route
     - +20.2
     - +22.9 / +9.4
     - no overflow
   * - detailed route
     - +20.1
     - +22.8 / +9.0
     - no unrouted net
   * - final, extracted
     - +39.8
     - +19.3 / +7.0
     - 169,845 cells, 43,059 um2 with macros

Shift mode, timed at 10 ns: setup +4,532 ps at SS, hold +13.6 ps at SS and
+5.1 ps at FF. The outline is 325.08 x 232.20 um with the notch cut at 40% of
the width and 35% of the height.

The clock tree of ``clk`` spans 171 to 348 ps of insertion at SS (176 ps
across the registers), because the payload buffer's clock gates sit early on
the tree. ``host_clk`` has the doorbell's few registers and the lockup
latch.

The project's own checks on this layout:

- floorplan check: 8 passed, 0 failed (16 chains of 1,952 or 1,953 flops).
- flow check: 0 unrouted nets and no negative slack. The router's report
  holds 120 markers between the doorbell pins on the notch edges and the
  notch's outline, which the check leaves out; the sign-off routing check
  judges them afresh.
- equivalence of the routed netlist with the RTL: EQUIVALENT (functional mode,
  scan_en held at 0, 24 macros compared at their pins).
- scan shift simulation: 16 chains passed, 0 failed.
- clock gates: every bank holds its pipeline, entry and FIFO gates; 95% of
  the bank registers are gated.

The whole sign-off run on this layout is recorded in record 006.
