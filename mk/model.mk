# ============================================================================
# model.mk
# Murphi models of the slot buffer protocol
# ============================================================================

MODEL_DIR   := $(ROOT)/model/murphi
MODEL_OUT   := $(BUILD)/model
RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_LIMIT ?= 300

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

# turn a decision of a model off
model_off = -e 's/^\(  $(1) *: *\)true;/\1false;/'

# slot.m at the lane's full 8 entries and window, with 5 tag bits
MODEL_FULL  := -e 's/^\(  ENTRY_COUNT *: *\)2;/\18;/' \
               -e 's/^\(  TAG_COUNT *: *\)8;/\132;/' \
               -e 's/^\(  BSN_COUNT *: *\)16;/\164;/' \
               -e 's/^\(  LANE_BEHIND *: *\)3;/\112;/'

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

# $(call model_run,run,model,sed edits,expected error)
#
# Generates, compiles and runs one verifier. With no expected error the run
# must end with no error found. A run with an expected error turns off one
# or two decisions of the model and must stop on exactly that error, which keeps the
# counterexample reproducible and shows that the check can fail.
define model_run
	@cd $(MODEL_OUT) || exit 1; \
	sed -e '' $(3) $(MODEL_DIR)/$(2).m > $(1).m || exit 1; \
	edits=$$(diff $(MODEL_DIR)/$(2).m $(1).m | grep -c '^>'); \
	if [ "$$edits" != "$(words $(filter -e,$(3)))" ]; then \
	  echo "model: $(1): $$edits lines edited, expected $(words $(filter -e,$(3)))"; exit 1; \
	fi; \
	$(RUMUR) --colour off --threads $(if $(4),1,$(THREADS)) --output $(1).c $(1).m > $(1).rumur.log 2>&1 || \
	  { cat $(1).rumur.log; echo "model: $(1): rumur failed"; exit 1; }; \
	$(MODEL_CC) -O2 -mcx16 -o $(1) $(1).c -lpthread > $(1).cc.log 2>&1 || \
	  { cat $(1).cc.log; echo "model: $(1): compile failed"; exit 1; }; \
	timeout $(MODEL_LIMIT) ./$(1) > $(1).log 2>&1; \
	status=$$?; \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' $(1).log | tr -s ' \t' ' '); \
	if [ -z "$$explored" ]; then \
	  echo "model: $(1): run did not complete (exit $$status)"; exit 1; \
	fi; \
	if [ -z '$(4)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found\.' $(1).log; then \
	    grep -A2 'error trace for' $(1).log; \
	    echo "model: $(1): FAIL, trace in $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	  printf '%-32s pass        %s\n' $(1) "$$explored" >> summary.txt; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$(4)' $(1).log; then \
	    echo "model: $(1): expected the error '$(4)' (exit $$status)"; exit 1; \
	  fi; \
	  printf '%-32s found       %s\n' $(1) "$$explored" >> summary.txt; \
	fi
endef

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt
	$(call model_run,slot,slot,,)
	$(call model_run,slot_full,slot,$(MODEL_FULL),)
	$(call model_run,pipeline,pipeline,,)
	$(call model_run,slot_reference_jump,slot,$(call model_off,FLUSH_ON_JUMP),stale data: a wrapped block with the read tag)
	$(call model_run,slot_jump_open_block,slot,$(call model_off,CLEAR_ABORTS),set on an entry that the block does not own)
	$(call model_run,slot_depth_open_block,slot,$(call model_off,CLEAR_ABORTS) $(call model_off,READ_JUMPS),set on an entry that the block does not own)
	$(call model_run,pipeline_stalled_block,pipeline,$(call model_off,CLEAR_ABORTS) $(call model_off,READ_JUMPS),incomplete block given as data)
	$(call model_run,pipeline_filler_read,pipeline,$(call model_off,READ_ON_HIT),SRAM read and write of one address at one edge)
	$(call model_run,pipeline_restart_copy,pipeline,$(call model_off,ABORT_FIRST),on-time block given as filler)
	@cat $(MODEL_OUT)/summary.txt
