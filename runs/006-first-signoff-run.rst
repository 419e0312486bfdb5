006 First whole sign-off run
============================

``signoff run signoff/aqe.toml`` was run on the routed layout of record 005
(RTL commit c071823, flow scripts of commit "Name the nets of added scan and
clock buffers apart from their cells"), with 4 cores, both modes and the SS,
TT and FF corners on the restricted library.

A first attempt stopped in the netlist reader: the clock and scan buffers
that the flow adds had a net of the same name as their cell
(``host_clock_delay_0``), so equivalence, structure and crossings could not
run. The nets now carry a ``_net`` suffix, and placement onward was run
again. Structure and crossings then needed their listed cases: the lockup
latch, the reserved port bits, the reset pins, the doorbell flush
handshakes, the Gray pointers (cleared by the flush, listed as gating) and
the FIFO words.

Results of the checks that finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, placement, structure, grid, macros
     - pass
   * - equiv, rtl
     - pass (rtl: 62 of 96,225 points rest on 20,000 random cycles)
   * - lvs, crossings, routing, parasitics, electrical, corners
     - pass
   * - slack
     - pass, 36 of 36 items (setup, hold and the rest, both modes, every corner)
   * - power
     - pass; about 100 mW of cells at the workload, macros at 2.0 mW each
   * - ir
     - fail: VDD 4.08% (28.6 mV), VSS 3.76% (26.3 mV), against 2%
   * - gatesim
     - fail: every run from the all-ones start, on the bench's reset check
   * - antenna, rebuilt, frozen
     - not applicable

Sign-off's lines for the two failures::

    fail drop/VDD: 4.0797 % (at most 2), 28.6 mV at input922 (191.349, 182.25)
    fail drop/VSS: 3.7633 % (at most 2), 26.3 mV at clkbuf_leaf_37_clk (31.536, 63.18)
    fail synth/test=workload: fails from ones: BENCH FAIL cycle 3 (2.273 ns) test workload:
         output active in core reset: cmd_credit 1 rsp_valid 0 hw_valid 0

Diagnosis:

- IR drop. The grid script derives the strap pitches from the drop budget
  with an assumed load of 1.0 uW a cell. The measured workload gives about
  twice the drop that the budget allows, worst at the top of the left arm
  and beside the clock tree's leaf buffers. The next grid takes its load
  from this run's power and narrows the M6 and M7 pitches.
- Gate-level simulation. From an all-ones start the core reset synchronizer
  asserts two edges after ``rst_n`` falls and the registers clear on the
  third, but the bench judged ``cmd_credit`` at that third edge. A reset in
  mid-traffic already had the margin. The bench now waits the same latency
  at power-up, and the interface states it; the gate-level runs were not
  made again in this session.

The DRC deck had written 137 of its 159 windows when the run was recorded.
Beyond the rules that stock blocks break, those windows held GCUT.AUX.1
(360 markers), M4.W.5 (142), M2.A.1 (61), V1.M2.EN.2 (48), M4.S.2 (40),
M5.W.5 (26), M3.A.1 (12) and a few others, counted from the windows' marker
files, not from the check's verdict. Where they lie was not read yet.

Not finished in this run when it was recorded: drc, clocks, sdc,
constrained, exceptions, mutants, goals (the spread workload's rate, 998
against 1,000, record 004), faults and record. Their outcome is the next
run's to report. Every failing item stands in ``signoff/pending``.

A separate run of the layout and timing groups alone (``--only`` with the
slack, electrical, clocks, sdc, constrained, exceptions, placement, macros,
grid and routing checks) was made on the earlier layout of the pre-freeze
netlist of commit 8700935. It passed clocks 16 of 16 (clock skew 36.6 ps,
port skew 11.8 ps, clock slew 41 ps against 60 ps), sdc 21 of 21,
constrained 19 of 19 and exceptions 3 of 3, in about two hours. These
figures are not from the frozen layout.
