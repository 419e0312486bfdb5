Khovsgol-AQE integration notes
==============================

The block is one hardened macro, ``aqe``, with top module ``aqe_top``. It
sits in the NIC top with its notch around the host bridge controller, and is
fed by the packet pipeline on its left edge and the host bridge on its
bottom edge and notch. The port list, formats and protocol rules are in the
Khovsgol-AQE interface note, and the floorplan and its figures in the
Khovsgol-AQE specification.

Ports and budgets
-----------------

Every port is registered at the block's edge. The budgets below are the
specification's, as delays outside the block measured from the clock edge
at the block's clock pin. Every input is driven by ``BUFx2_ASAP7_75t_R``,
and every output loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - ports
     - clock
     - budget in ``func``
     - edge of the die
   * - ``cmd_*``
     - ``clk``
     - 365 ps
     - left, lower two thirds
   * - ``rsp_*``
     - ``clk``
     - 365 ps
     - left, upper third
   * - ``hw_*``
     - ``clk``
     - 455 ps
     - bottom, left half
   * - ``ack_*``
     - ``clk``
     - 455 ps
     - bottom, beside the host write
   * - ``db_*``, both directions
     - ``host_clk``
     - 450 ps
     - notch, inner edges
   * - any other port
     - ``clk``
     - 365 ps
     - 

In ``shift`` every port has 3.0 ns.

Clocks and resets
-----------------

- ``clk`` enters at the middle of the left edge, and ``host_clk`` at the
  notch's inner corner. Each is a single pin that feeds the block's own
  tree, so the NIC top balances to the pin and the block's insertion delay
  comes from its Liberty view.
- ``host_clk`` is asynchronous to ``clk``. The only crossing is inside the
  block, so the NIC top declares the two clocks asynchronous at this block's
  boundary and needs no path between them.
- ``rst_n`` and ``host_rst_n`` are asynchronous active-low inputs,
  synchronized inside the block in their own domains. Both clocks must run
  while either reset is low.
- The packet pipeline's command sender and the host bridge must share the
  core reset ``rst_n``, because both restart their credit counts with it.
- In ``shift`` both clocks come from the tester at 10 ns with ``scan_en``
  high, and both resets are held high. The 16 chains go from ``scan_in`` to
  ``scan_out`` on the left edge.

What the NIC top must provide
-----------------------------

- Command sender: it sends only with a credit and starts with none after
  ``rst_n``. To keep one command a cycle it sends on a ``cmd_credit`` pulse
  within a few cycles, because the 16 entries leave about 7 cycles for its
  turnaround.
- Host bridge credits: it returns no ``hw_credit`` earlier than four
  ``clk`` cycles after ``rst_n`` rises, and offers at most 64 buffers. A
  credit pulse can be spent by a host write about two cycles later, so with
  B buffers one write a cycle holds when the bridge returns each credit
  within B - 2 cycles of the write (14 cycles with 16 buffers).
- Acknowledgments: exactly one for each host write, at most one a cycle,
  in any order, with ``ack_valid`` no more than 48 cycles after the write's
  ``hw_valid``. A later acknowledgment shrinks the reservation window of a
  busy queue and costs throughput, and the loop has no cycle to spare for a
  register between the bridge and the block.
- Response link: ``rsp_ready`` high in the common case. The block holds
  ``rsp_valid`` and ``rsp_data`` until it is taken.
- Doorbell producer: on ``host_clk``, with the valid/ready rule of the
  interface note.

Abstract views
--------------

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - LEF
     - the L outline, pins on their edges and layers, M1 to M7 obstruction
       apart from the pins, and the VDD and VSS straps on M7 as pins
   * - Liberty
     - one file per corner (SS for setup, SS and FF for hold), with the
       port timing at the block's pins and the clock insertion delays
   * - netlist
     - the routed Verilog netlist of ``aqe_top`` on the restricted cell list
   * - SPEF
     - parasitics extracted from the routed database, per corner
   * - SDC
     - the block's constraints by mode (``func`` and ``shift``)
   * - GDS
     - the merged layout with the macros and cells

The macro figures inside these views rest on the kit's typical-only SRAM
model, so the block's timing at SS and FF is an estimate for its macro
paths.

Power
-----

The block's supply pins are its VDD and VSS straps on M7, running
vertically, one of each net every 10.24 um across the block. The NIC's M8 and M9 grid lands on them by vias at each crossing,
and the NIC's M8 straps should cross them at most every 20 um. The block
uses no signal routing above M7.

The static drop limit is 2% per rail, and the drops of the two levels add.
The plan split it evenly, 1% (7 mV) to each level. The routed block
measures more than its share on VDD (run record 008), so the NIC's grid
has what is left of the 2%:

.. list-table::
   :header-rows: 1

   * - rail
     - block, from its M7 pins down (measured)
     - NIC grid, down to the block's M7 pins
   * - VDD
     - 10.3 mV (1.47%)
     - at most 3.7 mV
   * - VSS
     - 5.2 mV (0.75%)
     - at most 8.8 mV

The block's own check feeds the grid along the whole M7 straps, so the drop
along M7 between the NIC's M8 landings falls in the NIC's share. The block
draws 147 mW in the workload test at the typical corner, 122.5 mW of it in
the 24 macros; the macros' figure rests on their Liberty model and the
power figure set for them in sign-off, so it is an estimate.
