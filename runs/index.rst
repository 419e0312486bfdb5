Runs
====

One line for each run that decided something. Setup and hold slack are at SS
(hold at FF where a tree exists) with OCV, uncertainty and the restricted
library. Cells are synthesized cells, or placed instances from placement on.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Banks
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-8
     - f69c922
     - 8
     - synthesis
     - -236 (estimate)
     - -
     - -
     - -
     - -
     - 171,148
     - 41,944
     - `001 <001-first-synthesis.rst>`__
   * - synth-4
     - f69c922
     - 4
     - synthesis
     - -121 (estimate)
     - -
     - -
     - -
     - -
     - 130,907
     - 36,408
     - `001 <001-first-synthesis.rst>`__
   * - place-8
     - d5ccf10
     - 8
     - detailed placement
     - -67
     - -14.5
     - -
     - -
     - -
     - 168,820
     - -
     - `002 <002-placement-at-eight-banks.rst>`__
   * - place-4
     - 6873ab7
     - 4
     - detailed placement
     - +5.8
     - 0
     - -
     - -
     - -
     - 152,941
     - 40,250 (cells and macros)
     - `003 <003-placement-at-four-banks.rst>`__
   * - route-4
     - c071823
     - 4
     - final (GDS)
     - +39.8
     - 0
     - +7.0 (FF)
     - 0
     - 0 (120 at the notch pins, left out)
     - 169,845
     - 43,059 (cells and macros)
     - `005 <005-first-routed-layout.rst>`__
   * - signoff-1
     - c071823
     - 4
     - whole sign-off run
     - pass (slack)
     - 0
     - pass (slack)
     - 0
     - routing pass
     - 169,845
     - -
     - `006 <006-first-signoff-run.rst>`__
   * - signoff-2
     - 6dea056
     - 4
     - gatesim, power, ir and drc on the rebuilt layout of 005
     - +39.8 (flow)
     - 0
     - +7.0 (flow, FF)
     - 0
     - V0.M1.AUX.3 (8)
     - 169,845
     - -
     - `007 <007-drc-gatesim-ir-rerun.rst>`__
   * - route-5
     - 6fbb480
     - 4
     - final (GDS), grid with row-end pairs, signals from M2
     - +6.3 (scan-in bound; registers +18.7)
     - 0
     - +10.8 (FF)
     - 0
     - 0 (120 at the notch pins, left out)
     - 166,413
     - 25,512 (cells)
     - `008 <008-grid-and-routing-layers.rst>`__
   * - signoff-3
     - 6fbb480
     - 4
     - every sign-off check on route-5, in parts with --only
     - +4.7 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - drc pass (three draws of 159 windows)
     - 166,413
     - -
     - `008 <008-grid-and-routing-layers.rst>`__
   * - credit-24
     - 979633a (scratch patch)
     - 4
     - synthesis and bench, 24 payload entries and credits (not adopted)
     - -439 (before repair)
     - -
     - -
     - -
     - -
     - 141,887
     - 38,919 (cells)
     - `009 <009-credit-loop.rst>`__
   * - route-6
     - b197fea
     - 4
     - final (GDS), notch pin pockets before detailed routing
     - +6.3 (scan-in bound; registers +18.7)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 166,413
     - 25,512 (cells)
     - `013 <013-notch-pins.rst>`__
   * - ctree-e
     - e3dda3a
     - 4
     - final (GDS), chains in clock-tree order, 20 ps tree bound
     - -41.0 (scan-in bound; registers +30.8)
     - -
     - +10.7 (FF)
     - 0
     - 0 (120 at the notch pins, left out)
     - 155,394
     - 24,794 (cells)
     - `012 <012-clock-tree.rst>`__
   * - ctree-f
     - c609d17
     - 4
     - final (GDS), routed repair with both modes
     - +30.8 (registers; scan-in +38.2)
     - 0
     - +10.7 (FF)
     - 0
     - 0 (120 at the notch pins, left out)
     - 155,392
     - 24,793 (cells)
     - `012 <012-clock-tree.rst>`__
   * - signoff-4
     - 979633a
     - 4
     - whole make signoff from a clean checkout, route-5 rebuilt to the same DEF; ended by the memory limit after 3,887 s
     - pass (slack)
     - 0
     - pass (slack)
     - 0
     - drc pass
     - 166,413
     - -
     - `015 <015-whole-signoff-runs.rst>`__
   * - signoff-5
     - ad01a63
     - 4
     - whole make signoff from a clean checkout on route-6; stopped after 607 s for signoff-6
     - -
     - -
     - -
     - -
     - -
     - 166,413
     - -
     - `015 <015-whole-signoff-runs.rst>`__
   * - signoff-6
     - b9eb0a8
     - 4
     - whole make signoff from a clean checkout, with --record; FAIL on an unused pending row of the record check, goals open, every other check passing
     - +31.7 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 155,392
     - 24,793 (cells)
     - `015 <015-whole-signoff-runs.rst>`__
   * - signoff-7
     - 4a21fee
     - 4
     - whole make signoff from a clean checkout, compared against the record of signoff-6; SIGNOFF OPEN, goals alone open; every own check passing
     - +31.7 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 155,392
     - 24,793 (cells)
     - `015 <015-whole-signoff-runs.rst>`__
   * - signoff-8
     - 44c6013
     - 4
     - release run: whole make signoff --release from a clean checkout; SIGNOFF FAIL on the open rate goals alone (release bars), every other check and every own check passing
     - +31.7 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 155,392
     - 24,793 (cells)
     - `015 <015-whole-signoff-runs.rst>`__
   * - grid-a
     - 32cff8a
     - 4
     - routed with the grid for the 1% share (M5 at 6.672 um, pairs at the core's sides, 0.216 um macro straps); ir check alone: VDD 3.87 mV, VSS 4.08 mV; kept
     - +31.8 (flow, SS)
     - 0
     - +11.8 (flow, FF)
     - 0
     - 0 router markers
     - 154,180
     - 24,704 (cells)
     - `016 <016-grid-for-the-block-share.rst>`__
   * - grid-b
     - -
     - 4
     - as grid-a with 0.12 um macro straps at twice the count; ir check alone: VDD 3.83 mV, VSS 3.65 mV; setup under release 1.0's, not kept
     - +28.4 (flow, SS)
     - 0
     - +10.6 (flow, FF)
     - 0
     - 0 router markers
     - 156,590
     - 24,816 (cells)
     - `016 <016-grid-for-the-block-share.rst>`__
   * - signoff-9
     - 32cff8a
     - 4
     - whole make signoff --record from a clean checkout, release 1.1's grid; SIGNOFF OPEN, goals alone open; ir passes at the 1% share (VDD 3.87 mV, VSS 4.08 mV); every own check passing
     - +36.3 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 154,180
     - 24,704 (cells)
     - `017 <017-release-1.1-runs.rst>`__
   * - signoff-10
     - db76cf5
     - 4
     - release run of release 1.1: whole make signoff --release from a clean checkout, same DEF as signoff-9; SIGNOFF FAIL on the open rate goals alone (release bars), record and every other check and every own check passing
     - +36.3 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 154,180
     - 24,704 (cells)
     - `017 <017-release-1.1-runs.rst>`__
   * - signoff-11
     - 413aef9
     - 4
     - whole make signoff --record from a clean checkout, rate measured in the sustained state, same DEF as release 1.1; SIGNOFF PASS (sustained 1,000 / 1,000 on sign-off's seed); power 160.42 mW with the stream's activity, ir VDD 4.37 mV, VSS 4.09 mV; every own check passing but rate-seeds (999 on the spread workload, seeds 1 to 5)
     - +36.3 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 154,180
     - 24,704 (cells)
     - `018 <018-sustained-rate.rst>`__
   * - signoff-12
     - 0baa62f
     - 4
     - release run of release 1.2: whole make signoff --release from a clean checkout, same DEF as release 1.1; SIGNOFF PASS, record and faults (5 of 5) included; every own check passing but rate-seeds (999 on the spread workload, seeds 1 to 5)
     - +36.3 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 154,180
     - 24,704 (cells)
     - `018 <018-sustained-rate.rst>`__
   * - synth-13
     - 1639f48
     - 4
     - synthesis of the release 1.3 bank rules (refetch yield, newest pending victim)
     - -152 (estimate)
     - -
     - -
     - -
     - -
     - 137,834
     - 37,164
     - `019 <019-rate-under-bursts.rst>`__
   * - place-13
     - a883791
     - 4
     - placement in the outline of release 1.2 (860 rows), 63.6% at the floorplan
     - +2.3 (flow, after detailed placement)
     - 0
     - -
     - -
     - -
     - -
     - 41,274 (design)
     - `019 <019-rate-under-bursts.rst>`__
   * - route-13
     - a883791
     - 4
     - routed, with M6 at no reserve in global routing (two edges one track over at 5% and 2%)
     - +28.8 (flow, SS)
     - 0
     - +10.8 (flow, FF)
     - 0
     - 0 router markers
     - 160,305
     - 25,120 (cells)
     - `019 <019-rate-under-bursts.rst>`__
   * - signoff-13
     - 864e882
     - 4
     - whole make signoff --record from a clean checkout of the release 1.3 RTL and layout; SIGNOFF PASS, faults 7 of 7; every own check passing, rate-seeds included (no cycle lost on seeds 1 to 5); held-out seeds 21 to 60 still lose 19 cycles in 6.16 million
     - +28.8 (sign-off, SS)
     - 0
     - +10.7 (sign-off, FF)
     - 0
     - drc pass; 0 router markers
     - 160,305
     - 25,120 (cells)
     - `019 <019-rate-under-bursts.rst>`__
   * - signoff-14
     - 7f07e0a
     - 4
     - whole make signoff --record from a clean checkout of RTL 261e81d with the routed repair stage of 7f07e0a, DEF md5 381fab9a; 22 checks passed and none failed when last read at 23:08 (timing audit, goals, faults and own checks not recorded)
     - +6.1 (sign-off --only slack on the same DEF, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - drc pass
     - 158,173 (flow)
     - 24,862 (flow, cells)
     - `020 <020-core-reset-doorbell.rst>`__
   * - signoff-15
     - 82bfdb4
     - 4
     - whole make signoff with --record and --release together from a clean checkout, DEF md5 381fab9a; sign-off refused the two flags (SIGNOFF ERROR) and ran no check; every own check passed
     - +17.45 (flow, SS)
     - 0
     - +11.43 (flow, FF)
     - 0
     - 0 router violations
     - 158,173 (flow)
     - 24,862 (flow, cells)
     - `020 <020-core-reset-doorbell.rst>`__
   * - signoff-16
     - 82bfdb4
     - 4
     - signoff --only bench,size,placement,routing,slack,power --record on signoff-15's DEF; six of six passed; runs/signoff.csv renewed without the audit's figures
     - +6.1 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - -
     - 158,173 (placed)
     - 24,862 (cells)
     - `020 <020-core-reset-doorbell.rst>`__
   * - signoff-17
     - 616db24
     - 4
     - whole make signoff --release from a clean checkout, DEF md5 381fab9a; SIGNOFF FAIL on record alone (excepted endpoints 252, recorded 246), 28 checks passed, faults 7 of 7; every own check passed
     - +6.1 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - drc pass
     - 158,173 (placed)
     - 24,862 (cells)
     - `020 <020-core-reset-doorbell.rst>`__
   * - signoff-18
     - 0396f3d
     - 4
     - whole make signoff --record from a clean checkout, DEF md5 381fab9a; SIGNOFF PASS, 28 checks passed, faults 7 of 7; every own check passed; runs/signoff.csv renewed with the audit's figures (81188d5)
     - +6.1 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - drc pass
     - 158,173 (placed)
     - 24,862 (cells)
     - `020 <020-core-reset-doorbell.rst>`__
