001 First synthesis and the bank count
======================================

The complete RTL at commit f69c922 was synthesized at both accepted bank
counts, on the restricted SS libraries with the three threshold flavours
offered and the SRAM macro's typical view last.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 banks
     - 4 banks
   * - Cells
     - 171,148
     - 130,907
   * - Flip-flops
     - 37,662
     - 30,212
   * - Inverters
     - 21,287
     - 18,315
   * - Clock gates
     - 346
     - 222
   * - Macros
     - 24
     - 24
   * - Cell area (um2)
     - 41,944
     - 36,408
   * - RVT / LVT / SLVT share
     - 52.6 / 31.8 / 15.6%
     - 48.4 / 34.7 / 16.9%
   * - Estimated WNS, ideal clocks
     - -236 ps
     - -121 ps

Both counts are far above the 80,000 cells that the requirements estimate.
A hierarchy-kept trial put about 15,900 cells in each 8-entry bank, 23,600 in
the tag table, 15,100 in the payload buffer and about 3,000 each in ingress
and retire. Most flip-flops sit in structures whose size the specification
fixes (64 QSC entries, 64 tags, 16 payload entries of 512 bits), so the bank
count moves the total by less than a third. ASAP7's flip-flops have only an
inverted output, which adds about one inverter for every two flip-flops.

Four banks were chosen, the count nearer 80,000. The requirements accept four
and the one-command-per-cycle rate is required to hold there too.

The worst estimated path at eight banks ran from the ingress dispatch through
the bank input FIFO bypass and the payload buffer's arbiter to its auxiliary
read data (-592 ps before buffering). Commit 6873ab7 registers the bank's
payload fetch request. The tag table was later rebuilt with two drain lanes
(commit 04f6a90), which took it from about 15,900 to 12,800 cells.

Not checked in this run: anything after synthesis.
