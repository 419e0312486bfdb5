# Khovsgol-AQE

Khovsgol-AQE is the atomic queue and mailbox engine of an 800G NIC. It runs
remote enqueue and dequeue atomics on 2,048 ring buffers in host memory:
commands arrive on a credit link, an enqueue reserves a slot and writes its
payload to the host, acknowledgments commit slots in order, and dequeues and
local doorbells move the heads. It is one hardened block, `aqe`, with top
module `aqe_top`, in ASAP7 at 1.1 GHz on a restricted cell list, with four
banks of six ECC-protected 256x64 SRAMs (24 macros).

![Routed layout](doc/images/aqe_layout.png)

The picture is the routed design of run route-5 (RTL commit c071823, flow
commit 6fbb480): the L outline with the host bridge's notch at the top
right, eight macro columns under the notch line, command and response pins
on the left edge, host write and acknowledgment pins on the bottom edge, and
doorbell pins on the notch's inner edges.

**The design is not signed off.** No `signoff run` has given SIGNOFF PASS:
the spread workload's rate (998 of 1,000 per kcycle) is still open. The RTL
is frozen at commit c071823; from there on an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (`runs/index.rst`), on
the RTL of commit c071823 and the flow of commit 6fbb480 unless the run says
otherwise. Sign-off figures are from sign-off 1.6d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | sign-off setup slack +4.7 ps at SS (the scan-in path under its 909 ps bound); flow +6.3 ps, registers +18.7 ps | signoff-3, route-5 |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | sign-off +27.1 ps at SS, +10.2 ps at FF, both modes | signoff-3 |
| Scan shift | 10 ns | sign-off setup +4.60 ns at SS, hold +10.2 ps at FF | signoff-3 |
| Host clock | 1.0 ns, asynchronous | timed in the flow and in sign-off; crossings pass | signoff-3 |
| Clock tree | propagated, port skew and slew bounded | sign-off clock skew 33.3 ps, port skew 15.6 ps (at most 45.5), clock slew 39.8 ps (at most 60) | signoff-3 |
| Port budgets | 365 / 455 / 450 ps | in the constraints, passed by the early check | route-5 |
| Placed cells | about 80,000 | 166,413 cells after routing (131,835 synthesized) | route-5, signoff-3 |
| Starting utilization | 63% | 62.9% of the L core | route-5 |
| Sustained rate, hot queue | 1,000 per kcycle | 1,000 commands, 1,000 acknowledgments | bench hot |
| Sustained rate, spread workload | 1,000 per kcycle | 998 and 998 (open) | bench workload, record 004 |
| Idle command-to-response latency | at most 9 cycles | 7 cycles | bench latency |
| Unapproved cells | 0 | 0 in the synthesized and the routed netlist | route-5 |
| SLVT share | at most 35% | 9.2% of logic cells routed, 13.2% synthesized | route-5 |
| Scan | 16 balanced chains | 16 chains of 1,952 or 1,953 flops, all pass the shift simulation | route-5 |
| Power at the workload, TT | - | 147.02 mW, 122.5 mW of it in the macros (estimate: the macros' model) | signoff-3 |
| Static IR drop | 2% per rail | 1.47% VDD (10.3 mV), 0.75% VSS (5.2 mV) | signoff-3 |
| DRC | clean | 0 markers outside the stock rules, in three draws of the 159 of 792 windows that sign-off samples | signoff-3 |

The cell count is about twice the requirements' estimate at either bank
count (record 001). Most flip-flops sit in structures whose size the
specification fixes, and four banks is the count nearer the estimate.

## What is closed and what is open

Closed: the specification, interface and review (doc/), the Murphi models
(`make model`, outside CI), the RTL of every unit at full size, the testbench
and reference model (12 runs, coverage and mutants pass), the restricted
library and cell list, the constraints for both modes, synthesis, and the
layout flow through detailed routing, fill and GDS, with the routed netlist
proved equivalent to the RTL and every scan chain shifted in simulation.

Sign-off on layout route-5 (run signoff-3, record 008), run in parts with
`--only`: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, power,
ir and drc pass (drc on three draws of 159 of the 792 windows, seeds 1 to
3). antenna, frozen, rebuilt, levels and faults have nothing to judge (no
antenna rules in the kit, no frozen table, no listed views, no hardened
blocks below, no listed faults).

Open:

- goals: the spread workload's rate, 998 per kcycle against 1,000 for
  commands and for acknowledgments (record 004), listed in
  `signoff/pending`. It is the only sign-off item that fails.
- record: `runs/signoff.csv` is written by `signoff run --record` from the
  parts of signoff-3 run with that flag (power, and the layout and timing
  checks); no whole run has yet compared against it.
- The project's clock-tree check reads 45.5 ps of skew at the clk registers
  of route-5 (extracted, SS), against the 30 ps that the tree builder is
  given; insertion delay passes (204.2 ps against 455). host_clk passes
  (1.5 ps). Sign-off's clocks check passes on the same layout.

Known weaknesses, left as they are:

- Immediate assertions in `aqe_ack_table` and `aqe_retire` fire in RTL
  simulations that start from all ones, before the reset synchronizer acts.
  Sign-off's RTL runs start from zero, and its gate-level runs from all ones
  pass.
- Four mutants survive, within the bars: the LRU touch, the cleaner's choice,
  an apply-entry encoder bit seen only under some seeds, and the doorbell
  yield.
- The flow's own router check leaves out 120 router markers between the
  notch pins and the notch outline; sign-off's routing and drc checks pass on
  the same layout.
- Port budgets count from the registers' clock arrival, so the clock tree's
  insertion delay comes out of the port paths.
- The routed shift-mode hold repair inserts 3,216 hold buffers; two sit on
  the path from `scan_in[0]`, which is the worst functional setup path
  (+4.7 ps in sign-off).
- The macros' power and every path through them are estimates: the SRAM
  has a typical-only timing view and no power model of its own.
- Commit 794e62c holds a tools/ file together with files outside tools/.

`make views` writes the hand-off views (GDS, LEF, Liberty for SS, TT and FF,
netlist, SPEF, SDC) into `build/views`; they are built from the routed
layout (last from route-5) and not signed off.

## Building

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Yosys, OpenROAD and KLayout, and the tools listed in `tools/README.rst`, which
also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It checks the lock, the design description and every bench run, synthesizes
the full design, runs the layout flow as far as it goes, holds the placed
design to the floorplan and scan targets, and runs the early sign-off check
on the placed DEF. Other targets: `make lib`, `make synth`, `make place`,
`make bench`, `make mutants`, `make coverage`, `make model` (the Murphi
models, outside CI) and `make signoff`. Results go to `build/`, which may be
a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; `rtl/files.f` lists them in order |
| tb/ | the self-checking testbench and the SRAM simulation model |
| model/ | the reference model used by the testbench |
| murphi/ | the protocol and bank pipeline models |
| constraints/ | SDC by mode |
| flow/ | floorplan, pins, macros, power grid, scan and stage scripts |
| scripts/ | library restriction, cell audit and floorplan checks |
| lib/ | the approved cell list, generated by `scripts/restrict_liberty.py` |
| signoff/ | the sign-off configuration, the locked limits and open items |
| doc/ | specification, interface, design review, test plan, models, integration |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |
| tests/ | inputs of the project's own checks |
