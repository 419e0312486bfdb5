002 Placement at eight banks
============================

The first pass of the layout flow took the eight-bank netlist (168,820 cells,
37,662 flip-flops) through the L floorplan, scan swap and stitching, and
timing-driven placement with setup repair before and after legalization.

- Die 347.4 x 248.1 um with the notch from (208.4, 161.2) um, 63.0% utilization
  of the L core at floorplan and 65.3% placed.
- 16 chains of 2,353 or 2,354 flops, one lockup latch.
- Without the placement repair the WNS was -384 ps. With it the WNS was -67 ps
  and the TNS -14.5 ns at SS, against the target of -45 ps.
- The worst paths ran through retire's round robin into its head and host
  write data registers, and from the bank payload fetch request into the
  payload buffer (the latter before commit 6873ab7).

The miss and the cell count both pointed to four banks (record 003).
