014 Hand-off views of route-5 and their checks
=============================================

This record covers the hand-off views written from layout route-5 (run
record 008) by ``make views``, and the first runs of the two view checks.
The layout was not rebuilt: the views were made from route-5's final DEF,
database and GDS.

Abstract
--------

The abstract written by the router covered the whole bounding box with
obstructions on every layer up to ``Pad``, the notch included, so the host
bridge could not have been placed in the notch. OpenROAD's
``write_abstract_lef`` with ``-bloat_occupied_layers`` gave the same box in
the earlier views, and neither has an option for a die polygon. Its
obstructions are now
drawn again over the L from the DEF's outline, on the wells, implants and
M1 to M7, with each layer's pins cut out and nothing on M8, M9 or ``Pad``.
The abstract check read back both files:

.. list-table::
   :header-rows: 1

   * - abstract
     - notch
     - L covered, M1 to M7
     - above M7
     - ports
   * - as written
     - 10,567.7 um2 obstructed on each of 20 layers
     - yes
     - M8, M9, ``Pad`` obstructed
     - 1,402, each once on its edge and layer
   * - redrawn
     - free on every layer
     - yes, apart from the pins
     - free
     - 1,402, each once on its edge and layer

::

   PASS layer: 295 bottom M3, 296 bottom M5, 373 left M4, 370 left M6, 16 notch floor M3, 18 notch floor M5, 18 notch upright M4, 16 notch upright M6
   PASS supply VDD: 31 straps on M7
   PASS supply VSS: 32 straps on M7
   abstract: PASS

The hand-written bad abstract of ``tests/cases`` fails on every planted
fault (notch obstruction on M4, a gap in the M5 cover, an obstruction on
M8, a doubled pin, a pin on the wrong edge, a pin on the wrong layer, VSS
on M6, and the missing ports).

Timing views
------------

The parasitics come from OpenROAD's extractor with the platform's rules,
because the router's own extraction guesses wire resistance. Each corner's
view is written in a session of its own. The Liberty check times the
routed netlist with the same SPEF and constraints at each corner, with the
port delays at zero against the ideal clock edge, and compares every arc at
zero slew and the constraints' 5 fF load. Setup and hold are compared with
the derates, clock-to-output arrivals without them, as the views hold them.
The stated tolerance is 2 ps.

Largest gap between the view and the block's own figure, view minus
block, with the number of arcs compared:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - latest output
     - earliest output
     - arcs over 2 ps
   * - SS
     - +0.43 ps (1,218)
     - +6.18 ps (1,214)
     - +0.96 ps (1,430)
     - -0.65 ps (1,430)
     - 3
   * - TT
     - +0.22 ps
     - +4.35 ps
     - +0.67 ps
     - -0.66 ps
     - 3
   * - FF
     - +0.17 ps
     - +3.28 ps
     - +0.67 ps
     - -0.50 ps
     - 3

::

   FAIL db_valid hold rise host_clk: view 166.39 ps, block 161.13 ps, +5.26 ps apart
   FAIL rsp_ready hold fall clk: view 185.70 ps, block 182.60 ps, +3.10 ps apart
   FAIL rsp_ready hold rise clk: view 209.66 ps, block 203.48 ps, +6.18 ps apart
   liberty: FAIL

The first comparison, with the derates on every figure, put the views'
clock-to-output arcs 23 to 25 ps inside the block's (early later, late
earlier): the views hold those arcs without the 5% derate, which the top
applies to them as to any cell, while their setup and hold hold it. A
second one, with no derate at all, put every setup and hold arc about 21 ps
above the block's. The check now times each as the views hold it.

No port has a timed path to or from an SRAM, so no port arc rests on the
SRAM's typical-only model.

The three hold arcs of ``rsp_ready`` and ``db_valid`` stand 2.4 to 6.2 ps
above the block's own figure, on the pessimistic side. The views follow
the router's own timer, which on the worst hold path of ``rsp_ready`` at SS
(to ``retire.tail_data[17]``, without derates) gave a data arrival of
120.20 ps against OpenSTA's 125.06 ps and a hold time of 10.10 ps against
8.59 ps. A view written without the SRAM's 10% derate kept the same
figures, so the macro derate plays no part. The check fails on these arcs,
and they are the next work on the views. A cut-down view in ``tests/cases`` with one clock-to-output arc
of ``hw_valid`` moved by 30 ps fails on that arc alone:

::

   FAIL hw_valid latest rise clk: view 545.18 ps, block 514.88 ps, +30.29 ps apart
   liberty: FAIL

Cell report
-----------

From ``build/views/aqe_top_cells.txt``, logic cells only (macros, filler,
tap and decap cells apart):

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - RVT
     - LVT
     - SLVT
     - logic area
     - unapproved
   * - synthesized
     - 131,835
     - 71,492 (54.2%)
     - 42,937 (32.6%)
     - 17,406 (13.2%)
     - 20,231.2 um2
     - 0
   * - scan
     - 148,637
     - 83,339 (56.1%)
     - 44,313 (29.8%)
     - 20,985 (14.1%)
     - 23,870.9 um2
     - 0
   * - routed
     - 166,413
     - 110,666 (66.5%)
     - 40,402 (24.3%)
     - 15,345 (9.2%)
     - 25,511.8 um2
     - 0

The routed netlist also holds the 24 macros (16,853.8 um2) and 179,402
filler, tap and decap cells (17,167.3 um2). The SLVT share stays under the
specification's 35% in every netlist.

The scan netlist is written from the placed DEF, after the chains are
stitched, and leaves out filler, tap and decap cells. The cell report of
the bad netlist in ``tests/cases`` fails with 3 unapproved cells and 71.4%
SLVT.

Not done
--------

- The three hold gaps were traced to the two timers' delay calculation on
  those paths and not removed, so ``views-check`` fails on route-5.
- Only functional-mode views were written; shift mode has none.
- Sign-off was not run again, since the layout did not change.
- The views were not read into a NIC top, and no top-level route to the
  pins or over the block was tried.
- The LVS netlist was not run through LVS, and the GDS was not checked
  against the abstract.

Liberty from the open timer
---------------------------

Because the three hold arcs above miss the 2 ps tolerance, a trial wrote
the three Liberty views with OpenROAD's own ``write_timing_model`` from the
same netlist, SPEF and constraints, one session a corner. It did worse, and
it was not adopted. Largest gap, view minus the block's own figure:

.. list-table::
   :header-rows: 1

   * - Corner
     - setup
     - hold
     - latest output
     - earliest output
     - arcs over 2 ps
   * - SS
     - -28.72 ps
     - -28.79 ps
     - +33.11 ps
     - +59.66 ps
     - 5,292 of 5,292
   * - TT
     - -21.01 ps
     - -21.07 ps
     - +23.00 ps
     - +41.69 ps
     - 5,292 of 5,292
   * - FF
     - -17.07 ps
     - -16.66 ps
     - +17.01 ps
     - +31.04 ps
     - 5,292 of 5,292

That writer leaves the constraints' 5% derates out of setup and hold (with
the derates removed, the block's figures matched the view within 0.01 ps on
all 2,432 input arcs at SS), and it gives each output one clock-to-output
arc, so the earliest arrival equals the latest. Both errors are on the
unsafe side. The views therefore stay as above, and the three hold arcs of
``rsp_ready`` and ``db_valid``, 2.4 to 6.2 ps above the block's figure on the
safe side, stay open in ``signoff/pending``.

Gate inputs timed one at a time
-------------------------------

The hold gap of ``rsp_ready`` was traced to one arc. On the worst hold path
at SS in signoff-6's layout (from ``rsp_ready`` to
``retire.tail_data[74]``), both timers agree up to the OR2x6 that fans the
signal out, and differ at the OAI22x1 that drives the flop's D pin through
its B1 input: the views' writer gave 12.90 ps with an output slew of
13.79 ps, OpenSTA 18.35 ps with 18.75 ps, so the flop's hold time was
6.21 ps against 4.74 ps and the hold figure 171.29 ps against 164.28 ps.
The writer's delay report of that arc states why: it takes two inputs of
the gate that carry the same signal as switching together, and takes
5.73 ps off the early delay and 4.99 ps off the slew for it. OpenSTA, which
sign-off runs, times each input alone.

The views' session now sets the writer's timer to take gate inputs one at a
time (``VIEW_TIMER_TCL``, given by the make rules of the tools), after the
constraints are read. The three Liberty views were written again from
signoff-6's netlist, SPEF and constraints, one session a corner, and
checked against the port timing that ``views-check`` had made in signoff-6:

.. list-table::
   :header-rows: 1

   * - corner
     - hold gap before
     - hold gap after
     - setup gap after
     - clock to output after
     - arcs over 2 ps
   * - SS
     - +7.00 ps (``rsp_ready`` rise)
     - +0.26 ps (``scan_in[11]`` fall)
     - -0.27 ps
     - +0.89 / -0.68 ps
     - 0
   * - TT
     - +4.76 ps
     - +0.19 ps
     - -0.18 ps
     - +0.82 / -0.63 ps
     - 0
   * - FF
     - +3.19 ps
     - -0.14 ps
     - +0.14 ps
     - +0.68 / -0.37 ps
     - 0

::

   setup      1218           -0.27  scan_in[2] fall (view -34.08, block -33.81)
   hold       1214           +0.26  scan_in[11] fall (view 151.50, block 151.24)
   latest     1430           +0.89  hw_data[149] fall (view 584.07, block 583.18)
   earliest   1430           -0.68  scan_out[12] fall (view 619.32, block 620.00)
   liberty: PASS

The clock-to-output arcs did not move. The Liberty row left
``signoff/pending``. These views were written by hand from signoff-6's
files; the whole run that follows builds them with ``make views``
(record 015).
