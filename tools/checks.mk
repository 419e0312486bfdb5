POPPY ?= poppy
CHECK_DIR ?= build/checks

# The last layout of the flow, read as DEF by the scan and equivalence checks
CHECK_DEF ?= build/flow/aqe_top_3_place.def

.PHONY: scan-shift scan-shift-faults reset-known reset-known-fault eqcheck eqcheck-fault

# SCAN SHIFT
# The verdict is the judge's, which fails a run that printed no result.
scan_simulate = cd $(1) && $(POPPY) sim -f sources.f -f plusargs.f --top scan_shift_tb \
  -nospecify --timescale 1ns/1ps --threads 4 > sim.log 2>&1 || true
scan_judge = python3 scripts/scan_shift.py judge --chains $(1)/chains.tsv --log $(1)/sim.log

scan-shift:
	rm -rf $(CHECK_DIR)/scan
	python3 scripts/scan_shift.py prepare --def $(CHECK_DEF) --out $(CHECK_DIR)/scan
	$(call scan_simulate,$(CHECK_DIR)/scan)
	$(call scan_judge,$(CHECK_DIR)/scan)

# A flop of chain 5 that ignores scan_en must fail that chain alone, and a cut
# in chain 7 must stop the trace there.
scan-shift-faults:
	rm -rf $(CHECK_DIR)/scan_faults
	python3 scripts/scan_shift.py prepare --def $(CHECK_DEF) --out $(CHECK_DIR)/scan_faults/enable --fault enable:5
	$(call scan_simulate,$(CHECK_DIR)/scan_faults/enable)
	! $(call scan_judge,$(CHECK_DIR)/scan_faults/enable) > $(CHECK_DIR)/scan_faults/enable.txt
	cat $(CHECK_DIR)/scan_faults/enable.txt
	grep -Eq '^ +5 .* FAIL$$' $(CHECK_DIR)/scan_faults/enable.txt
	grep -q '15 passed, 1 failed' $(CHECK_DIR)/scan_faults/enable.txt
	! python3 scripts/scan_shift.py prepare --def $(CHECK_DEF) --out $(CHECK_DIR)/scan_faults/cut --fault cut:7 \
	  > $(CHECK_DIR)/scan_faults/cut.txt
	cat $(CHECK_DIR)/scan_faults/cut.txt
	grep -q '^FAIL chain 7 stops' $(CHECK_DIR)/scan_faults/cut.txt
	@echo "scan-shift-faults: 2 passed, 0 failed"

# KNOWN OUTPUTS AFTER RESET
reset_model = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
reset_simulate = $(POPPY) sim -f $(1)/rtl/files.f $(1)/tb/models/fakeram_256x64.sv $(reset_model) \
  $(1)/tests/reset_known_tb.sv --top reset_known_tb --threads 4

reset-known:
	mkdir -p $(CHECK_DIR)/reset
	$(call reset_simulate,.) > $(CHECK_DIR)/reset/sim.log 2>&1; status=$$?; \
	  grep -E 'unknown|RESET KNOWN|ERROR' $(CHECK_DIR)/reset/sim.log | head -12; \
	  test $$status -eq 0 && grep -q '^RESET KNOWN PASS' $(CHECK_DIR)/reset/sim.log

# A copy of the sources whose response valid register has lost its reset must
# fail. The copy is made at run time and never kept.
reset-known-fault:
	rm -rf $(CHECK_DIR)/reset_fault
	mkdir -p $(CHECK_DIR)/reset_fault
	cp -r rtl tb tests $(CHECK_DIR)/reset_fault/
	sed -i '0,/^      head_valid <= 1.b0;$$/{/^      head_valid <= 1.b0;$$/d}' $(CHECK_DIR)/reset_fault/rtl/aqe_retire.sv
	! cmp -s rtl/aqe_retire.sv $(CHECK_DIR)/reset_fault/rtl/aqe_retire.sv
	cd $(CHECK_DIR)/reset_fault && ! $(call reset_simulate,.) > sim.log 2>&1
	grep -q '^RESET KNOWN FAIL' $(CHECK_DIR)/reset_fault/sim.log
	grep -m 3 'rsp_valid is unknown' $(CHECK_DIR)/reset_fault/sim.log
	@echo "reset-known-fault: 1 passed, 0 failed"

# ASSERTION FAULTS
# Every planted fault of the case table must trip its own assertion, and the clean sources must
# pass quiet from an all-ones start of the design's registers. The copies are made at run time.
ASSERT_CASES ?= tests/cases/assertion_faults.tsv
ASSERT_PERIOD_NS ?= 0.909
ASSERT_JOBS ?= 3

assert_prepare = python3 scripts/assertion_faults.py prepare --cases $(1) --out $(CHECK_DIR)/$(2)
assert_judge = python3 scripts/assertion_faults.py judge --cases $(1) --out $(CHECK_DIR)/$(2)
assert_simulate = xargs -P $(ASSERT_JOBS) -L 1 sh -c 'folder=$$0 start=$$1; shift; \
  if [ "$$start" = ones ]; then start="--two-state=1 --two-state-module aqe_top"; else start=""; fi; \
  cd $$folder && $(POPPY) sim -f rtl/files.f $(CURDIR)/tb/models/fakeram_256x64.sv $(reset_model) \
  $(CURDIR)/model/aqe_model.sv $(CURDIR)/tb/aqe_tb.sv --top aqe_tb --timescale 1ns/1ps --threads 1 \
  $$start "$$@" +period_ns=$(ASSERT_PERIOD_NS) > sim.log 2>&1; echo $$? > status' < $(CHECK_DIR)/$(1)/runs.txt

.PHONY: assertion-faults assertion-faults-bad

assertion-faults:
	$(call assert_prepare,$(ASSERT_CASES),assertion_faults)
	$(call assert_simulate,assertion_faults)
	$(call assert_judge,$(ASSERT_CASES),assertion_faults)

# A fault whose assertion was removed, and the credit check without its reset qualification,
# must both be refused.
assertion-faults-bad:
	$(call assert_prepare,tests/cases/assertion_faults_bad.tsv,assertion_faults_bad)
	$(call assert_simulate,assertion_faults_bad)
	! $(call assert_judge,tests/cases/assertion_faults_bad.tsv,assertion_faults_bad) > $(CHECK_DIR)/assertion_faults_bad.txt
	cat $(CHECK_DIR)/assertion_faults_bad.txt
	grep -q '^retire_credit_unchecked .* FAIL (the assertion stayed quiet)' $(CHECK_DIR)/assertion_faults_bad.txt
	grep -q '^retire_unqualified .* FAIL (an assertion fired on clean RTL)' $(CHECK_DIR)/assertion_faults_bad.txt
	@echo "assertion-faults-bad: 1 passed, 0 failed"

# EQUIVALENCE
# The last netlist of the flow against the RTL, in functional mode.
EQCHECK_DEF ?= $(CHECK_DEF)
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_WALL_S ?= 1800
EQCHECK_THREADS ?= 8

eqcheck_run = EQCHECK_DEF=$(EQCHECK_DEF) EQCHECK_DIR=$(CHECK_DIR)/$(1) EQCHECK_HINTS=$(EQCHECK_HINTS) \
  EQCHECK_WALL_S=$(EQCHECK_WALL_S) EQCHECK_THREADS=$(EQCHECK_THREADS) LIB_DIR=$(LIB_DIR) \
  NUM_BANKS=$(NUM_BANKS) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_VT='$(SYNTH_VT)' SYNTH_SDC=$(SYNTH_SDC) \
  SYNTH_FILES=$(SYNTH_FILES) SYNTH_EFFORT=$(SYNTH_EFFORT) EQCHECK_FAULT=$(2) bash tools/eqcheck.sh

eqcheck:
	$(call eqcheck_run,eqcheck,)

# The same netlist with an inverted output must be found unequal (exit 1).
eqcheck-fault:
	$(call eqcheck_run,eqcheck_fault,1) > $(CHECK_DIR)/eqcheck_fault.txt 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/eqcheck_fault.txt; test $$status -eq 1 && grep -q 'NOT-EQUIVALENT' $(CHECK_DIR)/eqcheck_fault.txt
	@echo "eqcheck-fault: 1 passed, 0 failed"

# The flow-facing name of the equivalence check
.PHONY: equivalence
equivalence: eqcheck

# SUSTAINED RATE OVER SEEDS
# The bench is built with the options of sign-off's bench build, and
# scripts/rate_seeds.py runs and judges it.
rate_bench_files = tb/models/fakeram_256x64.sv $(reset_model) \
  $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

rate-bench:
	mkdir -p $(CHECK_DIR)/rate
	$(POPPY) verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --cc --main --exe --build -j 4 --prefix Vbench --top-module aqe_tb -o bench --Mdir $(CHECK_DIR)/rate/obj \
	  -Irtl -Imodel -Itb $(rate_bench_files) > $(CHECK_DIR)/rate/build.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/rate/build.log; exit 1; }
	test -x $(CHECK_DIR)/rate/obj/bench

# CAUSES OF THE LOST CYCLES
# The rate bench with the monitor bound in, for scripts/checks.mk's rate-monitor.
.PHONY: rate-monitor-bench
rate-monitor-bench:
	rm -rf $(RATE_MONITOR_DIR)/simulator
	mkdir -p $(RATE_MONITOR_DIR)/simulator
	$(POPPY) verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --cc --main --exe --build -j 4 --prefix Vbench --top-module aqe_tb -o bench --Mdir $(RATE_MONITOR_DIR)/simulator/obj \
	  -Irtl -Imodel -Itb $(rate_bench_files) $(rate_monitor_sources) > $(RATE_MONITOR_DIR)/simulator/build.log 2>&1 \
	  || { tail -20 $(RATE_MONITOR_DIR)/simulator/build.log; exit 1; }
	test -x $(RATE_MONITOR_DIR)/simulator/obj/bench
