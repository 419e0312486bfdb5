CHECK_DIR ?= build/checks
CLOCK_CHECK_LIB_DIR ?= build/lib
CLOCK_BANKS ?= $(or $(NUM_BANKS),4)

# The placed layout is read for the gates, and the clock tree needs a layout
# from the tree builder on. Its parasitics are estimated from placement, or
# extracted from routed wires (extract), or read from a SPEF file.
CLOCK_GATE_DEF ?= build/flow/aqe_top_3_place.def
CLOCK_TREE_DEF ?= build/flow/aqe_top_4_cts.def
CLOCK_TREE_PARASITICS ?= estimate

# LIMITS
# The skew bound is the one the tree builder is given. The insertion delay
# is held to half a period, because the NIC top balances to the clock pin and
# every picosecond inside the block is variation that the top must carry.
CLOCK_MAX_SKEW_PS ?= clk 30 host_clk 30
CLOCK_MAX_INSERTION_PS ?= clk 455 host_clk 500

# Gates every bank must hold, named within the bank
CLOCK_PIPELINE_GATES ?= rd_gate.gate ec_gate.gate fa_gate.gate entries[*].entry.gate.gate \
  input_fifo.entries[*].gate.gate output_fifo.entries[*].gate.gate

clock_check = ( mkdir -p $(CHECK_DIR) && \
  CHECKS='$(1)' DEF_FILE=$(2) PARASITICS='$(3)' SDC_FILE=constraints/aqe_func.sdc \
  LIB_FILES="$$(ls $(CLOCK_CHECK_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib" \
  CLOCK_PORTS='clk host_clk' BANKS=$(CLOCK_BANKS) PIPELINE_GATES='$(CLOCK_PIPELINE_GATES)' \
  MAX_SKEW_PS='$(CLOCK_MAX_SKEW_PS)' MAX_INSERTION_PS='$(CLOCK_MAX_INSERTION_PS)' \
  openroad -no_init -exit -threads 4 scripts/clock_tree.tcl > $(4) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|clock|bank|domain|other|[0-9]+ |  |clk|host_clk)' $(4); test $$status -eq 0 )

.PHONY: clock-gates clock-tree clock-faults

clock-gates:
	$(call clock_check,gates,$(CLOCK_GATE_DEF),,$(CHECK_DIR)/clock_gates.log)

clock-tree:
	$(call clock_check,tree,$(CLOCK_TREE_DEF),$(CLOCK_TREE_PARASITICS),$(CHECK_DIR)/clock_tree.log)

# A layout with one bank's FA gate bypassed must fail the gate check, and one
# register moved to the root of the tree must fail the skew check.
clock-faults:
	mkdir -p $(CHECK_DIR)/clock_faults
	DEF_FILE=$(CLOCK_GATE_DEF) FAULT=gate FAULT_DEF=$(CHECK_DIR)/clock_faults/gate.def \
	  openroad -no_init -exit -threads 4 scripts/clock_fault.tcl > $(CHECK_DIR)/clock_faults/gate_fault.log 2>&1
	! $(call clock_check,gates,$(CHECK_DIR)/clock_faults/gate.def,,$(CHECK_DIR)/clock_faults/gate.log)
	grep -q '^FAIL bank 2 holds every bank gate, lacks fa_gate.gate' $(CHECK_DIR)/clock_faults/gate.log
	DEF_FILE=$(CLOCK_TREE_DEF) FAULT=root FAULT_DEF=$(CHECK_DIR)/clock_faults/root.def \
	  openroad -no_init -exit -threads 4 scripts/clock_fault.tcl > $(CHECK_DIR)/clock_faults/root_fault.log 2>&1
	! $(call clock_check,tree,$(CHECK_DIR)/clock_faults/root.def,estimate,$(CHECK_DIR)/clock_faults/root.log)
	grep -q '^FAIL clk skew at the registers' $(CHECK_DIR)/clock_faults/root.log
	moved=$$(sed -n 's/.*FLW-0992\] Moved \(.*\) to the clock root\./\1/p' $(CHECK_DIR)/clock_faults/root_fault.log); \
	  test -n "$$moved" && grep -qF "earliest $$moved/CLK" $(CHECK_DIR)/clock_faults/root.log
	@echo "clock-faults: 2 passed, 0 failed"

# SUSTAINED RATE OVER SEEDS
# Sign-off measures the rate on the bench's own seed. This runs the workload
# and hot runs on seeds 1 to 5, at the default window and at 27,000 cycles,
# and fails if any sustained figure is below 1,000 per kcycle.
RATE_SEEDS ?= 1 2 3 4 5
RATE_WINDOWS ?= default 27000

.PHONY: rate-seeds rate-seeds-cases
rate-seeds: rate-bench
	rm -rf $(CHECK_DIR)/rate/runs
	python3 scripts/rate_seeds.py run --bench $(CHECK_DIR)/rate/obj/bench --out $(CHECK_DIR)/rate/runs \
	  --seeds '$(RATE_SEEDS)' --windows '$(RATE_WINDOWS)' --jobs 5
	python3 scripts/rate_seeds.py judge --logs $(CHECK_DIR)/rate/runs --seeds '$(RATE_SEEDS)' \
	  --windows '$(RATE_WINDOWS)' | tee $(CHECK_DIR)/rate/judge.txt; exit $${PIPESTATUS[0]}

# A log below the rate, a failed run, a missing figure and a missing log
# must each be named.
rate-seeds-cases:
	mkdir -p $(CHECK_DIR)
	! python3 scripts/rate_seeds.py judge --logs tests/cases/rate_seeds_bad --seeds '1 2' \
	  --windows 'default' > $(CHECK_DIR)/rate_seeds_bad.txt
	cat $(CHECK_DIR)/rate_seeds_bad.txt
	grep -q '^FAIL workload seed 1 window default: sustained_cmd_per_kcycle 999, below 1000' $(CHECK_DIR)/rate_seeds_bad.txt
	grep -q '^FAIL hot seed 1 window default: no BENCH PASS' $(CHECK_DIR)/rate_seeds_bad.txt
	grep -q '^FAIL hot seed 1 window default: missing FIGURE sustained_ack_per_kcycle' $(CHECK_DIR)/rate_seeds_bad.txt
	grep -q '^FAIL hot seed 2 window default: no log' $(CHECK_DIR)/rate_seeds_bad.txt
	python3 scripts/rate_seeds.py judge --logs tests/cases/rate_seeds_good --seeds '1' --windows 'default'
	@echo "rate-seeds-cases: 1 passed, 0 failed"

# CAUSES OF THE LOST CYCLES
# A monitor bound into the banks and the top explains every retire-idle cycle of the sustained
# window. The simulator's build and a plain Verilator build with sign-off's bench options both
# run it, and scripts/rate_monitor.py fails unless its count agrees with the bench's in every log.
RATE_MONITOR_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
RATE_MONITOR_TESTS ?= workload hot
RATE_MONITOR_WINDOWS ?= default 27000
RATE_MONITOR_JOBS ?= 8
RATE_MONITOR_DIR ?= $(CHECK_DIR)/rate_monitor
rate_monitor_sources = tb/monitor/aqe_rate_monitor.sv
rate_monitor_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rate_monitor_design = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: rate-monitor rate-monitor-verilator rate-monitor-cases
rate-monitor-verilator:
	rm -rf $(RATE_MONITOR_DIR)/verilator
	mkdir -p $(RATE_MONITOR_DIR)/verilator
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RATE_MONITOR_DIR)/verilator/obj --cc --main --exe --prefix Vbench \
	  --top-module aqe_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Imodel -Itb -Irtl -I. tb/models/fakeram_256x64.sv $(rate_monitor_cells) $(rate_monitor_design) \
	  $(rate_monitor_sources) > $(RATE_MONITOR_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(RATE_MONITOR_DIR)/verilator/build.log; exit 1; }
	$(MAKE) -s -C $(RATE_MONITOR_DIR)/verilator/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(RATE_MONITOR_DIR)/verilator/build.log 2>&1 || { tail -20 $(RATE_MONITOR_DIR)/verilator/build.log; exit 1; }
	test -x $(RATE_MONITOR_DIR)/verilator/obj/bench

rate-monitor: rate-monitor-bench rate-monitor-verilator
	rm -rf $(RATE_MONITOR_DIR)/runs
	python3 scripts/rate_monitor.py run --bench simulator=$(RATE_MONITOR_DIR)/simulator/obj/bench \
	  --bench verilator=$(RATE_MONITOR_DIR)/verilator/obj/bench --out $(RATE_MONITOR_DIR)/runs \
	  --seeds '$(RATE_MONITOR_SEEDS)' --tests '$(RATE_MONITOR_TESTS)' --windows '$(RATE_MONITOR_WINDOWS)' \
	  --jobs $(RATE_MONITOR_JOBS)
	python3 scripts/rate_monitor.py judge --logs $(RATE_MONITOR_DIR)/runs --builds 'simulator verilator' \
	  --seeds '$(RATE_MONITOR_SEEDS)' --tests '$(RATE_MONITOR_TESTS)' --windows '$(RATE_MONITOR_WINDOWS)' \
	  | tee $(RATE_MONITOR_DIR)/judge.txt; exit $${PIPESTATUS[0]}

# A log whose monitor lines were removed, a missing log and a log that lacks one loss line must
# each be named.
rate-monitor-cases:
	mkdir -p $(CHECK_DIR)
	! python3 scripts/rate_monitor.py judge --logs tests/cases/rate_monitor_bad --builds verilator --seeds '1 2 3' \
	  --tests workload --windows default > $(CHECK_DIR)/rate_monitor_bad.txt
	cat $(CHECK_DIR)/rate_monitor_bad.txt
	grep -q '^FAIL verilator workload seed 1 window default: no monitor lines' $(CHECK_DIR)/rate_monitor_bad.txt
	grep -q '^FAIL verilator workload seed 2 window default: no log' $(CHECK_DIR)/rate_monitor_bad.txt
	grep -q '^FAIL verilator workload seed 3 window default: the bench lost 4 cycles, the monitor counts 3' \
	  $(CHECK_DIR)/rate_monitor_bad.txt
	@echo "rate-monitor-cases: 1 passed, 0 failed"

# CACHE TIMING CASES
# A monitor bound into the banks, the tag table and the top counts the events that each directed
# cache timing case was written to produce, and scripts/case_conditions.py fails unless every one
# of them still occurs.
CASE_TESTS ?= doorbell_yield ack_park hot latency ack_backlog skew
CASE_JOBS ?= 6
CASE_DIR ?= $(CHECK_DIR)/case_conditions
case_monitor_sources = tb/monitor/aqe_case_monitor.sv

.PHONY: case-conditions case-conditions-bench case-conditions-cases
case-conditions-bench:
	rm -rf $(CASE_DIR)/obj
	mkdir -p $(CASE_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(CASE_DIR)/obj --cc --main --exe --prefix Vbench \
	  --top-module aqe_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -Imodel -Itb -Irtl -I. tb/models/fakeram_256x64.sv $(rate_monitor_cells) $(rate_monitor_design) \
	  $(case_monitor_sources) > $(CASE_DIR)/build.log 2>&1 || { tail -20 $(CASE_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(CASE_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(CASE_DIR)/build.log 2>&1 || { tail -20 $(CASE_DIR)/build.log; exit 1; }
	test -x $(CASE_DIR)/obj/bench

case-conditions: case-conditions-bench
	rm -rf $(CASE_DIR)/runs
	mkdir -p $(CASE_DIR)/runs
	printf '%s\n' $(CASE_TESTS) | xargs -P $(CASE_JOBS) -I{} \
	  sh -c '$(CASE_DIR)/obj/bench +test={} +period_ns=0.909 > $(CASE_DIR)/runs/{}.log 2>&1; true'
	python3 scripts/case_conditions.py --logs $(CASE_DIR)/runs --tests '$(CASE_TESTS)' \
	  | tee $(CASE_DIR)/judge.txt; exit $${PIPESTATUS[0]}

# A missing log, a log with a monitor line dropped and one garbled, and a log whose parked tags
# leave a gap in both lanes must each be named.
case-conditions-cases:
	mkdir -p $(CHECK_DIR)
	! python3 scripts/case_conditions.py --logs tests/cases/case_conditions_bad --tests 'doorbell_yield ack_park hot' \
	  > $(CHECK_DIR)/case_conditions_bad.txt
	cat $(CHECK_DIR)/case_conditions_bad.txt
	grep -q '^FAIL doorbell_yield monitor: unparsed line: CASE_MONITOR evict cycle=2704 bank=2 queue=762 by=command$$' \
	  $(CHECK_DIR)/case_conditions_bad.txt
	grep -q '^FAIL doorbell_yield monitor: bank 1 summary gives 4 doorbell_refetch lines, 3 read' $(CHECK_DIR)/case_conditions_bad.txt
	grep -q '^FAIL doorbell_yield doorbell_yield: bank 1 round ending in cycle [0-9]*: no doorbell refetch of queue 761' \
	  $(CHECK_DIR)/case_conditions_bad.txt
	grep -q '^FAIL ack_park ack_park: lane 0: tags 32-39 never parked' $(CHECK_DIR)/case_conditions_bad.txt
	grep -q '^FAIL hot bench: no log' $(CHECK_DIR)/case_conditions_bad.txt
	@echo "case-conditions-cases: 1 passed, 0 failed"
