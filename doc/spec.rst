Khovsgol-AQE specification
==========================

Khovsgol-AQE runs remote enqueue and dequeue atomics on 2,048 ring buffers
in host memory for the NIC. A command names a queue. An ``ENQ`` claims the
next slot of the ring by a fetch-add of the reserved tail and sends its
payload to that slot as a host write. A ``DEQ`` claims a slot by a fetch-add
of the head, bounded by the committed tail. The committed tail advances only
over a complete prefix of acknowledged writes, and local consumers move heads
through a doorbell. The block is one flat hardened level, ``aqe``, with top
module ``aqe_top``, built on ASAP7 for a 1.1 GHz core clock on the restricted
cell list.

The 2,048 queues are split over ``NUM_BANKS`` banks (8 planned, 4 accepted).
Each bank keeps its queues in three ECC-protected 256x64 macros and caches
the queues in use in flip-flops, so that a single-port macro never has to
serve a read and a write for every command. Everything seen at the pins is
given in the Khovsgol-AQE interface note, and this document refers to it for
formats and rules.

Units
-----

Every unit is one module in ``rtl/``. Shared sizes, codes and bus structs
are in ``aqe_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - job
   * - ``aqe_ingress``
     - command port registers, header decode, payload entry allocation,
       header store, dispatch to the banks, command credits
   * - ``aqe_payload_buffer``
     - 16 payload entries of 512 bits, each behind its own clock gate, a read
       port for retire and a shared port for ``CFG_WR`` and ``ECC_INJ`` data
   * - ``aqe_bank``
     - input FIFO, queue state cache, macro ports, SECDED, the fetch-add
       stage, output FIFO, init walker, cleaner, refetch path, injection
       register, error flags and counters
   * - ``aqe_retire``
     - round robin over bank results, tags and host-write credits, response
       buffer, host-write registers
   * - ``aqe_ack_table``
     - 64 tags of {queue, slot}, acknowledgment port, drain to the banks
   * - ``aqe_doorbell``
     - doorbell capture on ``host_clk``, the asynchronous FIFO, routing to
       the banks
   * - wrappers
     - ``aqe_sram_256x64`` (the macro), ``aqe_clock_gate`` (ICG with test
       enable on ``scan_en``), ``aqe_sync`` (synchronizer),
       ``aqe_async_fifo``, ``aqe_secded_encode``, ``aqe_secded_decode``

Every internal handshake is valid/ready, and no ready depends
combinationally on its valid. Core units reset synchronously on
``core_rst``, the output of the core reset synchronizer.

Pipeline
--------

An uncontended command takes one stage a cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - stage
     - work
   * - 0
     - IN
     - port registers at the left edge
   * - 1
     - DQ
     - decode, payload entry allocation and write, header store, push into
       the bank input FIFO
   * - 2
     - LK
     - cache lookup and allocation, macro addresses and enables (the FIFO is
       bypassed when empty)
   * - 3
     - RD
     - macro outputs into registers beside the macro pins, nothing else
   * - 4
     - EC
     - SECDED correct and detect, refill data staged
   * - 5
     - FA
     - fetch-add, status checks, cache entry update, result into the bank
       output FIFO
   * - 6
     - RT
     - retire: one bank a cycle, tag, payload read, response and host-write
       registers
   * - 7
     - 
     - ``rsp_valid`` and ``hw_valid`` at the pins

The status and host address are formed at FA from registered values (mask
and OR), off the fetch-add loop. A command enters LK only when it has
reserved a place in the bank output FIFO, so nothing that has passed LK ever
waits on retire.

An acknowledgment is at the pins in cycle 0, its tag is read in the tag
table in cycle 1, it is in the bank's acknowledgment register for the cache
lookup in cycle 2, and it takes effect at FA in cycle 3. A doorbell reaches
the bank from the FIFO and takes effect at FA in the same way.

The hot-queue loop (entry select, 16-bit subtract and compare, increment,
write back) is the critical path of the design and stays in one cycle. It
reads only registered pointers. For a command that follows another to the
same queue, the loop forwards the updated pointer from the entry registers
to the next FA.

Memories and the queue state cache
----------------------------------

Each bank holds three ``fakeram_256x64`` macros (1RW, 16.72 x 42 um, pins on
the left edge on M4, typical view only), one each for the descriptor, pointer
and fill words. At 4 banks a bank holds two macros of each table, chosen by
``queue[2]``, so the block always has 24 macros. After a core reset the init
walker writes a zero codeword to every address of every macro in 256 cycles.

The queue state cache (QSC) holds 64 entries for the block, 8 a bank at 8
banks and 16 at 4. An entry holds the tag, valid, dirty, filling,
commit-pending and error flags, an in-flight count, head, rtail, ctail and
the fill bitmap. The rules are:

- The descriptor macro is read for every command and written only by
  ``CFG_WR`` and the init walker. The pointer and fill macros are read only
  on a miss.
- An entry is allocated at LK, not at FA, so a second command to a queue
  hits the entry that is still filling.
- A victim is valid or free, not filling, has no operation in flight, no
  commit pending, and is not held by an acknowledgment or doorbell in
  flight. An entry with pending reservations is evicted only when every
  entry that could be evicted has them, for commands and refetches alike,
  and its bitmap then goes to the fill macro. Among entries without pending
  reservations the least recently used goes, clean before dirty. Among
  pending entries the most recently used goes, clean before dirty, because
  its acknowledgments are the furthest off, so its refetch mostly comes
  after the burst of misses that forced the eviction.
- A dirty victim is refilled at once and written back in the next cycle,
  from the entry, which the refill overwrites only at FA. A refill from that
  macro waits for the write-back, so a later refill of the evicted queue
  reads what was written.
- Every write-back, by eviction or by the cleaner, writes the pointer word
  and the current bitmap together, a zero bitmap included.
- Each pointer and fill macro has its own address. The cleaner writes a
  dirty, least recently used entry back in any cycle in which LK leaves that
  macro's port free, so most misses find a clean victim. At four banks a
  write-back to one macro of a pair can share a cycle with a refill read of
  the other.
- An acknowledgment or doorbell whose queue is not resident, or is still
  filling, becomes a refetch. It carries its own data through RD and EC,
  takes effect at FA and needs no output FIFO place.
- A refetch at the head lets a command waiting in the bank's input FIFO,
  with an output FIFO place free, go first, and then enters LK ahead of
  commands. It yields at most eight times, counted from when it reaches the
  head and cleared only when it enters LK. Acknowledgment refetches go
  ahead of doorbell refetches. A refetch therefore tries LK within nine
  lookup cycles of reaching the head, and takes it then unless it must wait
  for a victim or a write-back like any miss. So a bank never refuses or
  loses an acknowledgment (review finding R2), and while a doorbell waits
  the bank takes no further doorbell, so ``db_ready`` can stay low on the
  host side.
- A refetch stops yielding once another of its kind waits behind it, and an
  acknowledgment refetch also once an acknowledgment that may join it is in
  the bank's acknowledgment register. A run of refetches thus takes one
  lookup a cycle, and no acknowledgment waits more than eight cycles longer
  than before (review finding T1). While a doorbell refetch waits, an
  acknowledgment refetch ahead of it yields only where the doorbell would,
  and each such yield counts for both, so no more than eight commands pass
  a doorbell.
- ``CFG_WR`` and ``ECC_INJ`` hold their bank: no younger command of the bank
  enters LK until their words or their mask are in place. Their payload
  comes over the shared port of the payload buffer.
- An entry gets the error flag when its pointer or fill word is read
  uncorrectable. A write-back of a flagged entry inverts the check bits, so
  the stored word stays uncorrectable. Only an accepted ``CFG_WR`` clears the
  flag.

The SECDED code is a Hsiao (64,56) code. A corrected word is used corrected,
but the descriptor macro is not scrubbed.

Fetch-add sub-slots
-------------------

FA has four sub-slots, each a single-cycle loop on the entry registers.

- Command: ``ENQ`` adds one to rtail and ``DEQ`` adds one to head, with the
  checks read from the registered pointers.
- Acknowledgment: sets the fill bit, counts the leading filled slots (0 to
  4), shifts the bitmap and advances ctail. When bit 0 is still set after the
  advance, or after a refill, the entry becomes commit-pending.
- Commit: advances the lowest commit-pending entry that the acknowledgment
  sub-slot does not touch in that cycle by up to four slots, in every cycle
  in which the bank refills no queue. A run of any length therefore
  completes, and a hot queue that takes an acknowledgment every cycle cannot
  hold back another queue's commit.
- Doorbell: writes head after the range check.

The command and acknowledgment sub-slots read the registered ctail and head,
never the result of another sub-slot in the same cycle, so no path runs from
one loop into another. A ``DEQ`` and a doorbell on one entry in one cycle both
write head, so the ``DEQ`` goes first and the doorbell waits a cycle.

Acknowledgment path
-------------------

The tag table is the only buffer for acknowledgments, and it cannot
overflow. An acknowledgment goes from the port register straight to its bank
when nothing waits for that bank and the bank is ready. Otherwise its tag is
marked filled and the drain delivers up to two filled tags a cycle, to
different banks, so the table catches up after any lost cycle. A bank takes
at most one acknowledgment a cycle and never hands one back. The tag is freed
when the acknowledgment takes effect, or at once for a flagged entry. So the
acknowledgment path never waits on retire, tags, credits or ``rsp_ready``.

Each bank counts its accepted ``ENQ`` commands less the acknowledgments it
has applied or freed. ``CFG_WR`` uses that count to clear an error flag
only when no host write of the bank is outstanding.

Clocking
--------

- ``clk``, 909 ps (1.1 GHz), runs every unit but the host side of the
  doorbell. Its pin is at the middle of the left edge.
- ``host_clk``, 1.0 ns, asynchronous to ``clk``, runs only the doorbell
  capture and the write side of the doorbell FIFO. Its slowest period is
  given in the interface note, section Resets.
- The crossings are the doorbell FIFO (Gray-coded pointers through
  two-stage ``aqe_sync`` synchronizers), its flush handshakes after a reset,
  and the core reset pin, which has a synchronizer in each clock. The
  constraints declare no clock groups: they bound every path between
  ``clk`` and ``host_clk``, in each direction, by a maximum delay of 909 ps
  and check no hold on them, so that no Gray pointer bus skews by more than
  one code step.
- Modes are ``func`` and ``shift``. In ``shift`` both clocks come from the
  tester at 10 ns with ``scan_en`` high.

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock, with 5%
OCV. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

Resets
------

``rst_n`` and ``host_rst_n`` are the only asynchronous inputs, and only
their synchronizers see them. Each synchronizer is two plain flops whose D
is the raw pin, so both assertion and release take two edges of its clock.
``host_rst_n`` has one, in ``host_clk``. ``rst_n`` has two: one in ``clk``,
which resets the core, and one in ``host_clk`` (``core_reset_host_sync``),
whose output clears ``db_ready`` on the third ``host_clk`` edge after the
pin falls and keeps it low until the core's flush request reaches the host
side. No ASAP7 scan flop has an asynchronous reset, so all
logic resets synchronously, and both clocks run during reset. The core reset
also starts the init walk, and ``walk_done`` (the AND of every bank's walker)
gates the command and acknowledgment ports, the command credits and the core
side of the doorbell. The outcome of each reset at the pins is given in the
interface note, section Resets.

Clock gating and scan
---------------------

Every pipeline stage register of a bank, every QSC entry and every payload
entry sits behind an ``aqe_clock_gate``, enabled by its valid or write
enable. The gate's test enable is ``scan_en``, so every gate passes the
clock in ``shift``.

Scan has 16 chains through every flop of both domains, of equal length
within one flop, stitched by location after global placement and stitched
again in the order of a walk down each clock tree once the tree is built, so
that neighbours in a chain share a clock leaf where they can. The flops of
the ``host_clk`` domain sit at the head of one chain, and a lockup latch,
transparent while ``host_clk`` is low, sits at the junction with the ``clk``
flops that follow. The scan flop ``SDFHx*`` has only the QN output, so every
stage inverts, and the scan shift simulation expects each chain's output
inverted when its flop count is odd. ``rst_n`` and ``host_rst_n`` are held
high while shifting.

Floorplan
---------

The die is an L: a bounding box of 1.4:1, wide side horizontal, with the
top-right 40% of the width and 35% of the height cut out for the NIC's host
bridge controller. The outline is fixed at RTL freeze from trial synthesis.
The sketch below is the first estimate at eight banks (see `Main sizes and
margins`_); the frozen outline follows it.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The floorplan script sizes the die so that the cells of the synthesized
netlist (flops at their scan-flop area) and the 24 macros fill 63% of the L
core. At four banks, on the RTL of the freeze, that gives the polygon (in um)
(0, 0), (0, 232.200), (195.048, 232.200), (195.048, 150.930),
(325.080, 150.930), (325.080, 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bounding box
     - 325.080 x 232.200 um (1.400:1), 75,484 um2
   * - notch
     - 130.032 x 81.270 um (40.0% by 35.0%), 10,568 um2
   * - L die area
     - 64,916 um2
   * - L core area, 2 um margin
     - 62,527 um2
   * - utilization of the L core at the floorplan
     - 62.9%

At four banks each bank's six macros stand in two columns of three, one for
each macro of a pair, so the band below the notch line holds eight columns.


::

   y=220 +------+-----------------------+
         | rsp  | bank logic above the  |  notch (host bridge)
         | scan | columns, dispatch and |  db pins on inner edges
         | pins | response registers    |
   y=143 |      |              db host  +-------------------------+
         | cmd  | b0  b1 | b2  b3 | b4  b5 | b6       b7          |
         | pins | column | column | column | column, wide channel |
         | pay- | pairs  | pairs  | pairs  | column               |
         | load |        |        |        |                      |
   y=13  | tags +--------+--------+--------+----------------------+
   y=0   +--hw and ack pins (x < 154)-----------------------------+
         x=0   x=44     x=105    x=167    x=228                  x=308
                                      (notch edge x=185)

- Pins go by interface: command on the lower two thirds of the left edge,
  response above it, scan at the top end, ``clk`` and ``rst_n`` at the
  middle. The host write and acknowledgment sit on the left half of the
  bottom edge, and the doorbell with ``host_clk`` and ``host_rst_n`` on the
  notch's inner edges and corner.
- The payload buffer sits in the lower-left corner between the command pins
  and the host-write pins, so the 512-bit payload never crosses the banks.
  Banks see only headers (about 50 bits) and return results (about 100
  bits). Retire and the tag table sit beside it at the bottom, close to the
  acknowledgment pins, to keep the reservation loop short. Dispatch and the
  response registers sit in the upper left, and the host side of the
  doorbell at the notch's inner corner.
- Each bank is a column of three macros stacked (126 um), standing in the
  band below the notch line on a strip about 13 um high that holds the
  host-write registers next to their pins. Two banks share a logic channel
  between their columns. The first three pairs (banks 0 to 5) are strips of
  about 61 um with a 20 um channel and more logic above their columns. The
  far pair (banks 6 and 7) fills the band under the notch, about 80 um, with
  a 39 um channel.
- Macros keep the kit's orientation (R0, pins on the left) in the right
  column of a pair and are mirrored about the vertical axis (MY) in the left
  column, so every macro faces its channel. A halo of 2 um surrounds each
  macro.
- The channel width follows the bank's cells at about 60% local density plus
  room for five hold buffers on each macro input. Each macro output
  register is placed within 20 um of the macro pins.
- The power grid has M1 and M2 rails, and M5 (0.12 um), M6 (0.288 um) and
  M7 (0.544 um) straps, at pitches of 6.672, 8.576 and 10.240 um, with an
  M5 pair at every row end. The M5 pitch comes from the block's share of
  the drop and the measured clusters of load (see IR budget). The M7 straps
  are the block's supply pins, on which the NIC's M8 and M9 grid lands. The
  macros get a grid of their own, 0.216 um M5 straps that reach their M4
  supply pins.
- Signals route within M1 to M7: signal wires from M2 to M7, reaching the
  cells' M1 pins through V1. M8 and M9 carry only the NIC's power.
- Macro clock pins hang on the register clock tree, not on a tree of their
  own.

Restricted library
------------------

A script run at build time reads the kit's Liberty and writes restricted
copies and the approved cell list, by removal only.

- Removed: every cell whose drive is fractional (``xp33``, ``xp5``,
  ``x1p5`` and the like), every AND-OR compound gate of five or more inputs
  (``AO221``, ``AOI222``, ``OA33``, ``A2O1A1O1I`` and the like), and the SLVT
  flops, latches and clock gates.
- Kept: plain ``AND5`` and ``OR5`` gates, which are not compound, and the
  fillers, taps and decaps, which drive nothing (``FILLERxp5`` among them).

No netlist from synthesis to routing may hold an unapproved cell. SLVT may
be at most 35% of the instances, and LVT is free. A script of the project
counts both in every netlist.

Main sizes and margins
----------------------

The figures here are estimates made before trial synthesis. The macro
figures rest on the kit's typical-only macro model.

Flops
~~~~~

The flops of each unit are counted from the formats.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - unit
     - content
     - flops
   * - bank, QSC
     - 8 entries x (8 tag + 5 flags + 3 in flight + 48 pointers + 56
       bitmap), LRU order
     - 984
   * - bank, input FIFO
     - 16 x 26-bit command
     - 416
   * - bank, output FIFO
     - 6 x 114-bit result
     - 684
   * - bank, RD and EC registers
     - 3 x 64 read, 3 x 56 corrected
     - 360
   * - bank, stage control and inputs
     - command and refetch fields of four stages, acknowledgment, doorbell
       and payload-port registers
     - 337
   * - bank, other
     - injection register, three counters, walker, acknowledgment yield
       count
     - 160
   * - **one bank**
     - 
     - **2,941**
   * - ingress
     - port registers 577, header store 16 x 30, free list
     - 1,137
   * - payload buffer
     - 16 x 512, shared-port register
     - 8,282
   * - retire
     - response buffer 2 x 128, host-write registers 583, credits
     - 854
   * - tag table
     - 64 x 29, port register, counter
     - 1,899
   * - doorbell and reset synchronizers
     - capture, FIFO 8 x 27, Gray pointers, synchronizers
     - 313

Eight banks give 23,528 flops and the rest 12,485, about 36,000 in all.

Area and die size
~~~~~~~~~~~~~~~~~

- Flops: 36,000 x 0.3645 um2 (``SDFHx1``) = 13,100 um2.
- Other cells: about 60,000 (SECDED trees, FIFO and buffer read
  multiplexers, the fetch-add adders, the drain) at 0.1 um2 = 6,000 um2.
- Hold buffers: 24 macros x 74 inputs x 5 = 8,880 ``BUFx2`` at 0.0729 um2 =
  650 um2.
- Macros: 24 x 16.72 x 42 um = 16,850 um2.

The sum is 36,600 um2, so at 63% utilization the L core is 58,100 um2. The L
keeps 1 - 0.40 x 0.35 = 0.86 of its box, so the box is 67,600 um2, that is
308 x 220 um with a notch of 123 x 77 um. This is about 105,000 placed cells,
some 96,000 of them from synthesis, inside what sign-off handles in one
level.

The band below the notch line is 0.65 x 220 = 143 um high, which holds a
macro column with its halos (130 um) on the 13 um host-write strip. A
smaller die would need the host-write registers moved out from under the
columns.

Pins per edge, at one pin per track of the pin layer:

- Left edge: 743 pins, the 578 command pins in the lower two thirds (146 um),
  0.25 um a pin, 5.3 M4 tracks.
- Bottom edge, left half (154 um): 591 host-write and acknowledgment pins,
  0.26 um a pin, 5.4 M5 tracks.
- Notch inner edges: 68 pins on about 200 um.

The bank strips come from the bank's cells (2,941 flops, about 5,600 other
cells and 1,110 hold buffers, 1,710 um2) at 60% density, 2,850 um2 a bank,
and from its columns with halos (20.7 x 130 um). A pair needs about
11,100 um2. The three near pairs have the full 220 um height, and the far
pair has 143 um, which gives the strip widths of the floorplan.

Tags
~~~~

A tag is allocated at RT (cycle 6) and its host write is at the pins in cycle
7. The acknowledgment is at the pins by cycle 55 at the latest, takes effect
in cycle 58, and the freed tag is usable at RT in cycle 60. A tag is thus held
for 54 cycles, and one write a cycle keeps 54 of the 64 tags in use. The 10
spare tags cover acknowledgments that wait in the table behind another of
their bank, or that reload their queue (about four cycles more). An
acknowledgment refetch that waits alone can add up to eight cycles more, so
one bank holds at most one tag eight cycles longer at a time, four tags for
the block. A refetch yields only while its bank has an output place free,
so once retire waits for a tag the output places fill within six cycles
and the refetches go ahead of commands.

Payload entries and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is allocated at DQ (cycle 1) and freed at RT (cycle 6). Ingress
keeps a count of the credits it owes (``credits_owed``, 0 to 16), adds each
freed entry to it and pulses ``cmd_credit`` once a cycle while the count is
not zero. When the count is empty the credit is at the pins in cycle 7 (in
cycle 9 for ``CFG_WR`` and ``ECC_INJ`` of tables 0 to 2), and a sender that
answers it at once sends the next command in cycle 8. One
command a cycle thus keeps 8 credits in the loop, and the other 8 of the 16
are spare. They cover the sender's own turnaround and the backlog of
commands that the block holds beyond the loop. The turnaround that keeps
one command a cycle is given in the interface note, section Command link.

A core reset loads the count with 16, and the credits are pulsed one a
cycle once the walk ends. Entries freed while these pulses go out add to the
count and wait behind them, so the pin never has to carry two credits in
one cycle and none is lost. The spare credits then wait in the count for a few
cycles, which changes no rate.

While the sender sends every cycle, the backlog only grows. Retire takes at
most one result a cycle, which is the rate at which commands arrive, so a
cycle in which no bank offers retire a result is lost for good and leaves one
more command in the block. Such a
cycle comes from lookup cycles that a bank gives to refetches or to an
eviction write-back while no other bank has a result waiting. With spread
traffic, the larger the backlog, the more often another bank has one, so
these cycles grow rarer as the backlog grows. A refetch that lets the
waiting commands go first mostly finds an empty input FIFO within its eight
yields and then costs no command cycle. This does not hold when one
bank carries all the traffic. The backlog then waits in that bank's input
FIFO behind its single lookup and never covers a later refetch, so every
refetch in that bank costs one command cycle. The sender waits for a credit
only when the backlog reaches the spare credits less its turnaround.

Measured on the workload over seeds 1 to 5 (run record 009), with a sender
that answers every credit at once, the block held 9 to 12 commands in a
2,000-cycle window that opened 210 cycles after the first response, and at
most 16 in a stream of 27,000 cycles. The sender never waited for a credit
while it sent ``ENQ`` commands. A variant with 24 entries gave the same
rates and costs about 5,300 flops and 2,600 um2, so we keep 16.

Because the block never holds more than 16 commands, the 16-entry bank input
FIFO cannot overflow. An output FIFO place is held from LK (cycle 2) until
retire pops the result (cycle 6), five cycles, so 6 places keep one command
a cycle with one to spare.

These counts hold for every bank as built. No bank has a register of its
own on the dispatch or the result path. Every bank takes its command from
the one dispatch register in ingress, and retire reads the head of every
output FIFO directly. At four banks the far banks are 2 and 3, whose columns
stand under the notch, and they keep the loop of 8 credits and the 6 output
places of the others. The 2 cycles that the section Latency keeps for the
far banks are not used.

If a far bank ever gets both registers, its command reaches LK in cycle 3
and retire in cycle 8, and the credit is at the pins in cycle 9. Its
``CFG_WR`` and ``ECC_INJ`` commands, which answer in cycle 9 without them,
would then answer past the limit of 9 cycles, and one register alone takes
them to 10. Its loop
then holds 10 credits, which leaves 6 for the turnaround and the backlog. An
output place is then held from cycle 3 to cycle 8, six cycles, so that bank
needs 7 places to keep one spare (114 flops more a bank), and 8 if the pop
back to the bank needs a register as well.

Sustained state
~~~~~~~~~~~~~~~

We count the commands that the block holds at its ports. In cycle t it
holds every command that was at the command port in cycle t or earlier and
whose response had not been taken (``rsp_valid`` and ``rsp_ready`` high) in
an earlier cycle. While ``rsp_ready`` stays high and no credit is owed, the
credit of a command is on ``cmd_credit`` in the cycle in which its response
is taken, so the held count is 16 less the credits that the sender holds
before it counts the pulse of cycle t. At one command a cycle without
backlog the count is 8, the commands of cycles t - 7 to t.

A sender that sends on a credit k cycles after its pulse keeps each credit
k - 1 cycles longer than the loop of 8, so the block can hold at most
17 - k commands. This is the bound. The block is in the sustained state
when it holds the bound. For a sender that answers in the next cycle
(k = 1), which is the turnaround the rate is specified for, the bound is 16.

In the sustained state the sender has no credit of its own, so it sends one
command k cycles after each pulse and none otherwise. Take k = 1 and a
sender that always has a command waiting (an unbroken stream). The held
count of cycle t + 1 is that of cycle t, plus the command of cycle t + 1,
less the response taken in cycle t. That command is the one sent on the
pulse of cycle t, which comes with that response, so the count stays at
the bound and an unbroken stream never leaves the state. It follows that:

- Over a window of cycles s to s + W - 1, the commands accepted in cycles
  s + 1 to s + W equal the responses taken in cycles s to s + W - 1, and
  the held count is the bound in every cycle. A credit that the block
  loses breaks the equality, and a credit pulsed twice lifts the count
  above the bound. A command that the block keeps without an answer holds
  its credit for good and leaves the count at the bound. It is found by
  the order of the responses of its bank, and after the window, where
  every command must be answered and all 16 credits must come back.
- A cycle in which retire takes no result is a cycle without a credit, and
  the sender sends no command in the cycle after it. The rate in the
  sustained state is one command a cycle less these cycles, with no backlog
  left to absorb them.
- Acknowledgments follow the host writes, one for each ``ENQ`` response,
  so a stream of ``ENQ`` commands in the sustained state also gives one
  acknowledgment a cycle less the same cycles, within 48 cycles.

From idle the held count rises only in a cycle without a retire. A block
that never loses one stays at 8, and the sender never waits. A response
count over a window that opens on an idle block therefore measures the
backlog's fill, in which nothing is refused, and reaches 1,000 per kcycle
only if not a single retire cycle is lost, which asks more than one command
a cycle. The sender waits for a credit only when the held count has reached
the bound. A wait at a lower count means that a credit was lost.

A response consumer reaches the state at once by holding ``rsp_ready`` low,
which the response link allows in any cycle. Retire still moves a result
into each of its two response registers and returns their credits, then
takes no more, and the sender sends until it has no credit. The block then
holds 16 commands whose credits are out and 2 answered ones waiting on the
link. These 2 are taken in the first two cycles after ``rsp_ready`` returns
high, which bring no credit, and from then on both counts agree at 16. The
host writes of the commands held in the pause leave as their responses do,
so the acknowledgment stream is full again 48 cycles after ``rsp_ready``
returns.

A pause leaves a busy bank with one finished result more in its output
FIFO than a stream has, because the bank kept looking up while retire
waited. That result covers the first lookup cycle that the bank loses
after the pause. The hot queue's bank would thus hide one refetch, so the
testbench sends one doorbell to an unconfigured queue of that bank while
the acknowledgments refill, which takes one lookup and uses the result up.
The window then opens in the state of an unbroken stream.

The testbench measures the rate in this state (test plan, section Runs).
The hot queue takes a command and an acknowledgment in every cycle. Until
release 1.2 the spread workload lost 0 to 10 cycles a window on seeds 1 to
5 (run record 018). With the refetch yield and the eviction order of
section Memories and the queue state cache, it lost none on seeds 1 to 5,
4 in the 3.08 million window cycles of seeds 1 to 20 in two simulator
builds, and 19 in the 6.16 million of seeds 21 to 60, at most 3 in one
window (run record 019). So it reads 1,000 per kcycle in most windows and
999 in a few. What is left is a refetch or a write-back on the loaded
bank's own macro after a burst of misses has left nearly every entry
pending.

Reservation loop
~~~~~~~~~~~~~~~~

Take a hot queue with one ``ENQ`` a cycle and every acknowledgment at the
full 48 cycles. A slot reserved at FA in cycle 5 is at the pins in cycle 7
(2 cycles), acknowledged in cycle 55, takes effect at FA in cycle 58 (3
cycles) and is seen by the command sub-slot from cycle 59. The loop is thus 54
cycles from the reserving FA to the first FA that sees the commit. In steady
state an ``ENQ`` finds the 53 slots of the last 53 cycles pending, and the
window refuses only at 56. The loop may therefore grow to 56 cycles. The design holds
FA to ``hw_valid`` at the pins to at most 3 cycles for every bank and the
acknowledgment pins to the FA sub-slot to at most 3, so the far banks' result
register still fits, and the acknowledgment path has no cycle to spare at
any bank.

An acknowledgment that comes early never makes the loop longer. A late slot
commits at the same time as in the in-order case, and the slots behind it
then commit at four a cycle, faster than they were reserved.

Latency
~~~~~~~

The base pipeline gives a response 7 cycles after the command is at the pins,
against the specification's 9. ``CFG_WR`` and ``ECC_INJ`` of tables 0 to 2
answer in 9 cycles, because they fetch their payload over the payload
buffer's shared port, from a registered request, before LK. The 2 spare
cycles of the other opcodes are held for the far pair, whose dispatch path
and result path may each need one more register, but these two opcodes
leave none (section Payload entries and the credit loop).

Macro read path
~~~~~~~~~~~~~~~

The RD stage does nothing but register the macro outputs.

- Access 218 ps, with the 5% late derate 229 ps.
- Wire to the RD register, at most 20 um on M4 and one buffer, about 11 ps.
- Setup of ``SDFHx1`` at SS about 37 ps, and uncertainty 27 ps.

The path needs about 304 ps of the 909 ps cycle, so it keeps some 600 ps
for a real macro slower than its typical model.

The macro inputs need 50 ps of hold. At FF a register's clock-to-output is
about 33 ps, or 31 ps with the early derate, so with the 8 ps uncertainty and
10 ps of skew about 37 ps must be added. A ``BUFx2`` gives about 12 ps at FF,
so three buffers are needed and five are reserved. At SS five buffers cost
about 128 ps of the LK stage.

IR budget
~~~~~~~~~

Static drop is judged at the typical corner (0.70 V), where 2% is 14 mV per
rail. The drops of the block and of the NIC's grid above it add, so the block is
held to 7 mV (1%) measured from its M7 pins, leaving the other 7 mV to
the NIC (see the Khovsgol-AQE integration notes). The grid aims at 6.3 mV
(0.9%), so that a tenth of the share is kept for the macro power, which is
an estimate.

The grid was sized for the load measured over the whole workload test at
TT, 148 mW:

- Each macro draws about 5.1 mW (the SRAM model's own power and the 2.0 mW
  added for each), about 7 mA, and a column of three about 22 mA.
- The standard cells draw 25.7 mW, 37 mA over the rows. Spread evenly this
  would drop about 0.2 mV in the rails, but clock leaf buffers, clock gates
  and port buffers gather in clusters that draw about 54 uA from one rail.

The grid is sized from where the drop was measured to lie (run record
016):

- M1 and M2 rails and the via stacks into M5: 40% of 6.3 mV. A cluster of
  current I midway between two M5 straps of its net drops I r L / 4 in the
  rails (r = 27.9 ohm/um for M1 and M2 together), which gives an M5 pitch
  of 6.672 um.
- Row ends fed from one side: every row end, at a macro column, at the
  notch and at the core's own sides, gets an M5 pair 0.3 um inside it.
- Macros: their M5 straps are 0.216 um wide (four of each net over a
  macro), for more cuts at the M4 and M6 crossings.
- M6 (8.576 um) and M7 (10.240 um) carried under a tenth of the logic drop
  and keep their pitches.

Measured in sign-off's grid analysis, fed over the M7 pins (run records
016, 017 and 018). The power check now takes its activity from the 2,000
cycles of the workload's stream at one command a cycle, which raises the
load to 160.4 mW, 37.8 mW of it in the cells:

.. list-table::
   :header-rows: 1

   * - rail
     - block share
     - release 1.0 grid, whole test
     - current grid, whole test (signoff-9)
     - current grid, stream window (signoff-11)
   * - VDD
     - 7 mV (1%)
     - 8.16 mV (1.17%)
     - 3.87 mV (0.55%)
     - 4.37 mV (0.62%)
   * - VSS
     - 7 mV (1%)
     - 6.42 mV (0.92%)
     - 4.08 mV (0.58%)
     - 4.09 mV (0.58%)

Over the whole test the worst nodes were macros and logic reached 3.5 mV.
Over the stream window the worst VDD node is a clock buffer and the worst
VSS node a macro, with 2.6 and 2.9 mV of the share to spare.

Scan chains
~~~~~~~~~~~

About 36,000 flops over 16 chains gives about 2,250 flops a chain. At the
100 MHz shift clock one load takes about 22.5 us.
