003 Placement at four banks
===========================

Commit 6873ab7 at four banks, with the registered payload fetch request:
128,890 synthesized cells (30,227 flip-flops), 36,275 um2.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS at SS (ps)
     - TNS (ns)
   * - global placement, timing-driven
     - -192
     - -29.9
   * - after the first repair
     - -3.3
     - -0.014
   * - after legalization and repair
     - +25.2
     - 0
   * - detailed placement report
     - +5.8
     - 0

The outline came out 322.8 x 230.6 um with the notch from (193.7, 149.9) um,
63.0% utilization of the 61,639 um2 L core at floorplan (21,967 um2 of cells
and 16,854 um2 of macros). Placement has 152,941 instances. The worst path
before the last repair ran from a bank's output FIFO read pointer into
retire's head data register (-3.0 ps).

The placement target of -45 ps is met. Clock trees, routing and hold were not
run yet.
