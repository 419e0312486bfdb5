Khovsgol-AQE interface
======================

The block takes commands from the packet pipeline, answers each one on the
response link, and writes enqueued payloads to host memory. The host bridge
acknowledges each write by its tag, and local consumers move queue heads
through a doorbell. Every link runs on the core clock ``clk`` except the
doorbell, which runs on ``host_clk``. A command names one of 2,048 queues,
each a ring of 64-byte slots in host memory, and the block keeps the state of
every queue in its own tables.

This note gives what a testbench or an integrator can see at the pins. The
internal structure is in the Khovsgol-AQE specification.

Ports
-----

Bit widths are given as ``[msb:lsb]``. An input is sampled at the rising
edge of its clock, and an output changes just after it.

.. list-table::
   :header-rows: 1
   :widths: 14 9 6 9 20 42

   * - name
     - width
     - dir
     - clock
     - edge of the die
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - left, middle
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - left, middle
     - core reset, active low
   * - ``host_clk``
     - 1
     - in
     - 
     - notch, inner corner
     - doorbell clock, asynchronous to ``clk``; slowest period under
       `Resets`_
   * - ``host_rst_n``
     - 1
     - in
     - async
     - notch, inner corner
     - doorbell reset, active low
   * - ``cmd_valid``
     - 1
     - in
     - ``clk``
     - left, lower two thirds
     - a command is on ``cmd_hdr`` and ``cmd_payload`` this cycle
   * - ``cmd_hdr``
     - [63:0]
     - in
     - ``clk``
     - left, lower two thirds
     - command header
   * - ``cmd_payload``
     - [511:0]
     - in
     - ``clk``
     - left, lower two thirds
     - command payload
   * - ``cmd_credit``
     - 1
     - out
     - ``clk``
     - left, lower two thirds
     - one pulse returns one command credit
   * - ``rsp_valid``
     - 1
     - out
     - ``clk``
     - left, upper third
     - a response is on ``rsp_data``
   * - ``rsp_data``
     - [127:0]
     - out
     - ``clk``
     - left, upper third
     - response
   * - ``rsp_ready``
     - 1
     - in
     - ``clk``
     - left, upper third
     - the pipeline takes the response this cycle
   * - ``hw_valid``
     - 1
     - out
     - ``clk``
     - bottom, left half
     - one-cycle pulse, a host write is on ``hw_addr``, ``hw_data``, ``hw_tag``
   * - ``hw_addr``
     - [63:0]
     - out
     - ``clk``
     - bottom, left half
     - host byte address of the slot, bits [63:52] zero
   * - ``hw_data``
     - [511:0]
     - out
     - ``clk``
     - bottom, left half
     - the 64 bytes of the enqueued payload
   * - ``hw_tag``
     - [5:0]
     - out
     - ``clk``
     - bottom, left half
     - tag that the acknowledgment returns
   * - ``hw_credit``
     - 1
     - in
     - ``clk``
     - bottom, left half
     - one pulse returns one host-write credit
   * - ``ack_valid``
     - 1
     - in
     - ``clk``
     - bottom, beside the host write
     - an acknowledgment is on ``ack_tag``
   * - ``ack_tag``
     - [5:0]
     - in
     - ``clk``
     - bottom, beside the host write
     - tag of the acknowledged host write
   * - ``db_valid``
     - 1
     - in
     - ``host_clk``
     - notch, inner edges
     - a doorbell is on ``db_data``
   * - ``db_data``
     - [63:0]
     - in
     - ``host_clk``
     - notch, inner edges
     - doorbell
   * - ``db_ready``
     - 1
     - out
     - ``host_clk``
     - notch, inner edges
     - the block takes the doorbell this cycle
   * - ``scan_en``
     - 1
     - in
     - static
     - left, top end
     - shift enable for the scan chains and test enable of every clock gate,
       low in functional mode
   * - ``scan_in``
     - [15:0]
     - in
     - ``clk``
     - left, top end
     - one input a chain
   * - ``scan_out``
     - [15:0]
     - out
     - ``clk``
     - left, top end
     - one output a chain

The queue engine is built for ``NUM_BANKS`` = 8. At 4 banks the pins and
every format below stay the same, and only the map of queues to banks
changes (see `Queues and banks`_).

Command link
------------

The sender may send one command for each credit it holds. A command is one
cycle of ``cmd_valid`` with its header and payload. After a core reset the
sender holds no credits. When the block has finished its init walk it
returns 16 credits as 16 ``cmd_credit`` pulses, one a cycle, and afterwards
one pulse for each payload entry that it frees. The block never holds more
than 16 commands, so a sender that counts credits can never overrun it.

``cmd_credit`` pulses at most once a cycle. A credit that falls due while
others are still owed, such as the credit of a command sent on one of the
first 16 pulses, is counted and pulsed in a later cycle, so no credit is
merged with another. The sender holds all 16 credits again once the block
has answered every command and pulsed every credit it owes.

A freed entry is pulsed 7 cycles after its command was at the port when no
other credit is owed, and 9 cycles after it for a ``CFG_WR`` and for an
``ECC_INJ`` of table 0, 1 or 2. A sender that sends on a credit in the cycle after
its pulse therefore keeps 8 credits in this loop at one command a cycle,
and the other 8 cover the commands that the block holds beyond the loop.
Each further cycle that the sender takes to answer a pulse ties up one more
credit. On the spread workload the block held up to 4 commands beyond the
loop in a 2,000-cycle window and up to 8, every spare credit, in a
27,000-cycle stream (run record Command credit loop under the spread
workload), and a sender that answered in the next cycle never waited. So:

- To keep one command a cycle the sender must send on a credit in the cycle
  after its pulse. This is the turnaround that the block was measured with.
- A sender that sends within 5 cycles of the pulse (4 beyond the next cycle)
  keeps the rate over a window like the measured one by this count, but can
  wait in a long stream, once for each cycle in which retire finds no result
  after the backlog has reached 8 less its added cycles.
- A slower sender can lose rate in any stream, and the workload must be run
  again at its turnaround before the rate is claimed for it.

A ``cmd_valid`` seen while the core is in reset or walking is ignored.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``cmd_hdr``
     - field
   * - [3:0]
     - opcode: 1 ``ENQ``, 2 ``DEQ``, 3 ``CFG_WR``, 4 ``CFG_RD``, 5 ``ECC_INJ``,
       6 ``STAT_RD``, any other value is answered ``BAD_OP``
   * - [14:4]
     - queue
   * - [30:15]
     - request id, returned in the response
   * - [38:31]
     - owner, compared with the descriptor's owner by ``ENQ`` and ``DEQ``
   * - [40:39]
     - table for ``ECC_INJ``: 0 descriptor, 1 pointer, 2 fill, 3 is answered
       ``BAD_OP``; ignored by other opcodes
   * - [63:41]
     - reserved, ignored

Payload
~~~~~~~

``ENQ`` carries the 64 bytes that are written to the host. ``CFG_WR``
carries a descriptor, and ``ECC_INJ`` a flip mask. Other opcodes ignore the
payload, and so do the bits not listed here.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - opcode
     - ``cmd_payload``
     - field
   * - ``CFG_WR``
     - [63:0]
     - ring base, a byte address
   * - 
     - [67:64]
     - log2 of the ring size in slots, 0 to 15
   * - 
     - [79:72]
     - owner
   * - 
     - [80]
     - enable
   * - ``ECC_INJ``
     - [63:0]
     - mask XORed into the 64-bit codeword of the next write of the chosen
       table word

A ``CFG_WR`` base is legal only if bits [63:52] are zero and the base is a
multiple of the larger of 4 KiB and the ring (``64 << log2size`` bytes).
This alignment lets the block form a slot address by masking and ORing, with
no adder, and lets the descriptor hold the base in 40 bits.

Queues and banks
~~~~~~~~~~~~~~~~

Each queue belongs to one bank, and commands of one bank are executed in
the order in which they arrived.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - bank
     - macro of a pair
     - word in the tables
   * - 8
     - ``queue[2:0]``
     - 
     - ``queue[10:3]``
   * - 4
     - ``queue[1:0]``
     - ``queue[2]``
     - ``queue[10:3]``

Queue state
-----------

Every queue has three table words, each 56 data bits protected by eight
SECDED check bits. The words are not addressable from the pins. ``CFG_RD``
returns their fields, and ``ECC_INJ`` names them by table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits
     - field
   * - descriptor
     - [39:0]
     - base[51:12]
   * - 
     - [43:40]
     - log2 of the ring size
   * - 
     - [51:44]
     - owner
   * - 
     - [52]
     - enable
   * - 
     - [55:53]
     - zero
   * - pointer
     - [15:0]
     - head, the next slot to dequeue
   * - 
     - [31:16]
     - reserved tail (rtail), the next slot to enqueue
   * - 
     - [47:32]
     - committed tail (ctail), every slot below it is acknowledged
   * - 
     - [55:48]
     - zero
   * - fill
     - [55:0]
     - bit i is set when slot ctail + i has been acknowledged
   * - codeword
     - [55:0]
     - data
   * - 
     - [63:56]
     - check bits of a Hsiao (64,56) code, zero for all-zero data

Pointers are 16 bits and all pointer arithmetic is modulo 2^16. The ring
size is ``size = 1 << log2size``. A reset leaves every word at zero, so every
queue starts disabled with all pointers at 0. The block keeps recently used
pointer and fill words in a cache, so their values in the macros may lag
behind. That is invisible at the pins except through ``ECC_INJ`` (see
`Error injection`_).

Host address
~~~~~~~~~~~~

The host address of slot ``s`` is
``{base[51:12], 12'b0} | ((s & (size - 1)) << 6)``, 52 bits, and ``hw_addr``
carries it with bits [63:52] at zero.

Operations
----------

Every command gets exactly one response, which carries its request id and a
status. A refused command changes nothing, and its result field is zero.

- ``ENQ`` accepted: rtail advances by one. The response carries the slot
  (rtail before the add) and its host address, and the payload leaves as a
  host write to that address with a fresh tag.
- ``DEQ`` accepted: head advances by one. The response carries the slot
  (head before the add) and its host address. No host write is made. The
  slot is free for producers from that response on, so a remote consumer
  must read it before the producers can lap the ring.
- ``CFG_WR`` accepted: the descriptor is written from the payload, the
  pointers and the fill word are set to zero, and any error flag of the
  queue is cleared.
- ``CFG_RD``: returns the descriptor and pointers and changes nothing.
- ``ECC_INJ``: arms the injection register of the queue's bank (see
  `Error injection`_).
- ``STAT_RD``: returns the counters of the queue's bank and the block's
  count of dropped acknowledgments.

Status codes
~~~~~~~~~~~~

In the conditions below, ``x - y`` is taken modulo 2^16.

.. list-table::
   :header-rows: 1
   :widths: 7 13 80

   * - code
     - name
     - condition
   * - 0
     - ``OK``
     - the command was carried out
   * - 1
     - ``EMPTY``
     - ``DEQ`` with head = ctail
   * - 2
     - ``FULL``
     - ``ENQ`` with rtail - head >= size
   * - 3
     - ``WINDOW``
     - ``ENQ`` with rtail - ctail >= 56
   * - 4
     - ``DISABLED``
     - ``ENQ`` or ``DEQ`` to a queue whose enable is 0
   * - 5
     - ``OWNER``
     - ``ENQ`` or ``DEQ`` whose header owner differs from the descriptor's
   * - 6
     - ``BAD_CFG``
     - ``CFG_WR`` with an illegal base
   * - 7
     - ``BUSY``
     - ``CFG_WR`` while the queue has pending reservations (rtail != ctail),
       or while its queue carries the error flag and any host write of its
       bank is outstanding
   * - 8
     - ``ECC``
     - the descriptor word read by the command is uncorrectable, or the
       queue carries the error flag
   * - 9
     - ``BAD_OP``
     - unknown opcode, or ``ECC_INJ`` with table 3

Each opcode checks in a fixed order and answers the first condition that
holds.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - opcode
     - checks, in order
   * - ``ENQ``
     - descriptor uncorrectable (``ECC``), disabled (``DISABLED``), owner
       (``OWNER``), error flag (``ECC``), ``FULL``, ``WINDOW``
   * - ``DEQ``
     - descriptor uncorrectable (``ECC``), disabled (``DISABLED``), owner
       (``OWNER``), error flag (``ECC``), ``EMPTY``
   * - ``CFG_WR``
     - error flag with a host write of the bank outstanding (``BUSY``),
       pending reservations (``BUSY``), base (``BAD_CFG``)
   * - ``CFG_RD``
     - descriptor uncorrectable or error flag (``ECC``)
   * - ``ECC_INJ``
     - table 3 (``BAD_OP``)
   * - ``STAT_RD``
     - none, always ``OK``

``CFG_WR``, ``CFG_RD``, ``ECC_INJ`` and ``STAT_RD`` check neither owner nor
enable. ``CFG_RD`` answers ``OK`` for a disabled queue. For a queue that
carries the error flag, ``CFG_WR`` skips the reservation check, because its
pointers are not trusted.

Response
~~~~~~~~

``rsp_valid`` and ``rsp_data`` are held until the cycle in which
``rsp_ready`` is high, and the response is taken in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``rsp_data``
     - field
   * - [15:0]
     - request id
   * - [19:16]
     - status
   * - [20]
     - corrected: a single-bit error was corrected in a table word that this
       command read
   * - [23:21]
     - zero
   * - [127:24]
     - result, by opcode below, zero where not listed

.. list-table::
   :header-rows: 1
   :widths: 22 15 63

   * - result
     - ``rsp_data``
     - field
   * - ``ENQ`` ``OK``
     - [39:24]
     - slot
   * - 
     - [91:40]
     - host address of the slot
   * - ``DEQ`` ``OK``
     - [39:24]
     - slot
   * - 
     - [91:40]
     - host address of the slot
   * - ``CFG_RD`` ``OK``
     - [39:24]
     - head
   * - 
     - [55:40]
     - rtail
   * - 
     - [71:56]
     - ctail
   * - 
     - [111:72]
     - base[51:12]
   * - 
     - [115:112]
     - log2 of the ring size
   * - 
     - [123:116]
     - owner
   * - 
     - [124]
     - enable
   * - ``STAT_RD``
     - [39:24]
     - doorbells dropped in the bank
   * - 
     - [55:40]
     - corrected errors in the bank
   * - 
     - [71:56]
     - uncorrectable errors in the bank
   * - 
     - [87:72]
     - acknowledgments dropped in the block

The counters are 16 bits, start at zero after a core reset and wrap. A
``STAT_RD`` reports the bank of the queue in its header.

Host-write link
---------------

Each accepted ``ENQ`` produces one host write, a single ``hw_valid`` cycle
with the address, the payload and a tag. Every host write spends one
credit. The block counts ``hw_credit`` pulses from the first cycle after its
core reset synchronizer releases, through the init walk. The bridge must
return no credit earlier than four ``clk`` cycles after ``rst_n`` rises,
and may offer up to 64 buffers.

The block issues a tag only when it is free, so each of the 64 tags is
outstanding at most once. A tag is outstanding from its host write until
the block has applied its acknowledgment, and may then be issued again.

Acknowledgments
---------------

An acknowledgment is one cycle of ``ack_valid`` with the tag of a host
write. There is no ready, at most one acknowledgment is sent a cycle, and
the block takes every one. The bridge must send the acknowledgment of each
host write exactly once, in any order, with ``ack_valid`` in the
``hw_valid`` cycle of that write or up to 48 cycles after it.

An acknowledgment of slot ``p`` sets fill bit ``p - ctail`` of its queue.
The committed tail then advances over the run of set bits from bit 0, at
most four slots a cycle, and the fill bitmap shifts with it. A longer run
keeps advancing in later cycles without further acknowledgments, so ctail
always reaches the end of a complete prefix. A complete run commits four
slots a cycle. While several queues of a bank have runs to commit, one of
them advances in each cycle, and none in a cycle in which the bank refills
a queue.

An acknowledgment whose tag is not outstanding is dropped and counted in
the block's dropped count. An acknowledgment to a queue that carries the
error flag only frees its tag. An acknowledgment seen while the core is in
reset or walking is ignored and not counted. A second acknowledgment of a
tag that arrives before the block has freed it is a fault of the bridge,
and its effect is not defined.

Doorbell
--------

A doorbell is transferred in a ``host_clk`` cycle in which ``db_valid`` and
``db_ready`` are both high. ``db_data[26:16]`` is the queue and
``db_data[15:0]`` the new head, and bits [63:27] are ignored. Doorbells
pass an 8-entry asynchronous FIFO to the core, and ``db_ready`` is low when
it is full.

A doorbell is applied (head = new head) only if the new head lies in
(head, ctail], that is ``new - head != 0`` and
``new - head <= ctail - head``. Otherwise it is dropped and counted in the
bank's doorbell count. A doorbell to a queue that carries the error flag is
dropped and counted. A doorbell to a disabled queue follows the same rule.
No response is returned for a doorbell.

Error injection
---------------

``ECC_INJ`` lets a testbench reach both ECC outcomes through the pins. Each
bank has one injection register holding a table, a queue and a mask. An
``ECC_INJ`` arms it, replacing an armed one of the same bank. The next write
of exactly that table word XORs the mask into its codeword and disarms the
register. The words are written by a ``CFG_WR`` (all three words), by the
write-back of a cached queue (pointer and fill words) and by the init walk,
which also disarms the register.

A mask of one bit gives a correctable word, and a mask of two bits an
uncorrectable one. Other masks give whatever the code makes of them.

- Single-bit error, any table: the word is corrected on every read, the
  command proceeds, its corrected bit is set and the bank's corrected count
  rises by one for each read. The descriptor macro is not rewritten, so the
  error stays until a ``CFG_WR`` rewrites the word. A corrected pointer or
  fill word is written back later with fresh check bits.
- Double-bit error in the descriptor: every ``ENQ``, ``DEQ`` and ``CFG_RD``
  to the queue answers ``ECC`` until a ``CFG_WR`` rewrites the word, and the
  bank's uncorrectable count rises by one for each read.
- Double-bit error in the pointer or fill word: the read that loads the
  queue into the cache sets the queue's error flag and the uncorrectable
  count rises by one. While the flag is set, ``ENQ``, ``DEQ`` and ``CFG_RD``
  answer ``ECC``, acknowledgments only free their tags, doorbells are
  dropped and counted, and a write-back stores the word with its check bits
  inverted, so it stays uncorrectable when it is read again. A ``CFG_WR``
  clears the flag once no host write of the bank is outstanding.

Every command reads the descriptor word of its queue, so every opcode counts
descriptor errors and sets the corrected bit for a corrected word. Only
``ENQ``, ``DEQ``, ``CFG_WR`` and ``CFG_RD`` read the pointer and fill words,
so only they load a queue, report a pointer or fill correction and raise
the error flag. ``STAT_RD``, ``ECC_INJ`` and unknown opcodes read only the
descriptor word. Only
``ENQ``, ``DEQ`` and ``CFG_RD`` answer ``ECC`` for an uncorrectable one. A
``STAT_RD`` reports the counts of every earlier command of its bank.

A write-back of a cached queue can come at any idle cycle of the bank, and
it would take an injection meant for a later ``CFG_WR``. A deterministic
test therefore arms the pointer or fill word of a queue that has seen no
command since its last ``CFG_WR``, which has no cached copy, and then sends
the ``CFG_WR`` and the command that reads the word. The descriptor word is
written only by ``CFG_WR``, so it needs no such care.

Latency and throughput
----------------------

An uncontended command is at the command port in cycle 0 and its response is
on the response link in cycle 7. A ``CFG_WR``, accepted or refused, and an
``ECC_INJ`` of table 0, 1 or 2 answer in cycle 9, because they fetch their
payload over the payload buffer's shared port, from a registered request,
before the lookup. An ``ECC_INJ`` of table 3 and every other opcode answer
in cycle 7. The specification's limit is 9 cycles for every opcode, so these
two opcodes have no cycle to spare. Uncontended means that the block has no other work in flight,
``rsp_ready`` is high, and an ``ENQ`` finds a free tag and a host-write
credit. The host write of an ``ENQ`` leaves in the cycle in which its
response first appears on the response link, or earlier when ``rsp_ready``
holds the link.

The block sustains one command and one acknowledgment every cycle for
``ENQ``, ``DEQ``, ``CFG_RD`` and ``STAT_RD`` commands, including a single
hot queue that takes every command, when the bridge
acknowledges within its 48 cycles, returns credits fast enough (see the
integration notes) and ``rsp_ready`` stays high. Rings must have room, so a
hot queue needs doorbells that keep its head moving. With acknowledgments
at the full 48 cycles a hot queue holds 53 slots pending, inside the
56-slot window, so ``WINDOW`` is never answered at that rate. Traffic that
crowds more than eight active queues into one bank can run below the rate,
because the bank then writes back cached queues on its single macro port,
but it always completes.

The configuration packets do not keep the rate. An accepted ``CFG_WR``
holds its bank's lookup for 7 cycles, and a refused one or an ``ECC_INJ``
of table 0, 1 or 2 for 6, where any other command holds it for one. The
commands of that bank wait behind it, so a hot queue of the bank loses 6 or
5 command cycles. An ``ECC_INJ`` of table 3 costs nothing.

The rate is the one kept in the sustained state of the specification
(section Sustained state), in which the block holds every credit that the
sender's turnaround leaves it: 16 commands that were at the command port and
whose responses have not been taken, for a sender that sends on a credit in
the cycle after its pulse. In that state every command answers the pulse
of the cycle before it, and every pulse comes with a response taken, so:

- A cycle in which the block takes no response refuses the command of the
  next cycle, and nothing makes up for it later.
- Over a window, the commands accepted, counted one cycle later, equal the
  responses taken. A lost credit breaks the equality.
- An unbroken stream stays in the state, and a stream from idle reaches it
  only after 8 cycles without a response, because the held count rises
  only in such a cycle. A sender that waits for a credit while the block
  holds fewer than 16 commands has lost a credit.

The testbench measures the rate as follows, in the ``workload`` and ``hot``
runs alike, in a stream of ``ENQ`` commands to rings with room:

1. It holds ``rsp_ready`` low until the sender has had no credit left and
   the block has held at least 16 commands for four cycles in a row, and
   fails unless the block then holds 18 commands by the port count, 16
   whose credits are out and 2 answered ones that wait on the link. With
   refetches in the hot bank the second response register fills a few
   cycles after the sender first runs out of credits, when the block holds
   17.
2. It raises ``rsp_ready`` and waits 64 cycles, more than the 48 in which
   the acknowledgment stream fills again. In the ``hot`` run it also sends
   one doorbell to an unconfigured queue of the hot queue's bank, which
   uses up the extra result that the pause left in that bank (specification,
   section Sustained state).
3. Over the window, 50,000 cycles by default or any length from 8,000
   cycles with ``+window=N``, it counts the commands accepted at the command port and
   the acknowledgments accepted at the acknowledgment port, per kcycle and
   rounded down. These are ``sustained_cmd_per_kcycle`` and
   ``sustained_ack_per_kcycle``, for which the specification asks 1,000.
   The ``hot`` run also prints them as ``hot_sustained_cmd_per_kcycle`` and
   ``hot_sustained_ack_per_kcycle``.
4. It fails if the block holds other than 16 commands in any cycle of the
   window, if the responses taken in the window differ from the commands
   accepted one cycle later, or if any ``ENQ`` of the stream is answered
   other than ``OK``. After the window the stream ends and every command
   must be answered, every write acknowledged and all 16 credits returned.

One lost cycle in a window makes the figure 999. A block that loses one
cycle in 10,000 at random shows it in a 50,000-cycle window with a
probability of 99%.

The response count of a 2,000-cycle window that opens 210 cycles after the
first response of a stream from idle is still printed (``cmd_per_kcycle``
and ``ack_per_kcycle``). It is the response rate while the backlog fills
and is not the specified rate.

A hot queue also runs below the rate when its bank gets doorbells or
acknowledgments of queues that are not cached. Each of them becomes a
refetch that takes one lookup cycle of the bank. A refetch that waits
alone lets commands waiting in the bank's input FIFO go first at most eight
times and then takes the lookup. While one bank carries all the traffic no
other bank can fill the cycle in which retire then finds no result, so each
such refetch costs the
hot queue one command cycle, whatever the backlog. One such doorbell every
9 cycles gives 8 commands in 9 cycles. Doorbells to cached queues,
including the hot queue's own, and refetches in other banks cost the hot
queue nothing.

Where requests meet
-------------------

Requests can meet on one queue, on one cached queue entry or on one tag. The
outcome at the pins is given below, or the order is stated to be free.
Where the order is free, a testbench must accept the result of either order,
and each request still acts exactly once.

The bank updates a queue in one stage, in which commands, acknowledgments,
the commit of long runs and doorbells each have their own step. Every step
reads the queue state as it stood at the start of the cycle. So a request
sees only the requests of the same queue that took effect in earlier
cycles.

- Commands to one queue, or to one bank, take effect and are answered in
  the order in which they were at the command port. A command sees the full
  effect of every earlier command, including the rtail or head of the
  command just ahead of it.
- Responses of different banks may leave in any order. Host writes leave
  in the order of their responses.
- ``CFG_WR`` followed by any command to its bank: the later command sees the
  new descriptor and zero pointers, at any gap from one cycle up. The same
  holds after ``ECC_INJ``, whose injection is armed before any later command
  of the bank reads a table.
- ``ENQ`` against an acknowledgment of the same queue: the order is free.
  An ``ENQ`` that meets an acknowledgment in the same cycle is checked
  against the ctail before it, and its ``WINDOW`` or ``FULL`` result can be
  either. The same holds for ``DEQ`` (``EMPTY``), ``CFG_RD`` (the ctail it
  returns) and ``CFG_WR`` (``BUSY``). A command never sees an
  acknowledgment that reaches the port after the command's response has
  appeared. An acknowledgment whose queue is not cached can let later
  commands of its bank go first, up to eight times, so such a command can
  still see the ctail from before it, and a ``CFG_WR`` of a flagged queue
  of that bank can still answer ``BUSY``, because the acknowledgment's host
  write counts as outstanding until it takes effect. A command always sees an acknowledgment whose tag has appeared
  on ``hw_tag`` again before the command was at the command port, and one
  that reached the port 16 or more cycles before the command when no other
  command or acknowledgment of that bank was in flight.
- Two acknowledgments of one queue: they take effect in any order, never in
  one cycle of one bank, and the state after both is the same either way.
- Acknowledgment against the eviction of its queue from the cache: the
  acknowledgment is never refused. If its queue is not cached it reloads the
  queue and takes effect there, and the tag is freed once it has. A queue
  with pending commits is never evicted.
- ``DEQ`` against a doorbell of the same queue: the order is free, because
  the doorbell crosses from ``host_clk``. When both take effect in one cycle,
  the ``DEQ`` goes first and the doorbell a cycle later, checked against the
  advanced head, so it can be dropped where it would otherwise apply.
- Doorbell against a command of the same queue: the order is free. A
  doorbell that missed the cache can let later commands of its bank go first,
  up to eight times in a row.
- Doorbell against an acknowledgment or an ``ENQ`` of the same queue: the
  order is free. The doorbell's range check uses the ctail from before an
  acknowledgment that takes effect in its cycle.
- Doorbell against ``CFG_WR`` of the same queue: the order is free. A
  doorbell after the ``CFG_WR`` meets zero pointers and is always dropped
  and counted.
- ``ECC_INJ`` against a pending write-back of the same word: the mask goes
  to whichever write of the word comes first after the ``ECC_INJ``
  (see `Error injection`_).
- ``STAT_RD`` against acknowledgments and doorbells: the counts include the
  drops that took effect before it, and the order against those that meet it
  is free.
- Host write against its response: with ``rsp_ready`` low the bridge may see
  and acknowledge the host write before the response is taken. The
  acknowledgment is applied as usual.
- A tag is issued again only after the block has applied or dropped its
  acknowledgment, so an acknowledgment can never meet a later write of its
  own tag.

Resets
------

Each clock domain has its own reset pin, synchronized in its own domain by
two flops, so each reset is asserted and released two edges of its own
clock after its pin changes, and the registers clear on the edge after
that. ``rst_n`` is also synchronized in ``host_clk``, where it clears the
doorbell port. The outputs are therefore undefined until the third edge of
a clock after its reset pin falls, at power-up too, and ``db_ready`` until
the third ``host_clk`` edge after either pin falls. Both clocks run during
reset, and each pin stays low for at least three edges of its own clock at
every reset, not only at power-up. No port accepts a transfer while the
logic behind it is in reset.

- Core reset alone (``rst_n`` low): every core register clears, the cache is
  emptied, the queue state and counters are lost, and the init walk then
  writes a zero codeword to every word of every table (256 cycles). While the
  core is in reset or walking, ``cmd_valid`` and ``ack_valid`` are ignored,
  ``rsp_valid`` and ``hw_valid`` stay low, and ``db_ready`` is low from the
  third ``host_clk`` edge after ``rst_n`` falls. The doorbell FIFO is
  flushed on both sides, and the doorbells in it, with any taken up to that
  third edge, are lost.
  Commands, responses and host writes in flight are lost, and their tags are
  forgotten, so a late acknowledgment of an old write after the walk is
  dropped and counted. Once the walk ends, the 16 command credits are
  returned one a cycle and ``db_ready`` rises. If ``rst_n`` is first sampled
  high at the end of cycle 0, ``ack_valid`` is taken from cycle 258, and the
  first ``cmd_credit`` pulse is in cycle 259. ``db_ready`` rises 2 to 3
  ``host_clk`` cycles after that pulse at the rated clocks. The ``host_clk``
  period must be shorter than two ``clk`` periods (1.82 ns with ``clk`` at
  909 ps). With a slower ``host_clk``, a core reset can leave ``db_ready``
  low until the next host reset. A command sent in
  the cycle after the first ``cmd_credit`` pulse is accepted. Credits of commands
  freed while the 16 are being returned are counted and follow them one a
  cycle (see `Command link`_). The host domain keeps its state
  apart from the flushed FIFO.
- Host reset alone (``host_rst_n`` low): the doorbell side clears and the
  FIFO is flushed on both sides. A doorbell taken in the three ``host_clk``
  cycles up to the edge at which the host registers clear, that edge
  included, or one still waiting in the FIFO or on the core side, may be
  applied or lost. ``db_ready`` stays low until both sides have seen the
  flush end, about 8 ``host_clk`` cycles after ``host_rst_n`` is first
  sampled high at the rated clocks, and the first doorbell offered after
  that is taken. Commands, responses, host writes and acknowledgments
  go on without a break.
- Both resets together act as a core reset.

``hw_credit`` is the one input counted before the walk ends, as given under
`Host-write link`_. The command sender and the bridge share the core reset,
so both restart their own credit counts with it.
