Khovsgol-AQE integration notes
==============================

The block is one hardened macro, ``aqe``, with top module ``aqe_top``. It
sits in the NIC top with its notch around the host bridge controller, and is
fed by the packet pipeline on its left edge and the host bridge on its
bottom edge and notch. The port list, formats and protocol rules are in the
Khovsgol-AQE interface note, and the floorplan and its figures in the
Khovsgol-AQE specification.

Release 1.3 keeps the ports, the outline, the pins and the power grid of
release 1.2. The NIC sees four changes. Its timing views, netlists, SPEF
and GDS are renewed (section View checks). An acknowledgment whose queue is
not cached may now let up to eight later commands of its bank go first,
so such a command can still see the ctail from before it, as the
interface note's section Where requests meet states. The spread workload
loses far fewer command cycles in the sustained state, though not none
(run record 019). At a core reset ``db_ready`` is now low from the third
``host_clk`` edge after ``rst_n`` falls, where it used to stay high for
several more cycles and take doorbells that were then lost (run record
020).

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
- ``host_clk`` is asynchronous to ``clk``, and its slowest period is given
  in the interface note, section Resets. The crossings are inside the
  block, and its constraints bound every path between ``clk`` and
  ``host_clk``, in each direction, by a maximum delay of 909 ps and check no
  hold on them. The NIC top keeps that pair of maximum delay and hold
  exception for paths between the two clocks, and declares no clock groups
  and no full false path between them: either would override the bound on
  the Gray pointers and the FIFO words in timing of the handed-off netlist,
  and nothing would check it.
- ``rst_n`` and ``host_rst_n`` are asynchronous active-low inputs,
  synchronized inside the block in their own domains, and ``rst_n`` in
  ``host_clk`` as well. Both clocks must run while either reset is low.
- The packet pipeline's command sender and the host bridge must share the
  core reset ``rst_n``, because both restart their credit counts with it.
- In ``shift`` both clocks come from the tester at 10 ns with ``scan_en``
  high, and both resets are held high. The 16 chains go from ``scan_in`` to
  ``scan_out`` on the left edge.

Power-up and credits
--------------------

At power-up both clocks must run before either reset pin rises. At every
reset of either pin, power-up included, the pin must stay low for at least
three edges of its own clock. The order of the two releases is free.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - event
     - command credits (``cmd_credit``)
     - host-write credits (``hw_credit``)
   * - ``rst_n`` released, alone or with ``host_rst_n``
     - the sender holds none. After the 256-cycle init walk the block
       pulses 16, one a cycle, and then one for each freed entry
     - the block counts pulses from the first cycle after its reset
       synchronizer releases. The bridge returns none earlier than four
       ``clk`` cycles after ``rst_n`` rises, and at most 64 in all
   * - ``host_rst_n`` released alone
     - unchanged
     - unchanged

``db_ready`` rises after the walk and after both sides of the doorbell
FIFO have seen its flush end: at the rated clocks, 2 to 3 ``host_clk``
cycles after the first ``cmd_credit`` pulse of a core reset, and about 8
``host_clk`` cycles after ``host_rst_n`` is first sampled high at a host
reset. The interface note, section Resets, gives what each reset clears.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - chains
     - 16, from ``scan_in[i]`` to ``scan_out[i]`` on the left edge
   * - length
     - 1,953 or 1,954 flops (31,260 in all, signoff-14), the ``host_clk``
       flops at the head of chain 0
   * - lockup latch
     - one, at the junction of the ``host_clk`` and ``clk`` parts of chain 0,
       transparent while ``host_clk`` is low
   * - shift
     - ``scan_en`` high, both resets held high, ``clk`` and ``host_clk`` at
       100 MHz from one tester source with the same phase
   * - output polarity
     - the scan flop has only an inverted output, so a chain with an odd
       flop count shifts out the inverse of what it shifted in

What the NIC top must provide
-----------------------------

- Command sender: it sends only with a credit and starts with none after
  ``rst_n``. To keep one command a cycle it sends on a ``cmd_credit`` pulse
  in the next cycle, the turnaround that the block was measured with (see
  the interface note, section Command link). A slower sender needs the
  workload run again at its turnaround.
- Host bridge credits: it returns no ``hw_credit`` earlier than four
  ``clk`` cycles after ``rst_n`` rises, and offers at most 64 buffers. A
  host write that waits for a credit leaves in the third cycle after the
  credit pulse, because the pulse is registered at the port and added to
  the count a cycle later. With B buffers, one write a cycle therefore needs
  each credit back within B - 3 cycles of its write (13 cycles with 16
  buffers). A bridge of 16 buffers that returns each credit 14 cycles after
  its write gives 16 writes every 17 cycles.
- Acknowledgments: exactly one for each host write, at most one a cycle,
  in any order, with ``ack_valid`` in the write's ``hw_valid`` cycle or up
  to 48 cycles after it. A later acknowledgment shrinks the reservation window of a
  busy queue and costs throughput, and the loop has no cycle to spare for a
  register between the bridge and the block.
- Response link: ``rsp_ready`` high in the common case. The block holds
  ``rsp_valid`` and ``rsp_data`` until it is taken.
- Doorbell producer: on ``host_clk``, with the valid/ready rule of the
  interface note.

Outline and orientation
-----------------------

The block is an L, placed in the NIC top at R0 with the notch at its top
right. The figures below are those of layout route-5 (run record 008), read
from its DEF and from the abstract that ``make views`` writes from it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value at R0
   * - outline polygon (um)
     - (0, 0), (0, 232.200), (195.048, 232.200), (195.048, 150.930),
       (325.080, 150.930), (325.080, 0)
   * - bounding box, the LEF's ``SIZE``
     - 325.080 x 232.200 um, origin at the lower left corner
   * - notch
     - x from 195.048 to 325.080, y from 150.930 to 232.200
       (130.032 x 81.270 um)

The abstract has no ``SYMMETRY`` statement, because a flipped block would
move the notch away from the host bridge. LEF describes a block by its
bounding box, so the L is given by the obstructions: every layer from the
wells and implants up to M7 is obstructed over the L, apart from that
layer's own pins, and nothing is obstructed in the notch or above M7.

The notch belongs to the NIC top. The host bridge controller, its cells and
its wiring on any layer may sit there up to the notch's edges, and the
block has no cell, wire or pin shape inside it. Over the L the top may use
M8 and M9 only.

Pins
----

Every signal pin is a 0.084 um stub that ends on the L's edge, on a
routing layer that runs across that edge: M4 or M6 on the left edge and on
the notch's upright edge, M3 or M5 on the bottom edge and on the notch's
floor. Neighbouring pins alternate between the two layers. Positions run
along the edge from the lower or left end, on route-5.

.. list-table::
   :header-rows: 1
   :widths: 24 20 10 12 34

   * - ports
     - edge
     - pins
     - layers
     - span along the edge (um)
   * - ``cmd_credit``, ``cmd_hdr``, ``cmd_payload``, ``cmd_valid``
     - left
     - 578
     - M4, M6
     - y 2.3 to 154.7, with ``clk`` and ``rst_n`` between them
   * - ``clk``, ``rst_n``
     - left
     - 2
     - M4, M6
     - y 115.1 and 117.1
   * - ``rsp_data``, ``rsp_ready``, ``rsp_valid``
     - left
     - 130
     - M4, M6
     - y 155.1 to 214.6
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - left
     - 33
     - M4, M6
     - y 215.1 to 229.8
   * - ``hw_addr``, ``hw_credit``, ``hw_data``, ``hw_tag``, ``hw_valid``
     - bottom
     - 584
     - M3, M5
     - x 2.3 to 160.5
   * - ``ack_tag``, ``ack_valid``
     - bottom
     - 7
     - M3, M5
     - x 160.8 to 162.4
   * - ``host_clk``, ``db_data[32:0]``
     - notch, upright
     - 34
     - M4, M6
     - y 152.9 (``host_clk``), then 155.5 to 191.0
   * - ``host_rst_n``, ``db_data[63:33]``, ``db_ready``, ``db_valid``
     - notch, floor
     - 34
     - M3, M5
     - x 197.1 (``host_rst_n``), then 199.6 to 235.1

That is 743 pins on the left edge, 591 on the bottom edge and 68 on the
notch, 1,402 in all.

Supply pins
-----------

VDD and VSS are pins of the abstract on M7 alone: vertical straps 0.544 um
wide, one of each net every 10.24 um, 31 of VDD and 32 of VSS. Under the
notch's floor they end at y = 150.858, elsewhere at y = 230.049, and they
start at y = 2.151. The NIC's M8 straps cross them and join them by V7
vias at each crossing, and its M9 joins M8 above. The block's grid script
holds the M6 to M7 vias to a cut pitch of 0.34 um by 0.08 um, and the top's
V7 and V8 arrays must keep the deck's cut spacing in the same way.

Views
-----

``make views`` builds these from the routed database into ``build/views``,
and ``make views-check`` checks the abstract and the Liberty views. None of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``aqe_top.odb``, ``aqe_top.def``
     - the routed and filled database, and the same layout as DEF for tools
       that cannot read the router's database
   * - ``aqe_top.gds``
     - the merged layout, with filler, decap and tap cells and the macros'
       pins (the SRAM model has no layout)
   * - ``aqe_top.lef``
     - the abstract described above
   * - ``aqe_top_SS.lib``, ``aqe_top_TT.lib``, ``aqe_top_FF.lib``
     - the timing views, one for each corner
   * - ``aqe_top.v``
     - the routed netlist for timing, without filler, decap and tap cells
   * - ``aqe_top_lvs.v``
     - the routed netlist with every physical cell and the supply
       connections, for LVS at the top
   * - ``aqe_top.spef``
     - parasitics extracted from the routed layout with the platform's RC
       rules, one set for every corner
   * - ``aqe_func.sdc``, ``aqe_shift.sdc``
     - the block's constraints by mode
   * - ``aqe_func_views.sdc``
     - ``aqe_func.sdc`` without ``set_driving_cell``, from which the
       timing views are written
   * - ``restrict_liberty.py``, ``approved_cells.txt``, ``removed_cells.txt``
     - the script that writes the restricted libraries, and the cell lists
       it produced
   * - ``aqe_top_cells.txt``
     - instances and area by threshold voltage and by cell, the SLVT share
       and the unapproved count, for the synthesized, scan-stitched and
       routed netlists

Both SDC files source the sign-off tool's port helper by its installed
path, and set port budgets against the mean clock arrival at the block's
registers.

Timing views
~~~~~~~~~~~~

Each corner's view is written in a session of its own, with that corner's
libraries, the SPEF and ``aqe_func_views.sdc``. The NIC top drives the pins
with its own cells, so the port driver is left out of the views. The views
hold functional mode only, so shift-mode timing at the top needs the
netlist and SPEF with ``aqe_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - serves at the top
   * - ``aqe_top_SS.lib``
     - SS, 0.63 V, 100 C
     - setup, and hold at the slow corner
   * - ``aqe_top_TT.lib``
     - TT, 0.70 V, 25 C
     - power and typical timing
   * - ``aqe_top_FF.lib``
     - FF, 0.77 V, 0 C
     - hold

Setup and hold at the inputs are tables over data and clock slew, and
already hold the block's 5% on-chip variation. The clock-to-output arcs are
nominal, so the NIC top's own 5% derate on cell delays applies to them once.
Each input is related to the clock that captures it. This is ``host_clk``
for ``scan_in[0]``, whose chain starts in the doorbell's clock domain,
although the constraints budget every scan input against ``clk``. The reset
pins have plain setup arcs, since the views hold no path-delay bounds.
Inputs under case analysis (``scan_en``) and the reserved inputs that the
block never reads have no arcs.

The clock insertion of signoff-14 (run record 020) as the views give it,
for a rising edge at zero slew on the clock pin:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, min to max
     - TT, min to max
     - FF, min to max
   * - ``clk``
     - 319.4 to 365.8 ps
     - 241.2 to 274.0 ps
     - 194.8 to 225.2 ps
   * - ``host_clk``
     - 324.4 to 342.6 ps
     - 239.0 to 251.3 ps
     - 188.9 to 197.6 ps

Estimates
~~~~~~~~~

The SRAM has a typical-only model, which the block's timing also uses at
SS and FF. ``make views-check`` counts the view figures that rest on a
path through an SRAM; on the layout of release 1.3 (runs signoff-15 and
signoff-17, DEF md5 381fab9a) it counts none at any corner, so no port arc
of the views rests on that model. What does rest on it:

- paths into and out of the macros inside the block, which the views do
  not show, and the block's own sign-off slack on them,
- the load of the macros' clock pins in the clock insertion above,
- the macros' share of the power figures below.

View checks
~~~~~~~~~~~

``make views-check`` reads the abstract back against the DEF's outline and
the port table of the Khovsgol-AQE interface note (section Ports), and times the routed netlist with the
SPEF at each corner to compare every port arc of that corner's view, at
zero slew and a 5 fF load. A view arc may differ from the block's own
figure by at most 2 ps. Release 1.3 has a new netlist and routed layout
in the same outline, with the same pins, so its timing views, SPEF,
netlists and GDS are renewed and its abstract keeps release 1.2's
outline and pins. On its layout (run signoff-17, run record 020, DEF md5
381fab9a) the abstract and the three Liberty views pass. The largest gap
is 0.97 ps, the earliest clock to output of ``hw_data[467]`` at SS. The
largest gaps by corner, view minus block, are those of ``make views-check``
in the same run:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, 1,220 arcs
     - hold, 1,214 arcs
     - clock to output, 2,860 arcs (latest / earliest)
   * - SS
     - -0.17 ps
     - -0.23 ps
     - -0.88 / -0.97 ps
   * - TT
     - -0.21 ps
     - +0.24 ps
     - +0.94 / -0.74 ps
   * - FF
     - -0.18 ps
     - +0.22 ps
     - +0.77 / -0.53 ps

The views are written with each input of a gate timed on its own, as
sign-off's timer does. Before that setting, the hold arcs of ``rsp_ready``
asked for 3.2 to 7.0 ps more than the block needs, because the writer took
two inputs of one gate that carry the same signal as switching together
(run record 014).

Power
-----

The NIC's grid feeds the block through the M7 supply pins above, and its
M8 straps should cross them at most every 20 um. The block uses no signal
routing above M7.

The static drop limit is 2% per rail, and the drops of the two levels add.
It is split evenly, 1% (7 mV) to each level. The block keeps to its share
on both rails (run signoff-17, run record 020), so the NIC's grid has its
full 7 mV:

.. list-table::
   :header-rows: 1

   * - rail
     - block, from its M7 pins down (measured)
     - NIC grid, down to the block's M7 pins
   * - VDD
     - 4.29 mV (0.61%)
     - 7 mV (1%)
   * - VSS
     - 4.09 mV (0.58%)
     - 7 mV (1%)

The block's own check feeds the grid along the whole M7 straps, so the drop
along M7 between the NIC's M8 landings falls in the NIC's share. The block
draws 160.95 mW at the typical corner over the 2,000-cycle window of the
workload test's stream, one command a cycle (run signoff-17, run record
020):

.. list-table::
   :header-rows: 1

   * - part
     - power
     - how it is formed
   * - standard cells
     - 38.35 mW
     - cell Liberty at TT and the window's activity
   * - 24 SRAM macros
     - 122.61 mW (estimate)
     - the SRAM model's own tables at the window's activity, 74.61 mW,
       plus the specification's 2.0 mW for each macro, 48 mW

The macros' figure rests on a model without a power view of its own, so it
is an estimate, and so are the drops above.
