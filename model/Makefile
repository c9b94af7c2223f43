# Murphi protocol models, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(MODEL_DIR)/../build/model
THREADS ?= 3
RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL := -O2 -mcx16 -pthread

# Link model configurations, each a set of constant overrides
set = s/^  $(1): [a-z]*;/  $(1): $(2);/;
LINK_FAULTS := $(call set,RESETS,false)$(call set,RETRAINS,false)$(call set,READS,false)
LINK_RESETS := $(call set,CORRUPTION,false)$(call set,RETRAINS,false)$(call set,WRITES,false)$(call set,EVENTS,false)
LINK_RETRAINS := $(call set,CORRUPTION,false)$(call set,RESETS,false)$(call set,READS,false)

# Each fix taken out, with the configuration that shows the failure and the
# message the checker must stop on
FAILS_link_no_timer_fix := $(LINK_FAULTS)$(call set,FIX_TIMER,false)
EXPECT_link_no_timer_fix := no progress after a fault-free replay timeout
FAILS_link_no_snapshot_fix := $(LINK_RESETS)$(call set,FIX_SNAPSHOT,false)
EXPECT_link_no_snapshot_fix := no credit lost
FAILS_link_no_sender_reset_fix := $(LINK_RETRAINS)$(call set,FIX_SENDER_RESET,false)
EXPECT_link_no_sender_reset_fix := packet dropped by a round that no reset caused
FAILS_link_no_stale_reads_fix := $(LINK_RESETS)$(call set,FIX_STALE_READS,false)
EXPECT_link_no_stale_reads_fix := completion of a read issued before the requester restarted
FAILS_link_contract_training := $(LINK_RESETS)$(call set,TRAINING_AMENDMENT,false)
EXPECT_link_contract_training := packet committed after its sender dropped it
FAILS_link_rebase_on_retrain := $(LINK_RETRAINS)$(call set,REBASE_ON_RETRAIN,true)
EXPECT_link_rebase_on_retrain := no credit lost
FAILS_link_no_holdoff := $(LINK_RESETS)$(call set,RULE_HOLDOFF,false)
EXPECT_link_no_holdoff := packet committed after its sender dropped it
FAILS_link_no_confirm_window := $(LINK_RESETS)$(call set,RULE_CONFIRM_WINDOW,false)
EXPECT_link_no_confirm_window := no credit lost
FAILS_link_no_seen_timeout := $(LINK_RETRAINS)$(call set,RULE_SEEN_TIMEOUT,false)
EXPECT_link_no_seen_timeout := no progress after a fault-free replay timeout
FAILS_link_no_heard_first := $(LINK_RESETS)$(call set,RULE_HEARD_FIRST,false)
EXPECT_link_no_heard_first := packet dropped by a round that no reset caused
FAILS_link_rules_requester_only := $(LINK_RESETS)$(call set,RULES_RESPONDER,false)
EXPECT_link_rules_requester_only := packet committed after its sender dropped it
FAILS_link_rules_responder_only := $(LINK_RESETS)$(call set,RULES_REQUESTER,false)
EXPECT_link_rules_responder_only := acknowledge outside the unacknowledged packets
# The rebuild's credit can be negative, so its run widens the freed count
FAILS_link_rebuild_from_first_ack := $(LINK_RETRAINS)$(call set,REBUILD_FROM_FIRST_ACK,true)s/^  FREED_MOD: 4;/  FREED_MOD: 8;/;
EXPECT_link_rebuild_from_first_ack := credits above the receive buffer
FAILS_pipeline_no_bypass := $(call set,INFLIGHT_BYPASS,false)
EXPECT_pipeline_no_bypass := two entries for one line
FAILS_pipeline_no_bypass_data := $(call set,INFLIGHT_BYPASS,false)$(call set,CHECK_OWNERSHIP,false)
EXPECT_pipeline_no_bypass_data := read returns data other than that of the writes before it

CHECKS := link_faults link_resets link_retrains pipeline
COUNTEREXAMPLES := link_no_timer_fix link_no_snapshot_fix link_no_sender_reset_fix \
  link_no_stale_reads_fix link_contract_training link_rebase_on_retrain \
  link_no_holdoff link_no_confirm_window link_no_seen_timeout link_no_heard_first \
  link_rules_requester_only link_rules_responder_only link_rebuild_from_first_ack \
  pipeline_no_bypass pipeline_no_bypass_data

.PHONY: model model-counterexamples
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(CHECKS)))

model-counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(COUNTEREXAMPLES)))

$(BUILD):
	mkdir -p $@

$(BUILD)/link_faults.m: $(MODEL_DIR)/link.m | $(BUILD)
	sed '$(LINK_FAULTS)' $< > $@

$(BUILD)/link_resets.m: $(MODEL_DIR)/link.m | $(BUILD)
	sed '$(LINK_RESETS)' $< > $@

$(BUILD)/link_retrains.m: $(MODEL_DIR)/link.m | $(BUILD)
	sed '$(LINK_RETRAINS)' $< > $@

$(BUILD)/pipeline.m: $(MODEL_DIR)/pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/link_%.m: $(MODEL_DIR)/link.m | $(BUILD)
	sed '$(FAILS_link_$*)' $< > $@

$(BUILD)/pipeline_%.m: $(MODEL_DIR)/pipeline.m | $(BUILD)
	sed '$(FAILS_pipeline_$*)' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $<

# The checker exits non-zero on a failed property or a deadlock
$(BUILD)/%.pass: $(BUILD)/%.checker
	@echo "checking $*"
	@start=$$(date +%s); \
	if $(abspath $<) > $(BUILD)/$*.log 2>&1; then \
	  echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//') ($$(( $$(date +%s) - start )) s wall)"; \
	  touch $@; \
	else \
	  grep -A3 'error trace for\|violated' $(BUILD)/$*.log; \
	  echo "$*: FAILED, trace in $(BUILD)/$*.log"; exit 1; \
	fi

# A variant passes this target only when the checker stops on the expected error
$(BUILD)/%.fail: $(BUILD)/%.checker
	@echo "checking $* (must fail)"
	@if $(abspath $<) > $(BUILD)/$*.log 2>&1; then \
	  echo "$*: the fault was not found"; exit 1; \
	elif grep -q '$(EXPECT_$*)' $(BUILD)/$*.log; then \
	  echo "$*: fails as expected after $$(grep -c '^Rule .* fired\.' $(BUILD)/$*.log) steps: $(EXPECT_$*)"; \
	  touch $@; \
	else \
	  grep -A2 'error trace for' $(BUILD)/$*.log; \
	  echo "$*: failed on another error, trace in $(BUILD)/$*.log"; exit 1; \
	fi
