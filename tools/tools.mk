PYTHON ?= python3
GATESYN ?= gatesyn

# LIBRARIES
LIB_DIR ?= build/lib
LIB_STAMP := $(LIB_DIR)/removed_cells.txt

.PHONY: lib
lib: $(LIB_STAMP)

$(LIB_STAMP) lib/approved_cells.txt &: scripts/restrict_liberty.py
	$(PYTHON) scripts/restrict_liberty.py --out $(LIB_DIR) --list lib/approved_cells.txt --jobs 4

# SYNTHESIS
NUM_BANKS ?= 4
SYNTH_DIR ?= build/synth
SYNTH_VT ?= LVT RVT SLVT
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_STAGES ?= 1
SYNTH_SDC ?= constraints/aqe_func.sdc
SYNTH_FILES ?= rtl/files.f
SYNTH_NETLIST := $(SYNTH_DIR)/aqe_top.v
RTL_SOURCES := $(wildcard rtl/*.sv $(SYNTH_FILES))

.PHONY: synth
synth: $(SYNTH_DIR)/synth_audit.txt

# A changed setting remakes the netlist
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "NUM_BANKS=$(NUM_BANKS) VT_LIST=$(SYNTH_VT) SDC=$(SYNTH_SDC) FILES=$(SYNTH_FILES) EFFORT=$(SYNTH_EFFORT) STAGES=$(SYNTH_STAGES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(RTL_SOURCES) $(SYNTH_SDC) tools/synth.tcl $(LIB_STAMP) $(SYNTH_DIR)/settings.txt
	$(GATESYN) tools/synth.tcl NUM_BANKS=$(NUM_BANKS) SYNTH_DIR=$(SYNTH_DIR) LIB_DIR=$(LIB_DIR) \
	  "VT_LIST=$(SYNTH_VT)" SDC=$(SYNTH_SDC) FILE_LIST=$(SYNTH_FILES) THREADS=$(SYNTH_THREADS) EFFORT=$(SYNTH_EFFORT) STAGES=$(SYNTH_STAGES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|^cells\|^registers\|^worst slack" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/synth_audit.txt: $(SYNTH_NETLIST) lib/approved_cells.txt scripts/cell_audit.py
	$(PYTHON) scripts/cell_audit.py $(SYNTH_NETLIST) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# CELL AUDIT
AUDIT_NETLISTS ?= $(SYNTH_NETLIST)

.PHONY: audit audit-selftest
audit: lib/approved_cells.txt
	$(PYTHON) scripts/cell_audit.py $(AUDIT_NETLISTS)

# The bad netlist must fail on both counts, the garbled one must stop, and the good one must pass.
audit-selftest: lib/approved_cells.txt
	@mkdir -p build/audit
	@$(PYTHON) scripts/cell_audit.py tests/cases/audit_bad_netlist.v > build/audit/bad.txt; \
	  status=$$?; cat build/audit/bad.txt; \
	  test $$status -eq 1 && grep -q "FAIL .* unapproved" build/audit/bad.txt \
	    && grep -q "FAIL SLVT share" build/audit/bad.txt \
	    || { echo "audit-selftest: the bad netlist was not refused on both counts"; exit 1; }
	@$(PYTHON) scripts/cell_audit.py tests/cases/audit_garbled_netlist.v; \
	  test $$? -eq 2 || { echo "audit-selftest: the garbled netlist was not refused"; exit 1; }
	@$(PYTHON) scripts/cell_audit.py tests/cases/audit_good_netlist.v \
	  || { echo "audit-selftest: the good netlist was refused"; exit 1; }
	@echo "audit-selftest: 3 passed, 0 failed"

.PHONY: FORCE
FORCE:
