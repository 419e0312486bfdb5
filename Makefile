SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk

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
.PHONY: ci ci-function ci-flow
ci-function: audit-selftest check-floorplan-cases
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

ci-flow: synth place check-floorplan early

ci: ci-function ci-flow

# SIGN-OFF
.PHONY: signoff
signoff: synth place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
