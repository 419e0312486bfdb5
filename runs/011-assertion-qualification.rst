011 Assertion qualification at power-up
=======================================

The RTL carries immediate assertions in the ack table, the retire stage, the
ingress, the banks and the doorbell. Each was gated only by its domain's
synchronized reset. From an all-ones start of the design's registers the
stages of ``core_reset_sync`` hold one, so ``core_rst`` reads low for the
first two clock edges, until the low ``rst_n`` has passed the chain. The
checks then read tag, credit and entry state that power-up had left at one.

Before the fix
--------------

We ran every bench test at commit 979633a in the simulator's two-state mode,
with every register of ``aqe_top`` starting at one and the testbench keeping
its own start values. All 12 tests fired seven assertions on the first two
edges (0.455 ns and 1.364 ns) and then passed:

.. list-table::
   :header-rows: 1

   * - Assertion (line at 979633a)
     - Firings over the 12 tests
   * - ``aqe_retire.sv:210``, credit count overflow
     - 12
   * - ``aqe_ack_table.sv:293``, release of a tag not held
     - 12
   * - ``aqe_ack_table.sv:294``, release before delivery
     - 12
   * - ``aqe_ack_table.sv:295``, offered tag not held
     - 12
   * - ``aqe_ack_table.sv:296``, offered tag released
     - 24
   * - ``aqe_ingress.sv:190``, entry freed while free
     - 12

Verilator (``--x-initial unique``, run with ``+verilator+rand+reset+1``)
stopped the ``workload`` run on the first edge::

    [0] %Error: aqe_retire.sv:210: Assertion failed in aqe_tb.dut.retire: 'assert' failed.

The bank and doorbell checks did not fire from all ones, but they had the
same gating, so they were qualified too.

Fix
---

Each of the five modules now has a flag ``reset_seen`` with a start value of
zero. It is set by the synchronized reset of its own domain (``host_rst`` in
the doorbell), and every check also requires it. The checks are therefore
quiet until a reset has been applied, and armed from the first edge at which
the reset is low again. Each assertion now prints its own message, so a
planted fault can be matched to the check that caught it.

Only the checks read the flag, so synthesis drops it. ``make synth`` at four
banks with three threads gave a netlist byte-identical to the reference
build of 979633a (md5 ``33daec85e66a6436e254d7b2cb43a2ee``, 131,859 cells,
31,237 registers), with the same cell report and audit. Synthesis now warns
once for each module that the flag's start value is not held by cells, which
is expected.

Planted faults
--------------

``make assertion-faults`` applies each patch of
``tests/cases/assertion_faults.tsv`` to a copy of ``rtl/``, runs one bench
test from the all-ones start, and passes only when that assertion's message
appears. The same target runs the 12 clean tests from all ones and requires
``BENCH PASS`` with no assertion message. Both fault targets together took
63 s on three cores.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Planted fault
     - Test
     - Firings
   * - ack table, tag allocated with no tag offered
     - retire allocates a tag for every response
     - workload
     - 1,986
   * - ack table, release of a tag not held
     - a bank's release clears the neighbouring tag
     - workload
     - 1
   * - ack table, release before delivery
     - an acknowledgment no longer clears ``outstanding``
     - workload
     - 2,819
   * - ack table, offered tag not held
     - the offer no longer sets ``held``
     - workload
     - 4,007
   * - ack table, offered tag released
     - a bank's release clears the offered tag
     - workload
     - 22
   * - retire, credit count overflow
     - host write credit counter of 3 bits
     - workload
     - 2
   * - ingress, command with no free entry
     - returned entries are not marked free
     - workload
     - 34
   * - ingress, entry freed while free
     - allocation does not clear the entry
     - workload
     - 2
   * - bank, apply queue overflow
     - ``ack_ready`` ignores the apply queue, which never pops
     - workload
     - 7
   * - bank, input FIFO overflow
     - the input FIFO never pops
     - hot
     - 1
   * - bank, output FIFO overflow
     - commands are taken with six results reserved
     - backpressure
     - 7
   * - doorbell, held while the writer is full
     - the capture admits one entry past the FIFO depth
     - config
     - 21

The offer fault first fires at 13.18 ns, in the first cycles after the bench
releases the power-up reset. ``make assertion-faults-bad`` shows the judge
refusing a credit fault whose assertion was removed, and the credit check
with its old gating from all ones::

    retire_credit_unchecked  ones  aqe_retire: host write credit count overflows   0  FAIL (the assertion stayed quiet)
    retire_unqualified       ones  no assertion                                    1  FAIL (an assertion fired on clean RTL)

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - 979633a
     - After
   * - Assertion firings from all ones, 12 tests
     - 84
     - 0
   * - Planted faults caught, of 13 assertions
     - not run
     - 12
   * - ``signoff run --only lock,design,bench``
     - not run here
     - design 14 of 14, bench 16 of 16 (998 commands and acknowledgments
       per kcycle, idle latency 7 cycles)
   * - Synthesized netlist at four banks
     - md5 ``33daec85…``
     - identical
   * - ``signoff run --only coverage``
     - not run here
     - lines 99.745% (783 of 785), branches 99.726% (364 of 365)
   * - ``signoff run --only mutants``
     - not run here
     - 28 of 30 caught, control 18 of 20, 590 s

Not covered
-----------

- The bank's refetch FIFO overflow check has no planted fault. An
  acknowledgment is taken only with room in that FIFO, an acknowledgment
  refetch has the lookup before every other request, and a bank receives at
  most one acknowledgment a cycle, so the FIFO drains as fast as it fills.
  Four faults were tried without a firing: the room check one entry late
  (skew, mixed, workload) or removed (skew, mixed, wrap_odd), and the room
  check removed with the refetch either waiting behind commands (latency,
  wrap_odd pass, skew stalls) or never picked (skew and workload stall until
  the watchdog ends the run).
- Random start states, gate-level simulation (which has no assertions) and
  the equivalence check were not run again. No mutant was drawn in the new
  flag logic.
