BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR_FLAGS := --quiet --threads $(THREADS) --deadlock-detection off
CFLAGS := -O2 -mcx16

MESSAGES := aqe_messages.m
PIPELINE := aqe_bank_pipeline.m

# A run is NAME:SOURCE:CONSTANT=VALUE,... (the constants override the model's own)
RUNS := \
  messages:$(MESSAGES): \
  bank_deq:$(PIPELINE):WITH_CFG_WR=false \
  bank_cfg_wr:$(PIPELINE):WITH_DEQ=false,COMMAND_BUDGET=4

# Every fault run must end with an error, so each check is seen to fail once
FAULTS := \
  messages_no_pending:$(MESSAGES):FAULT_NO_PENDING=true \
  messages_shared_subslot:$(MESSAGES):FAULT_SHARED_SUBSLOT=true \
  messages_no_cap_check:$(MESSAGES):FAULT_NO_CAP_CHECK=true \
  bank_ack_refused:$(PIPELINE):FAULT_ACK_REFUSED=true,WITH_CFG_WR=false \
  bank_skip_zero_fill:$(PIPELINE):FAULT_SKIP_ZERO_FILL=true,WITH_CFG_WR=false \
  bank_clean_race:$(PIPELINE):FAULT_CLEAN_RACE=true,WITH_CFG_WR=false \
  bank_no_serialize:$(PIPELINE):FAULT_NO_SERIALIZE=true,WITH_DEQ=false,COMMAND_BUDGET=4 \
  bank_ack_yield_unbounded:$(PIPELINE):FAULT_ACK_YIELD_UNBOUNDED=true,WITH_CFG_WR=false \
  bank_yield_past_cfg_wr:$(PIPELINE):FAULT_YIELD_PAST_CFG_WR=true,WITH_DEQ=false,COMMAND_BUDGET=4

name = $(word 1,$(subst :, ,$(1)))
source = $(word 2,$(subst :, ,$(1)))
overrides = $(foreach setting,$(subst $(comma), ,$(word 3,$(subst :, ,$(1)))),-e 's/^  $(subst =,: [a-z0-9]*;/  $(word 1,$(subst =, ,$(setting))): ,$(setting));/')
comma := ,

.PHONY: all faults clean FORCE

all: $(foreach run,$(RUNS),$(BUILD)/$(call name,$(run)).pass)

faults: $(foreach run,$(FAULTS),$(BUILD)/$(call name,$(run)).fail)

# MODEL BUILD
define build_rule
$(BUILD)/$(call name,$(1)): $(call source,$(1)) Makefile
	mkdir -p $(BUILD)
	sed -e '' $(call overrides,$(1)) $(call source,$(1)) > $$@.m
	rumur $(RUMUR_FLAGS) --output $$@.c $$@.m
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef
$(foreach run,$(RUNS) $(FAULTS),$(eval $(call build_rule,$(run))))

# CHECKS
$(BUILD)/%.pass: $(BUILD)/% FORCE
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $<.log; status=$$?; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A3 "^State Space Explored" $<.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	  grep -E "(invariant|liveness property) .*(failed|violated)|Assertion failed|read of undefined" $<.log | head -1; \
	  echo "model $* failed or did not finish, see $<.log"; \
	  exit 1; \
	fi

$(BUILD)/%.fail: $(BUILD)/% FORCE
	@echo "fault $*"
	@timeout $(TIME_LIMIT) $< > $<.log; status=$$?; \
	grep -E "(invariant|liveness property) .*(failed|violated)|Assertion failed|read of undefined" $<.log | head -1; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "error(s) found" $<.log; then \
	  echo "fault $* was not found"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
