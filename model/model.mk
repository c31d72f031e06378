MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

MODEL_LINK_FLAGS := --deadlock-detection stuttering

# The pipeline can always take an idle cycle, so only a stuck state counts as
# a deadlock there. Its progress check is the stall invariant.
MODEL_PIPELINE_FLAGS := --deadlock-detection stuck

.PHONY: model model-variants

# GENERATE, COMPILE AND RUN ONE MODEL
# $(1) name, $(2) source, $(3) rumur options
define model_run
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(3) --output $(MODEL_DIR)/$(1).c $(2)
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || \
	  { grep -v 'thread [0-9]*:' $(MODEL_DIR)/$(1).log | tail -40; echo "model $(1) failed"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	@grep -E 'cover|states,' $(MODEL_DIR)/$(1).log | sed 's/^/$(1): /'
endef

# RUN A REJECTED RULE AND EXPECT ITS FAILURE
# $(1) name, $(2) source, $(3) sed edit of the constants, $(4) rumur options,
# $(5) expected message
define model_variant
	mkdir -p $(MODEL_DIR)
	sed $(3) $(2) > $(MODEL_DIR)/$(1).m
	! cmp -s $(2) $(MODEL_DIR)/$(1).m
	rumur --threads $(MODEL_THREADS) $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "variant $(1) was not rejected (status $$status)"; exit 1; fi
	grep -q '$(5)' $(MODEL_DIR)/$(1).log || { echo "variant $(1) failed for another reason"; exit 1; }
	@echo '$(1): rejected: $(5)'
endef

model:
	$(call model_run,link,model/link.m,$(MODEL_LINK_FLAGS))
	$(call model_run,pipeline,model/pipeline.m,$(MODEL_PIPELINE_FLAGS))

model-variants:
	$(call model_variant,link_replay_spends,model/link.m, \
	  -e 's/^  REPLAY_SPENDS: false;/  REPLAY_SPENDS: true;/', \
	  $(MODEL_LINK_FLAGS),invariant "link credits conserved when quiet" failed)
	$(call model_variant,link_nak_restores,model/link.m, \
	  -e 's/^  NAK_RESTORES: false;/  NAK_RESTORES: true;/', \
	  $(MODEL_LINK_FLAGS),invariant "link credits conserved when quiet" failed)
	$(call model_variant,link_planned,model/link.m, \
	  -e 's/^  REPLAY_SPENDS: false;/  REPLAY_SPENDS: true;/' \
	  -e 's/^  NAK_RESTORES: false;/  NAK_RESTORES: true;/', \
	  $(MODEL_LINK_FLAGS),invariant "link credits conserved when quiet" failed)
	$(call model_variant,link_planned_nak_only,model/link.m, \
	  -e 's/^  REPLAY_SPENDS: false;/  REPLAY_SPENDS: true;/' \
	  -e 's/^  NAK_RESTORES: false;/  NAK_RESTORES: true;/' \
	  -e 's/^  REPLAY_TIMER: true;/  REPLAY_TIMER: false;/', \
	  $(MODEL_LINK_FLAGS),invariant "link credits conserved when quiet" failed)
	$(call model_variant,link_silent_duplicate,model/link.m, \
	  -e 's/^  SILENT_DUPLICATE: false;/  SILENT_DUPLICATE: true;/', \
	  $(MODEL_LINK_FLAGS),liveness property "every sent flit is accepted and acknowledged" violated)
	$(call model_variant,pipeline_no_slot_check,model/pipeline.m, \
	  -e 's/^  SLOT_CHECK: true;/  SLOT_CHECK: false;/', \
	  $(MODEL_PIPELINE_FLAGS),write into a full VC)
	$(call model_variant,pipeline_no_speculation,model/pipeline.m, \
	  -e 's/^  SPECULATE: true;/  SPECULATE: false;/', \
	  $(MODEL_PIPELINE_FLAGS),speculatively taken flit is not the expected one)
	$(call model_variant,pipeline_no_restore,model/pipeline.m, \
	  -e 's/^  CANCEL_RESTORES: true;/  CANCEL_RESTORES: false;/', \
	  $(MODEL_PIPELINE_FLAGS),invariant "pipeline never stalls with work left" failed)
	$(call model_variant,pipeline_window_3,model/pipeline.m, \
	  -e 's/^  CREDIT_WINDOW: 4;/  CREDIT_WINDOW: 3;/', \
	  $(MODEL_PIPELINE_FLAGS),invariant "credit view within the free credits" failed)
	$(call model_variant,pipeline_count_at_claim,model/pipeline.m, \
	  -e 's/^  COUNT_AT_CLAIM: false;/  COUNT_AT_CLAIM: true;/', \
	  $(MODEL_PIPELINE_FLAGS),invariant "credit view within the free credits" failed)
