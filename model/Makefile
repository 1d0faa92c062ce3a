# Protocol and pipeline models

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL   := $(ROOT)/model
BUILD   := $(ROOT)/build/model
THREADS ?= 4
JOBS    ?= 4
LIMIT   ?= 300

RUMUR_FLAGS  := --deadlock-detection stuck --threads $(THREADS)
VERIFY_FLAGS := -O2 -mcx16 -pthread

MODELS := protocol pipeline

# Fix removals: name, model, constants to set, and whether the model must
# fail or pass. epoch_one_reset passes because an epoch bit does cover a
# single reset. Without a synchronization request the epoch variants need a
# controller that holds fills behind a half-taken writeback.
FIXES := \
  r1_no_replay:pipeline:REPLAY=0:fail \
  r2_no_tag_bypass:pipeline:TAG_BYPASS=0:fail \
  r3_no_cancel:pipeline:CANCEL=CANCEL_NONE:fail \
  r5_no_victim_order:protocol:VICTIM_ORDER=0:fail \
  r5_no_victim_order_pipeline:pipeline:VICTIM_ORDER=0:fail \
  r10_no_fill_id:protocol:FILL_GUARD=GUARD_NONE:fail \
  epoch_two_resets:protocol:FILL_GUARD=GUARD_EPOCH,MC_HOLDS_PARTIAL_WB=1:fail \
  epoch_one_reset:protocol:FILL_GUARD=GUARD_EPOCH,MC_HOLDS_PARTIAL_WB=1,RESETS=1:pass \
  sync_before_finish:protocol:SYNC_AFTER_FINISH=0:fail \
  flush_ignores_victim:protocol:FLUSH_WAITS_VICTIM=0:fail \
  replay_misses_same_cycle:pipeline:SAME_CYCLE=0:fail \
  cancel_waiting_only:pipeline:CANCEL_ISSUED=0:fail \
  cancel_by_line:pipeline:CANCEL=CANCEL_LINE:fail \
  victim_buffer_no_stall:pipeline:VICTIM_STALL=0:fail \
  fmap_ignores_miss:protocol:FMAP_WAITS_MISS=0:fail \
  mesh_keeps_write_beat:protocol:MESH_DROPS_WRITE=0:fail \
  migration_no_hold:protocol:MIGRATION_HOLDS_SET=0:fail

comma := ,
FIX_NAMES := $(foreach entry,$(FIXES),$(firstword $(subst :, ,$(entry))))
fix_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(FIXES))))

.PHONY: all check fixes verdicts clean
.SECONDARY:

all:
	@$(MAKE) --no-print-directory -j $(JOBS) check verdicts
	@$(MAKE) --no-print-directory fixes

check: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(MODEL)/%.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc $(VERIFY_FLAGS) -o $@ $<

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model $*: checking"
	@rm -f $@
	@if timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  grep "states," $(BUILD)/$*.log; \
	  echo "model $*: no error"; \
	  touch $@; \
	else \
	  python3 $(MODEL)/trace.py $(BUILD)/$*.log; \
	  echo "model $*: FAILED, log in $(BUILD)/$*.log"; \
	  exit 1; \
	fi

# Build one variant with its fix removed and record its verdict
$(BUILD)/fix_%.m: $(MODEL)/protocol.m $(MODEL)/pipeline.m | $(BUILD)
	cp $(MODEL)/$(call fix_field,$*,2).m $@
	$(foreach setting,$(subst $(comma), ,$(call fix_field,$*,3)),sed -i 's/^\(  $(firstword $(subst =, ,$(setting))) *:\) .*;/\1 $(lastword $(subst =, ,$(setting)));/' $@;)

$(BUILD)/fix_%.c: $(BUILD)/fix_%.m
	rumur $(RUMUR_FLAGS) --output $@ $< > /dev/null

$(BUILD)/fix_%.verdict: $(BUILD)/fix_%.verifier
	@echo "fix removed $*: checking"
	@timeout $(LIMIT) $< > $(BUILD)/fix_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then verdict=pass; elif [ $$status -eq 1 ]; then verdict=fail; else verdict=error; fi; \
	if [ $$verdict = $(call fix_field,$*,4) ]; then \
	  echo "fix removed $*: $$verdict as expected" > $@; \
	else \
	  echo "fix removed $*: $$verdict, expected $(call fix_field,$*,4)" > $@; \
	fi

verdicts: $(FIX_NAMES:%=$(BUILD)/fix_%.verdict)

fixes: verdicts
	@cat $(FIX_NAMES:%=$(BUILD)/fix_%.verdict)
	@! grep -q "expected [a-z]*$$" $(FIX_NAMES:%=$(BUILD)/fix_%.verdict)

clean:
	rm -rf $(BUILD)
