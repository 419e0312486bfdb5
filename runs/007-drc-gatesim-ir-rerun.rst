007 DRC, gate-level simulation and IR drop on the layout of record 005
======================================================================

The flow was rebuilt from commit 6dea056 on a fresh machine (same RTL,
scripts and settings as record 005) and gave the same figures: setup
+39.77 ps at SS, hold +19.3 ps at SS and +6.97 ps at FF, 169,845 cells.
Three parts of ``signoff run signoff/aqe.toml`` were then run on it, each
with ``--only`` and four cores, under sign-off 1.6d.

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
     - Time
     - Figures
   * - gatesim
     - every run passed (24 of 25 items); the 25th item failed only
       because the pending row ``aqe:gatesim`` no longer had anything to
       hold open
     - 822 s
     - the bench's power-up wait for the reset synchronizer (record 006)
       cleared the all-ones failures
   * - power, ir
     - power passed; ir open (0 of 2)
     - 940 s and 1,475 s
     - power 148.28 mW; drop 4.0797% on VDD (28.6 mV at input922,
       191.349, 182.25 um) and 3.7633% on VSS (26.3 mV at
       clkbuf_leaf_37_clk, 31.536, 63.18 um), fed over the 15 VDD and 16
       VSS M7 pins
   * - drc
     - open (3 of 4 items passed)
     - 2,587 s
     - 159 of the die's 792 windows; one rule outside the stock set,
       V0.M1.AUX.3, with 8 markers; 55,779 markers in 16 stock rules, not
       judged

The GCUT.AUX.1, M4.W.5, M2.A.1, V1.M2.EN.2 and M4.S.2 markers of record
006 do not appear in this run's verdict.

Reading of the results
----------------------

- IR drop. Binned in 20 um squares, the drop is 5 to 15 mV over most of the
  core and peaks in two kinds of place: the top of the left arm between the
  last M7 pin (x = 182.5 um) and the notch's inner edge (x = 195 um), where
  the M6 straps are fed from one end only, and the rows beside the macro
  columns. The grid of record 005 (M5 25.152, M6 8.576, M7 20.544 um) came
  from a model that predicted 2% at a comparable load, so the model is off
  by about two. The sign-off analysis uses sheet resistances of 1.268 (M1),
  0.832 (M2), 0.463 (M5), 0.38 (M6), 0.401 (M7) ohm and 17.2 (V1 to V3),
  11.8 (V4, V5) and 8.2 (V6) ohm a cut.
- DRC. The first marker, at (31.068, 169.956) um, lies on the A1 pin of
  ``_214546_`` (AO22x1_ASAP7_75t_R), where the router laid a 36 nm M1
  segment over the cell's V0 contact, so the M1 shape there is no longer the
  V0's width. Signal routing on M1 (MIN_ROUTING_LAYER = M1) is the likely
  cause of all eight; the stock ASAP7 flow starts signal routing at M2. This
  was read from one marker; the other seven were not opened.

Changes that followed
---------------------

- The pending row ``aqe:gatesim`` was removed, and the ``aqe:drc`` row now
  names V0.M1.AUX.3.
- A grid at four times the model's load density (M5 12.576, M6 6.016, M7
  12.160 um) was tried on the same netlist. Its global route left one gcell
  edge a track over capacity at the notch's inner corner (194.94, 149.91 um),
  and again with 7% of M2 and M4 left to the detailed router in place of 10%
  (one edge). The flow stops on any overflow, so that grid was not adopted:
  the committed grid is still record 005's, and the IR rows stay open. The
  next attempt should keep the denser M5 and M7 straps and leave M6 at its
  old pitch, or keep M6 straps out of the notch's corner.
