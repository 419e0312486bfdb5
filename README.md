# Khovsgol-AQE

Khovsgol-AQE is the atomic queue and mailbox engine of an 800G NIC. It runs
remote enqueue and dequeue atomics on 2,048 ring buffers in host memory.
Commands arrive on a credit link, an enqueue reserves a slot and writes its
payload to the host, acknowledgments commit slots in order, and dequeues and
local doorbells move the heads. It is one hardened block, `aqe`, with top
module `aqe_top`, in ASAP7 at 1.1 GHz on a restricted cell list, with four
banks of six ECC-protected 256x64 SRAMs (24 macros).

![Routed layout](doc/images/aqe_layout.png)

The picture shows the routed layout of DEF md5 381fab9a, drawn in run signoff-14 (commit 7f07e0a), which runs signoff-15 to signoff-18 built again, with
cells (grey), macros (yellow) and the M7 supply straps. The notch for the host bridge is at the top right, the
eight macro columns stand in pairs below the notch line, the command and
response pins are on the left edge (cyan), the host write and
acknowledgment pins on the bottom edge (red), and the doorbell pins on the
notch's inner edges. `make picture` draws it.

**The design of this checkout is signed off: run signoff-18, a whole `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 0396f3d, gave SIGNOFF PASS (28 checks passed, the seven planted faults and the goals among them), and every own check passed on the same layout (DEF md5 381fab9a). Commit 81188d5 commits the figures that it recorded in `runs/signoff.csv`. Release 1.3 is not made: its release run has not finished. A `signoff run --release` on signoff-18's layout, started at commit 7c3f86b, was stopped unfinished in the timing audit by the end of the working session (record 020). The release run before it, signoff-17 on commit 616db24, failed on the record check alone, because the file then held an older count of the timing audit's excepted endpoints (246 against 252; record 020). The design holds the rate rules of RTL 1639f48, the doorbell port's own host_clk synchronizer of the core reset (RTL 261e81d, run record 020) and two flow fixes that its layout needed (7f07e0a). The spread workload still loses 19 cycles in the 6.16 million window cycles of the held-out seeds 21 to 60, against 364 for release 1.2, so one command a cycle is not yet kept on every spread traffic (`rate-held-out` in `signoff/pending`, run record 019). The RTL was frozen at commit c071823 and changed after the freeze at commit 1639f48, for the failing own check `rate-seeds` of runs signoff-11 and signoff-12, and at commit 261e81d, for the bench's `reset_core` run, which failed on the frozen doorbell port (record 020). The figures below come from signoff-18 unless a row names another run.**

## Releases

A release is named by its commit; the repository holds no release tags.

| Release | Commit | Runs | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 44c6013 | signoff-8, whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout (record 015) | SIGNOFF FAIL on the two open rate goals alone (the release bars fail on any open item); every other check and every own check passed | first release: routed, timing closed at SS and FF, hand-off views checked |
| 1.1 | db76cf5 | signoff-10, whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, after signoff-9 with `--record` on 32cff8a, the same design and DEF (record 017) | SIGNOFF FAIL on the two open rate goals alone; every other check, record included, and every own check passed | power grid for the block's 1% share of the static drop: VDD 8.16 to 3.87 mV, VSS 6.42 to 4.08 mV (record 016) |
| 1.2 | 0baa62f | signoff-12, whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, after signoff-11 with `--record` on 413aef9, the same DEF (record 018) | SIGNOFF PASS, record and five planted faults included; every own check passed but `rate-seeds` (999 on the spread workload over seeds 1 to 5), so not signed off | rate measured in the sustained state; power activity over the stream's window; five planted faults; no RTL, constraint or flow change |
| 1.3 (candidate) | not made; the release run is still to be made on this checkout (RTL 261e81d, layout 7f07e0a, figures of signoff-18 committed in 81188d5) | signoff-18, whole `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 0396f3d, DEF 381fab9a; before it, signoff-17 with `--release` on 616db24, the same DEF (record 020) | signoff-18: SIGNOFF PASS, 28 checks passed, faults 7 of 7, every own check passed; signoff-17: SIGNOFF FAIL on record alone (excepted endpoints 252, recorded 246); held-out seeds still lose 19 cycles in 6.16 million | an acknowledgment refetch that waits alone yields to waiting commands up to eight times, and the most recently used pending entry is the victim when all are pending (record 019); `db_ready` low from the third `host_clk` edge after `rst_n` falls (record 020); outline kept at release 1.2's; flow fixes: scan order after the tree, M6 reserve in global routing, no chain part ending on a synchronizer's first stage, port buffers and a setup margin in the routed repair stage |

No release is signed off. Releases 1.0 to 1.2 keep the routed database of
their release runs (DEF md5 cad353a4 for 1.1 and 1.2). Release 1.3 will be
the commit on which a release run passes, with DEF 381fab9a if the RTL and
flow stay as they are.
The layout is one run of the flow from the RTL: its repair after detailed
routing is a stage of the flow (`tools/route_eco.tcl`), and no ECO or metal
change is kept outside the build.

## Targets and results

Every figure comes from run signoff-18: one whole `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 0396f3d with an
empty build folder, sign-off 1.6d, and the own checks of the same run (run
record 020). The rate over seeds
comes from `make rate-monitor` on commit 1639f48's RTL (record 019), whose
bank logic RTL 261e81d keeps.

| Target | Specification | Measured in signoff-18 |
|---|---|---|
| Core clock at SS, 5% OCV, 27 ps uncertainty | 909 ps | setup slack +6.1 ps at SS, on the path from `scan_in[0]` to the first `host_clk` flop of chain 0 under the 909 ps bound between the clocks; +17.3 ps inside `clk` (sign-off `--only slack` on the same DEF, record 020); outputs +90.8 ps |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +33.9 ps at SS and +11.4 ps at FF in `func`; +24.5 ps at SS and +11.4 ps at FF in `shift` |
| Scan shift | 10 ns | setup +4.80 ns at SS, hold +11.4 ps at FF |
| Host clock | 1.0 ns, asynchronous | timed in both modes; crossings pass |
| Clock tree | propagated, skew and slew bounded | clk skew 27.6 ps at the registers (own check, limit 30), insertion 360.5 to 388.2 ps; host_clk skew 7.7 ps; port skew 11.9 ps for clk (limit 45.45), clock slew 40.4 ps at TT (limit 60) |
| Port budgets | 365 / 455 / 450 ps | set in the constraints; constrained, sdc and slack pass |
| Placed cells | about 80,000 | 158,173 after routing (134,927 synthesized) |
| Starting utilization | 63% | 63.3% of the L core at the floorplan (own check), in release 1.2's outline; 57.4% of the core in cells after routing (sign-off) |
| Sustained rate, hot queue (50,000 cycles at the backlog of 16) | 1,000 per kcycle | 1,000 commands and 1,000 acknowledgments on sign-off's seed and on seeds 1 to 5; on seeds 1 to 60 with `make rate-monitor` on RTL 1639f48 (record 019) |
| Sustained rate, spread workload (50,000 cycles at the backlog of 16) | 1,000 per kcycle | 1,000 and 1,000 on sign-off's seed and on seeds 1 to 5; with `make rate-monitor` on RTL 1639f48, 4 cycles lost over seeds 1 to 20 and 19 over seeds 21 to 60 in two builds, at most 3 a window, so 999 in a few windows (open, `rate-held-out`, record 019) |
| Response rate from idle while the backlog fills (2,000 cycles, not the specified rate) | - | 999 on sign-off's seed, 998 at worst over seeds 1 to 5 |
| Idle command-to-response latency | at most 9 cycles | 7 cycles for `ENQ`, `DEQ`, `CFG_RD` and `STAT_RD` (bench); 9 for `CFG_WR` and `ECC_INJ` of tables 0 to 2, from a trace outside the bench's runs (record 020) |
| Unapproved cells | 0 | 0 in the synthesized and routed netlists (own cell audit) |
| SLVT share | at most 35% | 20.6% synthesized, 19.4% routed (of logic instances) |
| Scan | 16 balanced chains | 16 chains of 1,953 or 1,954 flops (31,260), one lockup latch; the shift simulation passed on every chain |
| Power at the workload, TT, over the stream's 2,000-cycle window | - | 160.95 mW: 122.61 mW in the macros (estimate: the SRAM model's 74.61 mW plus 2.0 mW a macro) |
| Static IR drop | 2% per rail; the block's share 1% (7 mV) | 0.61% VDD (4.29 mV), 0.58% VSS (4.09 mV), from the M7 pins |
| DRC | clean | pass: no marker outside the stock rules; 0 router violations |
| Outline | L, 325.080 x 232.200 um box | die area 75,483.6 um2, as release 1.2 |

The cell count is about twice the requirements' estimate (record 001).
Most flip-flops sit in structures whose size the specification fixes, and
four banks is the count nearer the estimate.

## What is closed and what is open

Closed, on the layout of signoff-18 (DEF md5 381fab9a) unless stated:

- The specification, interface, five design reviews and test plan (doc/),
  the Murphi models (`make model`, outside CI, with the refetch yield and
  its bound), the RTL at full size, the testbench and reference model.
- Sign-off: signoff-18 gave SIGNOFF PASS, with 28 checks passed, the seven
  planted faults and the goals among them (`record` is not judged in a run
  that records), and every own check of the same run passed. Its figures
  are committed in `runs/signoff.csv` (81188d5).
- The doorbell port at a core reset: `db_ready` is low from the third
  `host_clk` edge after `rst_n` falls until the walk ends. The bench's
  `reset_core` run makes seven core resets, six of them in mid-traffic with
  a doorbell offered in every `host_clk` cycle, and fails on the earlier
  RTL at all seven (record 020).
- The lost cycles of the spread workload: a monitor bound into the bench
  (`make rate-monitor`) names the cause of each over seeds 1 to 20 in two
  builds. Release 1.2 lost 149 there, release 1.3 loses 4, and on the
  held-out seeds 21 to 60 it loses 19 against 364 (record 019).
- The static drop meets the 1% share on both rails (4.29 and 4.09 mV).

Open:

- Release 1.3: its release run has not finished. One on signoff-18's
  layout at commit 7c3f86b was stopped in the timing audit by the end of
  the working session. signoff-17, the release run on commit 616db24, failed on the
  record check alone; signoff-18 renewed the record (record 020).

Open, each listed in `signoff/pending`:

- rate-held-out: on seeds 21 to 60 the spread workload still loses 19
  cycles in 6.16 million window cycles. Each is a refetch or a write-back
  on the loaded bank's own macro after a burst of misses has left nearly
  every entry pending (record 019). A fresh draw of seeds for
  `make rate-seeds` would fail in most cases.
- case-conditions: the locked bench's parked acknowledgment case no longer
  parks tags 32 to 39, because the newest pending entry is now evicted, and
  the acknowledgment backlog case refetches other queues than it names
  (`make case-conditions`, record 019).
- mutant-survivors: survivor 101 (an entry clock gate held open) changes
  no port, so no test at the ports can see it (record 010). The mutant
  check passes with it (30 of 30 and 19 of 20).

Known weaknesses, left as they are:

- The pending flag that keeps `db_ready` low between the core reset's two
  synchronizers matters only when they resolve a cycle apart, which no
  simulation shows; a mutant that removes it would survive (record 020).
- The setup slack of +6.1 ps at SS is on the path from `scan_in[0]` to the
  first `host_clk` flop of chain 0, between a shift-mode hold buffer and
  the 909 ps bound between the clocks. The router's timer leaves out the
  input's driving cell, so the routed repair keeps 20 ps of margin.
- Review case T2: a warm queue in a bank whose entries are all pending is
  the newest pending entry when not in flight, and may be evicted and
  refetched more often than under the old order. No run measures such
  traffic (design review, fifth review).
- No bench run sends acknowledgments of uncached queues into a bank with a
  standing backlog (review case T1); the yield's bound there rests on the
  bank pipeline model and a bank assertion.
- The refetch FIFO's overflow assertion has no planted fault that the
  bench can trip (record 011).
- The macros' power and every path through them are estimates: the SRAM
  has a typical-only timing view and no power model of its own.
- The split of the drop into layers is a path estimate (record 016).
- The eight-bank build was not measured with the new rules.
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
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; the sign-off command
refuses `--record` and `--release` together). It took 2 hours and
35 minutes at eight cores in signoff-11, 2 hours and 42 minutes in
signoff-12, 2 hours and 53 minutes in signoff-13, 3 hours and 27
minutes in signoff-17 and 3 hours and 0 minutes in signoff-18, most of it
in sign-off's timing audit. The own checks include `make rate-seeds`, which runs the workload
and hot runs on seeds 1 to 5 and fails if a sustained rate is below 1,000
per kcycle. Other targets: `make lib`,
`make synth`, `make place`, `make final`, `make views`, `make views-check`,
`make bench`, `make mutants`, `make coverage`, `make picture`, `make maps`
(the drop and congestion maps of run record 016), `make rate-monitor` (the
cause of every lost cycle over seeds 1 to 20 in two simulator builds,
`RATE_MONITOR_SEEDS` for others), `make case-conditions` (whether the
directed cache cases still reach their conditions) and `make model` (the
Murphi models, outside CI, with Debian's `rumur`). Results go to `build/`, which may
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
