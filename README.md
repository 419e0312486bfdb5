# Khovsgol-AQE

Khovsgol-AQE is the atomic queue and mailbox engine of an 800G NIC. It runs
remote enqueue and dequeue atomics on 2,048 ring buffers in host memory.
Commands arrive on a credit link, an enqueue reserves a slot and writes its
payload to the host, acknowledgments commit slots in order, and dequeues and
local doorbells move the heads. It is one hardened block, `aqe`, with top
module `aqe_top`, in ASAP7 at 1.1 GHz on a restricted cell list, with four
banks of six ECC-protected 256x64 SRAMs (24 macros).

![Routed layout](doc/images/aqe_layout.png)

The picture shows the routed layout of run signoff-9 (commit 32cff8a, the same DEF as signoff-11) with
cells (grey), macros (yellow) and the M7 supply straps. The notch for the host bridge is at the top right, the
eight macro columns stand in pairs below the notch line, the command and
response pins are on the left edge (cyan), the host write and
acknowledgment pins on the bottom edge (red), and the doorbell pins on the
notch's inner edges. `make picture` draws it.

**The design is not signed off. Release 1.2 is commit 0baa62f. Its release run, signoff-12, a whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, gave SIGNOFF PASS, with the rate measured in the block's sustained state, its full backlog of 16 commands (record 018): on the bench's own seed the spread workload and the hot queue both keep 1,000 commands and 1,000 acknowledgments per kcycle. Every own check passed on the same layout except `make rate-seeds`: on seeds 1 to 5 the spread workload loses up to 10 cycles in 50,000 and reads 999, so one command a cycle is not kept on every spread traffic. The requirements sign a design off only when sign-off passes and the project's own scripts pass, so that miss, listed in `signoff/pending`, keeps release 1.2 from being signed off. The RTL is frozen at commit c071823.**

## Releases

A release is named by its commit; the repository holds no release tags.

| Release | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 44c6013 | signoff-8, whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout (record 015) | SIGNOFF FAIL on the two open rate goals alone (the release bars fail on any open item); every other check and every own check passed | first release: routed, timing closed at SS and FF, hand-off views checked |
| 1.1 | db76cf5 | signoff-10, whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, after signoff-9 with `--record` on 32cff8a, the same design and DEF (record 017) | SIGNOFF FAIL on the two open rate goals alone; every other check, record included, and every own check passed | power grid for the block's 1% share of the static drop: VDD 8.16 to 3.87 mV, VSS 6.42 to 4.08 mV (record 016) |
| 1.2 | 0baa62f | signoff-12, whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, after signoff-11 with `--record` on 413aef9, the same DEF (record 018) | SIGNOFF PASS, record and five planted faults included; every own check passed but `rate-seeds` (999 on the spread workload over seeds 1 to 5), so not signed off | rate measured in the sustained state; power activity over the stream's window; five planted faults; no RTL, constraint or flow change |

No release is signed off. Release 1.0 is made from the routed
database of signoff-8, the same DEF as signoff-6 and signoff-7. Release 1.1
is made from the routed database of signoff-10, the same DEF as signoff-9
(md5 cad353a4); commit db76cf5 differs from 32cff8a in documents and in the
`runs/signoff.csv` that signoff-9 renewed. Release 1.2 is made from the
routed database of signoff-12, the same DEF again; commit 0baa62f differs
from 413aef9 in two more planted faults, documents, the `runs/signoff.csv`
that signoff-11 renewed and `signoff/pending`. Survivor 101 of the
mutant check is listed in `signoff/pending` but does not fail the check
(95%, 19 of 20 control mutants, against a bar of 70%).

## Targets and results

Every figure comes from run signoff-11: one whole `make signoff` from a
clean checkout of commit 413aef9 with an empty build folder, sign-off 1.6d
(run record 018). Its layout is release 1.1's (DEF md5 cad353a4), so the
layout figures equal those of signoff-9 and signoff-10. The rate over seeds
1 to 5 comes from `make rate-seeds` in the same run and from the bench
build of sign-off (record 018). The release run signoff-12 (commit
0baa62f, the same DEF) gave the same figures in sign-off and in every own
check, and its record check passed against them.

| Target | Specification | Measured in signoff-11 |
|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup slack +36.3 ps at SS (a register into an SRAM address pin); flow +31.8 ps register to register |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +30.6 ps at SS, +11.6 ps at FF, both modes |
| Scan shift | 10 ns | setup +4.80 ns at SS, hold +11.6 ps at FF |
| Host clock | 1.0 ns, asynchronous | timed in both modes; crossings pass |
| Clock tree | propagated, skew and slew bounded | clk skew 23.3 ps at the registers (own check, limit 30), insertion 358.5 ps; port skew 13.3 ps, clock slew 39.5 ps |
| Port budgets | 365 / 455 / 450 ps | set in the constraints; slack and constrained pass |
| Placed cells | about 80,000 | 154,180 after routing (131,835 synthesized) |
| Starting utilization | 63% | 62.9% of the L core at the floorplan |
| Sustained rate, hot queue (50,000 cycles at the backlog of 16) | 1,000 per kcycle | 1,000 commands and 1,000 acknowledgments on sign-off's seed and on seeds 1 to 5 |
| Sustained rate, spread workload (50,000 cycles at the backlog of 16) | 1,000 per kcycle | 1,000 and 1,000 on sign-off's seed; 999 and 999 at worst over seeds 1 to 5 (open, `rate-seeds`) |
| Response rate from idle while the backlog fills (2,000 cycles, not the specified rate) | - | 998 and 998 on sign-off's seed and at worst over seeds 1 to 5 |
| Idle command-to-response latency | at most 9 cycles | 7 cycles |
| Unapproved cells | 0 | 0 in the synthesized, scan and routed netlists |
| SLVT share | at most 35% | 13.2% synthesized, 10.4% routed (of logic instances) |
| Scan | 16 balanced chains | 16 chains of 1,952 or 1,953 flops, all pass the shift simulation |
| Power at the workload, TT, over the stream's 2,000-cycle window | - | 160.42 mW: 37.81 mW in cells, 122.61 mW in the macros (estimate: the SRAM model's 74.61 mW plus 2.0 mW a macro) |
| Static IR drop | 2% per rail; the block's share 1% (7 mV) | 0.62% VDD (4.37 mV), 0.58% VSS (4.09 mV), from the M7 pins |
| DRC | clean | pass: no marker outside the stock rules in the 159 of 792 windows that sign-off samples |
| Outline | L, 325.080 x 232.200 um box | die area 75,483.6 um2 |

The cell count is about twice the requirements' estimate (record 001).
Most flip-flops sit in structures whose size the specification fixes, and
four banks is the count nearer the estimate.

## What is closed and what is open

Closed, on the layout of signoff-11 and signoff-12 (the same DEF) unless stated:

- The specification, interface, four design reviews and test plan
  (doc/), the Murphi models (`make model`, outside CI), the RTL at full
  size, the testbench and reference model.
- Every sign-off check of signoff-11 and of the release run signoff-12
  passes, goals included: the sustained rate of the spread workload and of
  the hot queue reads 1,000 on the bench's own seed. signoff-11 ran with
  `--record` and renewed `runs/signoff.csv`; signoff-12 ran with
  `--release`, and its record check passed against that file. lock passes in the working copy (`signoff lock`); a
  clone has no locked folder to compare.
- Own checks that pass on the same layout: floorplan and scan, flow,
  equivalence, scan shift, reset X-check, clock gates, clock tree, cell
  audit, the abstract check and the Liberty check (largest gap 1.21 ps
  against a 2 ps tolerance; the views' writer times each gate input on its
  own, as sign-off does, record 014).
- The rate measurement: the bench holds `rsp_ready` low until the block
  holds its 16 commands, then counts over 50,000 cycles and fails if the
  held count leaves 16, if responses and commands differ, or if the hot
  queue loses a cycle. Five planted faults (a lost retire, a dropped and a
  doubled credit, a lost lookup, a result never answered) each fail the
  bench in sign-off's faults check (5 of 5 in signoff-12; record 018,
  fourth design review).
- The static drop meets the 1% share with 2.6 mV to spare on VDD and 2.9
  mV on VSS, with the activity of the stream's window (record 018). The
  congestion maps of the old and the new grid show no gcell edge over its
  track count on either (`make maps`, record 016).
- Findings of the closure review: the RTL assertions are quiet from an
  all-ones start and fire on planted faults (record 011); the notch pin
  markers are gone and the flow check excludes none (record 013); the
  clock-tree check passes with the chains in clock-tree order, 3,130 hold
  buffers in place of 16,347, and register setup +30.8 ps in place of
  +18.7 ps (record 012); mutant survivors 17, 20 and 103, and 26, 98 and
  3 of the second draw, are caught by new cases (record 010). The case
  for 3 parks every tag 0 to 63 in both drain lanes; it joined the bench
  after signoff-7 (commit 2ad4762), and signoff-8's mutant check ran with
  it (30 of 30, and 19 of 20 with survivor 101 left).

Open, each listed in `signoff/pending`:

- rate-seeds: the spread workload's sustained rate is 999 per kcycle at
  worst over seeds 1 to 5 (`make rate-seeds`, part of `make signoff`).
  Each lost cycle follows a burst of commands to one bank whose lookups go
  to acknowledgment and doorbell refetches and to eviction write-backs,
  while no other bank has a result (record 018). Sign-off's own seed loses
  no cycle in its window, so its goals pass.
- mutant-survivors: survivor 101 (an entry clock gate held open) changes
  no port, so no test at the ports can see it (record 010). The mutant
  check passes with it (30 of 30 and 19 of 20).

Known weaknesses, left as they are:

- The refetch FIFO's overflow assertion has no planted fault that the
  bench can trip (record 011).
- The parked acknowledgment case parks tags in banks 0 and 1 only, at four
  banks. Parking in banks 2 and 3, and both drain lanes delivering parked
  tags in one cycle, are met only by the random traffic (record 010).
- The macros' power and every path through them are estimates: the SRAM
  has a typical-only timing view and no power model of its own.
- The split of the drop into layers is a path estimate, 12% to 22% over
  the solved drop for logic nodes, and does not settle for the macros
  (record 016).
- The `scan_in[0]` path, the worst sign-off setup path of release 1.0,
  carries two hold buffers and is at +51.3 ps in signoff-9.
- Commit 794e62c holds a tools/ file together with files outside tools/.

`make views` builds the hand-off views (routed database, GDS, abstract
LEF with the notch free, Liberty at SS, TT and FF, netlists, SPEF, SDC by
mode, the restriction script and its cell lists, and the Vt and cell
report) into `build/views`; doc/integration.rst describes them.

## Building

The project needs the `signoff` command installed on the machine, which is
the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Yosys, OpenROAD and KLayout, and the tools listed in `tools/README.rst`, which
also says which tool runs each step.

The test command, which CI runs, is:

    make ci

It shows each of the project's own checks failing on its bad case, checks
the lock, the design description, every bench run, coverage and mutants,
synthesizes the full design, runs the layout flow through detailed routing,
fill and GDS, holds the layout to the floorplan, scan and flow targets, runs
the early sign-off check, proves the routed netlist equal to the RTL, and
runs the scan shift, reset X-check and clock-gate checks.

`make signoff` rebuilds everything from a clean checkout, runs the sign-off
command on every check and then every own check on the same layout
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). It took 2 hours and
35 minutes at eight cores in signoff-11 and 2 hours and 42 minutes in
signoff-12, most of it in sign-off's timing audit. The own checks include `make rate-seeds`, which runs the workload
and hot runs on seeds 1 to 5 and fails if a sustained rate is below 1,000
per kcycle. Other targets: `make lib`,
`make synth`, `make place`, `make final`, `make views`, `make views-check`,
`make bench`, `make mutants`, `make coverage`, `make picture`, `make maps`
(the drop and congestion maps of run record 016) and `make
model` (the Murphi models, outside CI). Results go to `build/`, which may
be a link to a cache folder.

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
