012 Clock tree, scan order and shift-mode hold
==============================================

Layout route-5 (record 008) failed the project's clock-tree check on
``clk`` with 45.5 ps of skew at the registers, against the 30 ps given to
the tree builder. Its routed shift-mode repair added 3,216 hold buffers,
two of them on the path from ``scan_in[0]``, which was then the worst
functional setup path. This record gives the diagnosis and six runs made
from the placement of route-5 (same netlist, floorplan and placement), a to
e with six threads and f with four. The last layout (ctree-f) is
functionally correct, has the better tree and far fewer hold buffers, and
meets setup and hold in both modes at both corners in the flow's final
reports.

Clock structure of route-5
--------------------------

We read the tree of route-5 with the flow's own extraction (SS, derates
off) and with the tree builder's estimate after the tree stage.

- ``clk`` has 254 clock gates, which hold 26,987 of the 30,967 registers.
  Every gate is placed within 27 um of the centre of its registers (median
  2.9 um), so the placer already puts the gates at their registers.
- The gates' clock pins arrive at 168 to 284 ps, and the registers at 298
  to 329 ps. The early gates drive wide branches. Each payload-buffer entry
  gate drives 512 registers spread up to 137 um from their centre, and the
  retire write gate drives 570 registers over 165 um. These pin arrivals
  are the 171 to 348 ps spread of record 005, not register skew.
- The gated branches are balanced against the ungated tree. At the tree
  stage, registers behind gates arrive at 321.3 to 344.9 ps and ungated ones at
  323.9 to 343.3 ps. Routed, all registers span 298.8 to 328.9 ps
  (30.1 ps), and the extremes lie in gated branches (the bank's
  ``db_gate`` early, the payload-buffer entries late).

The check itself reads 158.7 to 204.2 ps, and the same spread among the
3,980 ungated registers alone. In its default mode it extracts the routed
wires in the OpenROAD session and times them there. Stage by stage, that
session gives a ``BUFx16f`` trunk driver on a 212 um net 20.5 ps and its
wire 22.8 ps, with no pi model at the driver. When the same session writes
its own extraction to SPEF and reads it back, the same arcs take 38.95 ps
(pi model C1 = 32.4 fF) and 40.9 ps, and the registers at the two ends of
the check's spread move from 158.7 and 204.2 ps to 294.7 and 314.6 ps,
about 8 ps from the flow's 302.8 and 322.4 ps. The trunk nets' resistance
and capacitance agree with the flow's extraction within 16%. The check's
``extract`` mode therefore times the clock trunks as almost unloaded, which
halves the insertion delay and widens the spread, and its figure does not
describe the tree. Read from the flow's SPEF, the check gives 30.1 ps on
route-5 (298.8 to 328.8 ps).

Scan chains and hold buffers
----------------------------

The chains were stitched by location after global placement, before the
tree existed. Only 8,242 of the 31,220 chain links joined two flops of one
leaf buffer, and in the routed netlist of route-5 13,208 of the 16,347 hold
buffers sat on paths into scan inputs (``SI``). The repair after the tree
counts these paths in functional mode as well, because the scan flops time
``SI`` while ``scan_en`` is held low.

The path from ``scan_in[0]`` ends at the ``host_clk`` flop at the head of
chain 0. In functional mode it is bound by the ``clk`` to ``host_clk``
max_delay, which counts the core clock's mean arrival at the port and
ignores the capture clock, so about 185 ps are left for the wire. The
routed repair runs with the shift constraints only and does not see that
bound.

Fixes
-----

- A new post-tree step (``flow/scan_order.tcl``, run first in the post-tree
  hook) stitches the chains again in the order of a walk down each clock
  tree, nearest child first. The flops of one leaf stay together and
  sibling leaves follow each other. Chain count, lengths, the lockup latch,
  the domain order and the port ends stay as before, and no chain ends on a
  synchronizer's first stage. 29,630 links now share a leaf buffer.
- The routed repair was made to leave the nets and repeaters of the
  ``scan_in[0]`` path unchanged (runs b to d) and then allowed to reach it
  again (run e). In run f it times the functional constraints beside the
  shift ones, as described below.
- The tree builder gets a skew bound of 20 ps in place of 30 ps. At 30 ps
  its own tree had 23.8 ps and routing took it to 30.1 ps, at the check's
  limit. At 20 ps the builder's tree has 18.5 ps and the routed tree
  24.8 ps, with 3,084 clock buffers in place of 1,841. A bound on the
  distance between tree buffers (80 um) was tried at the tree stage only
  and left out, because it gave 3,216 buffers, depths of 10 to 13 and
  54 ps more latency.

Results
-------

Run ``ctree-a`` has the new chain order alone, ``ctree-b`` adds the kept
``scan_in[0]`` path, and ``ctree-c`` adds the 20 ps bound. Runs a and b
build the tree of route-5. In runs a to c the chain reorder moved the scan
output's tail through repeaters that also drove functional loads of the old
last flop of a chain, so those loads were rewired to the new last flop. The
equivalence check found ctree-c inconclusive (exit 2) with 18 differing
points at ``payload_buffer.aux_data`` and ``retire.hw_addr``. Their timing
figures stand, but their netlists are wrong. ``ctree-d`` stops the tail walk
at the first net with other loads, and equivalence then proved the routed
netlist equal to the RTL (exit 0, 50 s). With the kept path it failed shift
hold at SS by 17.47 ps on that path (+2.44 ps at FF), because the routed
repair could not touch it. ``ctree-e`` lets the repair reach the path again,
and ``ctree-f`` gives the repair the functional constraints as well, which
is the state of the branch.

Slack figures come from the flow's final reports on extracted parasitics. Register-to-register
setup (macro pins included) and the ``scan_in[0]`` path come from a
functional timing session on the same database and SPEF, which reads that
path at +9.9 ps on route-5 where the final report gives +6.29 ps. Run
ctree-c was built twice from the tree stage with six threads, to the same
final DEF (equal md5).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - ctree-a
     - ctree-b
     - ctree-c
     - ctree-e
     - ctree-f
   * - clk skew, check on the flow's SPEF (ps)
     - 30.1
     - -
     - 29.9
     - 24.8
     - 23.7
     - 23.7
   * - clk insertion, check on the flow's SPEF (ps)
     - 298.8 to 328.8
     - -
     - 297.8 to 327.7
     - 310.7 to 335.5
     - 311.4 to 335.0
     - 311.4 to 335.0
   * - clk skew, check in ``extract`` mode (ps)
     - 45.5
     - 45.5
     - 45.5
     - 58.3
     - 58.2
     - -
   * - host_clk skew, check on the flow's SPEF (ps)
     - 2.3
     - -
     - 2.2
     - 6.8
     - 6.8
     - 6.8
   * - Clock buffers on clk
     - 1,841
     - 1,841
     - 1,841
     - 3,084
     - 3,084
     - 3,084
   * - Chain links within one leaf buffer
     - 8,242
     - 29,630
     - 29,630
     - 28,956
     - 28,956
     - 28,956
   * - Hold buffers after the tree, functional
     - 8,802
     - 2,789
     - 2,789
     - 2,120
     - 2,139
     - 2,139
   * - Hold buffers after the tree, shift
     - 184
     - 29
     - 29
     - 43
     - 31
     - 31
   * - Hold buffers at global route
     - 4,146
     - 320
     - 320
     - 881
     - 869
     - 869
   * - Hold buffers, routed shift repair
     - 3,216
     - 489
     - 486
     - 94
     - 94
     - 92
   * - Hold buffers in the routed netlist
     - 16,347
     - 3,627
     - 3,624
     - 3,138
     - 3,132
     - 3,130
   * - Setup slack at SS / FF (ps)
     - +6.29 / +228.8
     - -39.87 / +204.6
     - +28.03 / +244.3
     - +41.68 / +241.2
     - -41.01 / +200.2
     - +30.83 / +240.3
   * - Functional hold slack at SS / FF (ps)
     - +26.28 / +10.77
     - +31.11 / +10.21
     - +31.11 / +10.21
     - +31.95 / +10.63
     - +31.85 / +10.68
     - +31.85 / +10.68
   * - Shift hold slack at SS / FF (ps)
     - +26.28 / +10.77
     - +31.11 / +10.21
     - +6.77 / +10.21
     - +12.43 / +10.63
     - +31.85 / +10.68
     - +31.85 / +10.68
   * - Register-to-register setup at SS (ps)
     - +18.69
     - -
     - +28.03
     - +41.68
     - +30.83
     - +30.83
   * - ``scan_in[0]`` path setup at SS (ps)
     - +9.9
     - -39.87
     - +84.9
     - +71.6
     - -41.01
     - +38.16
   * - Hold buffers on the ``scan_in[0]`` path
     - 2 (routed)
     - 4 (3 routed)
     - 1 (after the tree)
     - 1 (after the tree)
     - 4 (routed)
     - 2 (routed)
   * - Cells
     - 166,413
     - 153,716
     - 153,713
     - 154,828
     - 155,394
     - 155,392
   * - Cell area (um2)
     - 25,511.8
     - 24,507.4
     - 24,507.2
     - 24,785.8
     - 24,793.5
     - 24,793.3
   * - Routed wire length (um)
     - 1,420,974
     - 1,452,679
     - 1,452,678
     - 1,450,836
     - 1,456,777
     - 1,456,777

The ``scan_in[0]`` figures of ctree-a and ctree-e are the final report's
worst path, which was that path both times. Before the routed repair it
had +100.3 ps of functional setup in ctree-d and -17.47 ps of shift hold
at SS, since the ``host_clk`` tree arrives about 17 ps after the core
clock's mean at SS once routed (322 against 305 ps in ctree-b). The repair, which
sees only the shift constraints, padded it with four hold buffers and
took the setup to -41.01 ps::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: doorbell.fifo.memory[7][24]$_DFFE_PP_
      36.12  747.96 ^ hold53501/Y (BUFx2_ASAP7_75t_R)
      42.99  803.75 v hold53491/Y (BUFx2_ASAP7_75t_R)
      40.95  844.70 v hold53492/Y (BUFx2_ASAP7_75t_R)
      67.58  929.00 ^ hold53522/Y (BUFx4_ASAP7_75t_R)
    -41.01   slack (VIOLATED)

In ctree-a the same repair had put three ``BUFx2`` there while its shift
hold was +6.7 ps, and left +63.5 ps of hold at FF.

Wire length grows by 2.5% because each chain now runs from the scan ports
at the upper left to its part of the tree and back, and because the walk
jumps between subtrees. The repair after the tree inserted 3,264 setup
buffers in ctree-e where it inserted 1,745 on route-5, most of them on
those long head and tail links.

On ctree-e the flow check passed 9 of 10 (no router violation besides the
120 notch-pin markers it leaves out, no global-route overflow) and failed
setup at SS on the ``scan_in[0]`` path. The clock-tree check passed 4 of 4
on the flow's SPEF and failed ``clk`` skew in its default ``extract`` mode
(58.2 ps). Equivalence with the RTL was proved on ctree-d and ctree-e
(exit 0, 50 and 52 s). The floorplan check passed 8 of 8, the clock gates
12 of 12 and the scan shift simulation 16 of 16 chains on ctree-e.

Routed repair in both modes
---------------------------

We read the ``scan_in[0]`` path of ctree-e in both modes at SS and FF, on
the final database with the flow's SPEF, and on the routed database before
the repair in the repair's own session. The path runs from the port through
two inverters (``rebuffer31007`` and ``rebuffer31008``) to the ``SI`` pin of
``doorbell.fifo.memory[7][24]``, the host_clk flop at the head of chain 0.
At SS it has a window of about 100 ps.

- In shift mode the input's minimum delay counts from the core clock's
  early arrival at its reference register, 293.7 ps at SS (176.0 ps at FF).
  The flop's clock pin arrives late at 354.4 ps (201.9 ps at FF). With 8 ps
  of uncertainty and 8.3 ps of hold time (5.7 ps at FF), the path must take
  at least 77 ps at SS and 40 ps at FF.
- In functional mode the path starts at 712.0 ps (the reference's late
  arrival plus the 365 ps input delay) and must end by 888.0 ps (the 909 ps
  max_delay less 21.0 ps of setup time), so it may take 176 ps at SS.

Unpadded, the path took 58.5 ps at SS, which gave -17.52 ps of shift hold
at SS, +2.41 ps at FF and +100.3 ps of functional setup. In shift mode the
repair saw 6.8 ns of setup slack on it, and it padded the path to 217.2 ps,
164.3 ps of that in four hold buffers.

The host_clk tree was not the lever. Its mean arrives 12.1 ps after the
core clock's at SS (331.4 against 319.3 ps) and 6.2 ps before it at FF.
Aimed 12 to 17 ps earlier, it would bring the requirement at SS to 60 to
65 ps, which the unpadded path (58.5 ps) still misses, and the repair would
still see the shift slack. Moving the flop or the port
to get the delay from wire was not tried.

In ctree-f the routed repair reads the functional constraints as a mode of
their own, with a scene at each corner beside the shift scenes, so its hold
buffers must keep functional setup too. It put two buffers on the path (a
``BUFx4`` and a ``BUFx2``) and 92 in all, where it put 94 in ctree-e. The
run restarted at detailed routing, so the tree, the chains and the earlier
buffers are those of ctree-e. The final report reads::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: doorbell.fifo.memory[7][24]$_DFFE_PP_
     365.00  711.51 v input external delay
      39.42  750.93 v hold53491/Y (BUFx4_ASAP7_75t_R)
      39.39  790.32 v hold53492/Y (BUFx2_ASAP7_75t_R)
      16.95  807.27 ^ rebuffer31007/Y (INVx6_ASAP7_75t_SL)
      25.40  832.66 v rebuffer31008/Y (INVx8_ASAP7_75t_SL)
      38.16   slack (MET)

The path's slack in ps, from a timing session on the final database and
SPEF of each run. The first column is the repair's own session on the
routed database before the repair, which is the same in both runs.

.. list-table::
   :header-rows: 1

   * - ``scan_in[0]`` path
     - before the routed repair
     - ctree-e
     - ctree-f
   * - Functional setup at SS
     - +100.3
     - -41.18
     - +38.00
   * - Functional setup at FF
     - +275.9
     - +199.98
     - +240.11
   * - Shift hold at SS
     - -17.52
     - +112.61
     - +43.72
   * - Shift hold at FF
     - +2.41
     - +67.08
     - +30.19
   * - Path delay at SS, shift (early)
     - 58.5
     - 189.6
     - 119.7
   * - Path delay at SS, functional (late)
     - -
     - 217.2
     - 137.5
   * - Hold buffers on the path
     - 0
     - 4
     - 2

On ctree-f the flow check passed 10 of 10: setup +30.83 ps at SS and
+240.30 ps at FF, hold +31.85 ps at SS and +10.68 ps at FF in both modes,
and no router violation besides the 120 notch markers. The worst setup path
at SS is now register to register (``db_look_valid_q`` to ``ack_ready_q`` of
bank 1), and the main table gives it and the ``scan_in[0]`` path of
ctree-f from the final report. The clock-tree check on the flow's SPEF
passed 4 of 4 (``clk`` 23.7 ps, ``host_clk`` 6.8 ps). The floorplan check passed 8 of 8, the clock
gates 12 of 12 and the scan shift simulation 16 of 16 chains, and
equivalence proved the routed netlist equal to the RTL (exit 0, 46 s). The
flow took 2 min 19 s from detailed routing to the shift report with four
threads.

Layout of record
----------------

The flow of ctree-f, with the notch pin pockets of record 013, is the
layout of the whole sign-off run signoff-6 (record 015). There the
clock-tree check, which now reads the flow's SPEF, passed on ``clk`` with
23.7 ps of skew and 335.0 ps of insertion. Sign-off gave setup +31.7 ps at
SS on the ``scan_in[0]`` path, hold +10.6 ps at FF, port skew 14.9 ps,
clock slew 38.8 ps, and VDD drop 1.17% against 1.47% on route-5, so the
added clock buffers did not raise the drop.

Left open
---------

- The host_clk tree still arrives 12.1 ps after the core clock's mean at
  SS once routed, because its delay loop aims it on placement estimates.
- The repair after the tree (on placement estimates) still times shift
  mode alone. It put no buffer on the ``scan_in[0]`` path in ctree-e or
  ctree-f.
- The clock-tree check's ``extract`` mode is no longer used: it times the
  trunk drivers unloaded and reads 58.2 ps on ctree-e.
