016 Power grid for the block's 1% share
=======================================

The static drop limit is now the block's share, 1% (7 mV) a rail from its
M7 pins. The grid of release 1.0 (commit 44c6013, run signoff-8) dropped
8.16 mV (1.17%) on VDD and 6.42 mV (0.92%) on VSS at 148.16 mW, so the ir
check fails on VDD. This record maps where that drop lies, gives the grid
that replaced it, and the figures before and after.

Where the drop lay
------------------

The map comes from sign-off's grid analysis of signoff-8 (ir/VDD and ir/VSS,
voltage and current files), read by ``scripts/ir_map.py``. Regions are
taken from the DEF: the first and last 10 um of the core, the macro columns
with their 1 um halos, 3 um of rows beside each column, 5 um along the
notch's edges, the band above the notch line, and the rest of the logic.

.. list-table:: VDD, release 1.0 grid
   :header-rows: 1

   * - region
     - nodes
     - over 6 mV
     - worst (mV)
     - worst at
   * - left core side (first 10 um)
     - 17,325
     - 201
     - 8.16
     - hold buffer and clock root buffer ``clkbuf_0_clk`` at (2.5, 122.9)
   * - band above the notch line
     - 115,445
     - 0
     - 5.72
     - clock leaf buffer at (104.8, 195.8)
   * - logic between and above the columns
     - 174,167
     - 0
     - 5.44
     - clock leaf buffer at (69.1, 140.1)
   * - macro columns
     - 21 (one node a macro)
     - 0
     - 4.63
     - bank 0, fill macro of pair 1, at (98.4, 83.1)
   * - rows beside the macro columns
     - 18,461
     - 0
     - 2.66
     - clock leaf buffer at (126.5, 49.4)
   * - notch edges
     - 3,341
     - 0
     - 2.32
     - clock leaf buffer at (195.6, 148.8)

On VSS the worst node, 6.42 mV, was a cluster of clock leaf buffers and a
clock gate's root buffer at (75.4, 136.1), between two VSS straps; only 7
nodes were over 6 mV, all there. The macros reached 4.99 mV and the band
above the notch 5.22 mV.

All 201 VDD nodes over 6 mV sat in the first 10 um of the core's left side,
where the clock root buffer and the port buffers of the left-edge pins are
placed. The rows there start at the core's edge, and the first VDD M5 strap
was 9.4 um in (x = 11.58 um), so these rails were fed from one side only.
The grid script gave an M5 pair to every row end beside a macro column or
at the notch, but not to the ends at the core's own sides.

.. image:: images/016-vdd-1.0.png
   :width: 640

The picture shows the VDD drop at each cell's node, on a scale from 0
(dark blue) to 8 mV (red), with the macro columns in grey.

How the drop split
------------------

Along the row of the worst VDD node the solved voltages give the rail part
directly: 3.0 mV at the foot of the via stack under the first VDD strap, and
8.16 mV at the end of the row. For the rest, the script follows the feed
path from a node to the M7 strap (at each node, the segment with the most
current) and prices each segment from the current file and the layer
resistances of the analysis. That estimate overshoots the solved drop by 12%
to 22% for logic nodes, so the shares are approximate:

.. list-table::
   :header-rows: 1

   * - part
     - worst VDD node (8.16 mV)
     - worst VSS node (6.42 mV)
     - VDD cluster at (69.1, 140.1) (5.44 mV)
   * - M1 and M2 rails
     - 56%
     - 66%
     - 60%
   * - M2 to M5 via stacks
     - 7%
     - 11%
     - 11%
   * - M5 straps
     - 11%
     - 7%
     - 5%
   * - M5 to M6 vias
     - 17%
     - 7%
     - 14%
   * - M6 straps
     - 5%
     - 6%
     - 7%
   * - M6 to M7 vias
     - 3%
     - 2%
     - 3%

In logic the rails carry 56% to 66% of the drop and the M6 and M7 level
under a tenth. The load is far from uniform: the 25.7 mW of standard cells
spread over the rows would drop about 0.2 mV in the rails at the old 12.576
um M5 pitch, against the 4.7 mV measured at the VSS cluster, which draws
about 54 uA from its rail. For the macros the path method does not settle
(the current spreads over the macro's four straps of each net, and one path
overshoots by a factor of two), but every part it prices lies between the
macro pins and M7: the macro M5 straps, their vias to M6, the M6 straps and
the vias into M7.

The new grid
------------

Three changes, each from a line of the split:

- M5 pitch 6.672 um in place of 12.576. A cluster of current I midway
  between two straps of its net drops I r L / 4 in the rails, so with the
  measured 54 uA and 40% of 6.3 mV for the rails, L is 6.68 um, rounded down
  to the track grid. The via stacks into M5 then carry about half the
  current each.
- An M5 pair 0.3 um inside the core's left and right sides, as at the other
  row ends (12 pairs now, 10 before).
- Macro M5 straps 0.216 um wide in place of 0.12, the next width the layer
  allows. They keep their positions and pitch (4.032 um), so the macro pins
  and the routes to them are as before, and they get more cuts at each M4
  and M6 crossing.

M6 (8.576 um) and M7 (10.240 um) keep their pitches, since the split put
under a tenth of the logic drop there. The budget in the grid script is now
0.9% (6.3 mV) a rail, a tenth under the share, for the macro power
estimate.

A second grid was built beside it (B): the same core changes, with the macro
M5 straps left at 0.12 um but twice as many (2.016 um pitch). It dropped
3.83 mV on VDD and 3.65 mV on VSS, but setup at SS came to +28.42 ps in the
flow's report, under release 1.0's +30.83 ps, with 1,198 more cells. Grid A
was kept.

Figures before and after
------------------------

Both layouts were built from the same synthesized netlist with the flow at
seven threads. Slack is the flow's final report (register to register,
extracted, with OCV), drop is sign-off's ir check on each layout (``signoff
run --only ir``, four cores).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 grid (signoff-8 layout)
     - grid A (commit 32cff8a)
     - grid B
   * - placed cells
     - 155,392
     - 154,180
     - 156,590
   * - hold buffers
     - 3,130
     - 2,753
     - -
   * - global-route wire length
     - 1,785,685 um
     - 1,800,786 um
     - 1,787,773 um
   * - global-route overflow
     - 0
     - 0
     - 0
   * - tightest global-route area
     - 115% at (264.5, 26.2) um, 0.1% of the die over 100%
     - 116% at (264.5, 30.8) um, 0.3% over 100%
     - 117% at (264.5, 31.9) um, 0.3% over 100%
   * - M5 routing resource
     - 1,842,267
     - 1,774,673 (-3.7%)
     - 1,748,249 (-5.1%)
   * - setup at SS
     - +30.83 ps
     - +31.81 ps
     - +28.42 ps
   * - hold at FF
     - +10.68 ps
     - +11.75 ps
     - +10.57 ps
   * - VDD drop
     - 8.16 mV (1.17%)
     - 3.87 mV (0.55%)
     - 3.83 mV (0.55%)
   * - VSS drop
     - 6.42 mV (0.92%)
     - 4.08 mV (0.58%)
     - 3.65 mV (0.52%)

The tightest global-route area of every layout lies over the pin edge of
bank 3's first macro column (x = 250.8 to 267.5 um), in the same place as
with the old grid. Global routing ended without overflow in the flow's own
check for each grid. The flow's layout picture of grid A was viewed, and
shows the same columns, pins and notch as before; it is too dense to show
congestion, so the maps of the next section were drawn.

With grid A no node is over 6 mV on either rail. The worst VDD node is now a
macro (3.87 mV, bank 0), then the core's right side (3.63 mV, also a
macro), the rows beside the columns (3.57 mV) and logic (3.38 mV); the left
side fell from 8.16 to 2.61 mV. On VSS the worst is a macro (4.08 mV), then
logic (3.50 mV). The margin to the 7 mV share is 3.1 mV on VDD and 2.9 mV
on VSS, and to the 6.3 mV aim 2.4 mV and 2.2 mV.

Congestion maps
---------------

The maps were drawn after the grid was chosen, from the guides that global
routing wrote, by ``scripts/congestion_map.py`` (``make congestion-map``):
the release 1.0 grid from a fresh global route of commit 44c6013 (four
threads, the same flow), grid A from the build of run grid-a (commit
32cff8a, the same DEF as signoff-9). At each gcell edge (0.57 um), demand is
the number of guides that cross it on a layer, and capacity the layer's
tracks across it less those that supply wires (widened by half a track
pitch) and, on M1 to M4, the macros cover. The figure is an estimate of the
router's usage: it leaves out via blockage and the router's layer
adjustments, so it reads lower than the router's own tightest-area figure
above, which counts what detailed routing can fill.

Each picture has the horizontal layers (M2, M4, M6) on the left and the
vertical ones (M3, M5, M7) on the right; a gcell shows the busiest layer of
its direction, from dark blue (0) through yellow (70%) to red (100%), and
the macros are outlined in white.

.. image:: images/016-congestion-1.0.png
   :alt: Routing demand against capacity, release 1.0 grid

.. image:: images/016-congestion-grid-a.png
   :alt: Routing demand against capacity, grid A

.. list-table:: Demand over capacity by region (sum over the region; gcell
   edges over 80% and highest edge)
   :header-rows: 1

   * - region, layer
     - release 1.0 grid
     - grid A
   * - beside the macro columns (3 um), M5
     - 8.8%; 0; 58%
     - 11.7%; 0; 67%
   * - beside the macro columns (3 um), M6
     - 22.7%; 2; 89%
     - 22.8%; 5; 89%
   * - beside the macro columns (3 um), M3
     - 13.4%; 2; 82%
     - 14.9%; 0; 75%
   * - notch edges (5 um), M4
     - 9.3%; 10; 83%
     - 10.3%; 14; 92%
   * - notch edges (5 um), M6
     - 9.5%; 11; 89%
     - 9.4%; 10; 89%
   * - notch edges (5 um), M5
     - 3.9%; 0; 64%
     - 3.9%; 0; 73%
   * - left core edge (10 um), M3
     - 21.1%; 0; 67%
     - 22.4%; 1; 83%
   * - left core edge (10 um), M5
     - 18.9%; 0; 58%
     - 19.4%; 0; 67%
   * - other logic, M4
     - 31.4%; 62; 91%
     - 31.5%; 23; 83%
   * - other logic, M5
     - 22.7%; 8; 83%
     - 21.7%; 6; 83%
   * - other logic, M6
     - 31.2%; 78; 89%
     - 31.5%; 123; 89%
   * - over the macros, M6
     - 28.7%; 117; 89%
     - 29.1%; 144; 89%

No gcell edge is over its track count on any layer in either layout. The
denser M5 takes its share beside the macro columns, where M5 use rose from
8.8% to 11.7% and its busiest edge from 58% to 67%, and at the notch, where
M4 carries 14 edges over 80% against 10 and its busiest edge is at 92%.
The busiest rows are the same in both: M6 across the macro stacks at the
joints between macros, the logic at the notch corner, and the pin edge of
bank 3's first column near the bottom edge, where the router's tightest area
lies. The whole tables are in the maps' output (``build/maps``); the rest
of the regions and layers moved by less than two points.

What was not checked
--------------------

The grid-only runs did not run sign-off's design-rule, timing or routing
checks; the whole run of the next section did. The split for the macros is
the path estimate only, and the macro power under every figure is an
estimate (the SRAM model's tables plus the specification's 2.0 mW a macro).
