# Khovsgol-AQE

Khovsgol-AQE is the atomic queue and mailbox engine of an 800G NIC. It runs
remote enqueue and dequeue atomics on 2,048 ring buffers in host memory:
commands arrive on a credit link, an enqueue reserves a slot and writes its
payload to the host, acknowledgments commit slots in order, and dequeues and
local doorbells move the heads. It is one hardened block, `aqe`, with top
module `aqe_top`, in ASAP7 at 1.1 GHz on a restricted cell list, with four
banks of six ECC-protected 256x64 SRAMs (24 macros).

![Routed layout](doc/images/aqe_layout.png)

The picture is the routed design of run route-4 (RTL commit c071823): the L
outline with the host bridge's notch at the top right, eight macro columns
under the notch line, command and response pins on the left edge, host write
and acknowledgment pins on the bottom edge, and doorbell pins on the notch's
inner edges.

**The design is not signed off.** No `signoff run` has given SIGNOFF PASS.
The RTL is frozen at commit c071823; from there on an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (`runs/index.rst`), on
the RTL of commit c071823 unless the run says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup WNS +39.8 ps, extracted | route-4 |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +19.3 ps at SS, +7.0 ps at FF; sign-off slack passes in both modes at every corner | route-4, signoff-1 |
| Scan shift | 10 ns | setup +4,532 ps, hold +5.1 ps at FF | route-4 |
| Host clock | 1.0 ns, asynchronous | timed in the flow; crossings bounded | route-4 |
| Port budgets | 365 / 455 / 450 ps | in the constraints, passed by the early check | route-4 |
| Placed cells | about 80,000 | 169,845 cells after routing (131,859 synthesized) | route-4 |
| Starting utilization | 63% | 62.9% of the L core | route-4 |
| Sustained rate, hot queue | 1,000 per kcycle | 1,000 commands, 1,000 acknowledgments | bench hot |
| Sustained rate, spread workload | 1,000 per kcycle | 998 and 998 (open) | bench workload, record 004 |
| Idle command-to-response latency | at most 9 cycles | 7 cycles | bench latency |
| Unapproved cells | 0 | 0 in the synthesized netlist | route-4 |
| SLVT share | at most 35% | 13.2% of logic cells synthesized | route-4 |
| Scan | 16 balanced chains | 16 chains of 1,952 or 1,953 flops, all pass the shift simulation | route-4 |
| Static IR drop | 2% per rail | 4.08% VDD, 3.76% VSS (open) | signoff-1 |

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

Open: the spread workload's rate (998 per kcycle against 1,000, after three
attempts, record 004), the static IR drop (4.08% on VDD and 3.76% on VSS
against 2% at 148 mW, record 007; a denser grid overflowed global routing by
one gcell edge and was not adopted), DRC (rule V0.M1.AUX.3, 8 markers in the
159 windows checked, record 007, likely from signal routing on M1), and the
checks not yet run on this layout to a verdict (clocks, sdc, constrained,
exceptions, faults, record). Gate-level simulation passes (record 007).
Each failing item stands in
`signoff/pending`. `make views` writes the hand-off views (GDS, LEF, Liberty
for SS, TT and FF, netlist, SPEF, SDC) into `build/views`; they are built
from the same routed layout and not signed off.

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
