SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include tools/checks.mk

# The project's own checks read the last layout of the flow
FINAL_DEF := $(FLOW_WORK)/aqe_top_6_final.def
CHECK_DEF = $(FINAL_DEF)
CLOCK_GATE_DEF = $(FINAL_DEF)
CLOCK_TREE_DEF = $(FINAL_DEF)
CLOCK_TREE_PARASITICS = extract

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/aqe.toml
SIGNOFF_CORES ?= 8

# FUNCTION
.PHONY: bench mutants coverage model
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

model:
	$(MAKE) -C murphi

# EARLY CONSTRAINT CHECK
.PHONY: early
early: $(FLOW_WORK)/aqe_top_3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
.PHONY: ci ci-function ci-flow ci-cases
ci-cases: audit-selftest check-floorplan-cases check-flow-cases

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

ci-flow: synth final check-floorplan check-flow early eqcheck scan-shift reset-known clock-gates

ci: ci-cases ci-function ci-flow

# SIGN-OFF
.PHONY: signoff
signoff: synth final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) check-floorplan check-flow eqcheck scan-shift reset-known clock-gates clock-tree audit AUDIT_NETLISTS="$(SYNTH_NETLIST) build/checks/scan/netlist.v"
