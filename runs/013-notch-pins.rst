013 Router markers at the notch pins
====================================

From record 005 on, the router's report of every routed layout held 120
markers between the doorbell pins on the notch edges and the notch, and the
flow check left them out. This record gives their cause and the fix, on the
netlist of the frozen RTL (c071823) and the flow of route-5 (6fbb480). The
new layout, route-6, was built from the floorplan with 3 threads.

The markers
-----------

Every one of the 68 ports on the notch edges (``host_clk``, ``host_rst_n``,
``db_valid``, ``db_ready`` and ``db_data``) had a short against an
obstruction, and the pins on M4, M5 and M6 also had an end-of-line spacing
marker. Two of them, from route-5's report:

::

   violation type: Short
   	srcs: net:db_data[0] obstruction:
   	bbox = (195.0470, 155.4720) - (195.0490, 155.4960) on Layer M4
   violation type: Lef58SpacingEndOfLine
   	srcs: net:db_data[0] obstruction:
   	bbox = (195.0480, 155.4320) - (195.0480, 155.5360) on Layer M4

.. list-table::
   :header-rows: 1

   * - Marker
     - M3
     - M4
     - M5
     - M6
   * - short
     - 16
     - 18
     - 18
     - 16
   * - end-of-line spacing
     - 0
     - 18
     - 18
     - 16

Cause
-----

The die is given to OpenROAD as the L polygon. The database then lays a
blockage and an obstruction on every layer over the notch's box, from
(195.048, 150.930) to (325.080, 232.200) um. These shapes are not written to
the DEF; every reader of the DEF makes them again from its die area.

The pins end exactly on the notch edges. ``db_data[0]`` is the M4 box from
(194.964, 155.472) to (195.048, 155.496) um, so its end lies on the upright
edge at x = 195.048 um, and the floor's pins end at y = 150.930 um. The
router counts that shared edge as a short (the 2 nm marker across the
edge), and reads the obstruction as wide metal, which the kit keeps 72 nm
from any M4 to M7 shape (18 nm on M3, with a 25 nm end-of-line keep-out and
20 nm corner spacing). OpenROAD's checker reads the same obstruction but
skips pairs of fixed shapes, so it reports nothing at the pins.

The pins cannot move off the edge: the floorplan check and the integration
notes want them on it, and the NIC top reaches them from the notch. We tried
the router's other views on route-5's routed database, with the router's own
check of the wiring as it stands:

.. list-table::
   :header-rows: 1

   * - Router's view of the notch
     - Markers
   * - as routed
     - 120
   * - the router's die-edge spacing off, or counted
     - 120
   * - no obstruction over the notch
     - 0, but nothing then keeps wires out of the notch
   * - obstruction set back from both notch edges by 1 nm
     - 120 (metal spacing in place of the shorts)
   * - set back by 18 nm
     - 104
   * - set back by 24 or 25 nm
     - 68
   * - set back by 36 to 48 nm
     - 52 (metal spacing on M4 to M6)
   * - set back by 72 nm
     - 0
   * - a pocket of 72 nm on M4 to M6 and 18 nm on M3 at each pin
     - 64 (corner spacing and end-of-line keep-out on M3)
   * - a pocket of 72 nm on M4 to M6 and 36 nm on M3 at each pin
     - 0

Setting the whole obstruction back is not safe. On a small DEF with the
same L, OpenROAD's checker (the one that sign-off runs) flagged an M5 wire
32 nm from the notch edge and an M3 wire 14 nm from it, and passed an M5
wire 80 nm away. A router that sees the notch 72 nm further out could lay
such wires. A pocket only gives way in front of a pin, on the pin's layer.

Fix
---

``flow/notch_clearance.tcl`` runs before detailed routing. It cuts a pocket
into the notch obstruction of each notch pin's layer, as deep and as wide as
the larger of the layer's spacing to wide metal and its pitch: 72 nm on M4
to M6 and 36 nm on M3. No wire fits into a pocket, so the notch stays empty.
The die, the pins and the DEF are unchanged, and the pockets live only in
the database.

We first cut the pockets at the floorplan, in the pin script. The router's
markers went, but the placer reads the obstruction too: global placement
moved, and global routing then left one gcell edge a track over capacity
at (266.76, 27.36) um, which the flow refuses. A rerun of route-5's global
placement step with 3 threads gave route-5's placement exactly, so the
thread count was not the cause. Cut before detailed routing, the pockets
leave the databases up to global routing equal to route-5's (same
checksums).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (record 008)
     - route-6
   * - router markers after detailed routing
     - 120
     - 0
   * - markers after the routed hold repair
     - 120
     - 0
   * - flow check, drc
     - pass, with the 120 left out
     - pass, 0 router violations
   * - setup WNS at SS (flow, extracted)
     - +6.29 ps
     - +6.29 ps
   * - hold WNS at FF and SS, both modes
     - +10.77 and +26.28 ps
     - +10.77 and +26.28 ps
   * - placed instances, pins, supply wires
     - 166,413
     - the same (equal DEF sections)
   * - nets whose wires changed
     - -
     - 5 (``db_data[10]``, ``[14]``, ``[16]``, ``[22]``, ``[24]``)
   * - sign-off routing check (1.6d, ``--only routing``, 2 cores)
     - pass (record 008)
     - pass, 6 of 6 items, 0 router violations, 902 s

The five nets now drop to M3 inside their pin, 63 nm from the edge, where
they ran on M4 to the edge before. No wire lies in the notch, and sign-off's
own trace found no signal wire or pin outside the die (item ``inside``) and
1,420,975 um of signal wire. ``make check-flow check-flow-cases
check-floorplan`` passes: flow check 10 of 10 and floorplan check 8 of 8.
The flow check counts every marker again, and its notch case (two of the
markers above) fails as it must.

Not run
-------

- Of sign-off, only the routing check was run. Its drc, lvs, timing and the
  other layout checks were not rerun. The pins, cells and supply wires did
  not change, so lvs and the abstract's pins are as on route-5.
- The hand-off views were not rebuilt.
