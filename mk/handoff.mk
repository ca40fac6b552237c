# ============================================================================
# handoff.mk
# Whole sign-off of every level and the hand-off views
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := bsna_slice bsna_xbar bsna_top

.PHONY: signoff signoff-top handoff

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Each partition is built to GDS and signed off first, since the top's
# levels check reads their runs. The project's own checks follow on the
# final netlists, the flat ones on sign-off's parasitics of each corner,
# and every step stops the build on a failure.
signoff-top: top-eco
	$(SIGNOFF) run signoff/bsna_top.toml -j $(THREADS)

signoff: slice-signoff xbar-signoff
	$(MAKE) --no-print-directory top-abstracts
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory scan-sim four-state checks sram-power proofs CHECKS_FROM=signoff
	$(MAKE) --no-print-directory handoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# From the final databases of the levels and their whole sign-off runs in
# build/signoff, for each level: GDS, abstract LEF, Liberty at the slow,
# fast and typical corners, the netlist that sign-off read, SPEF at each
# of sign-off's extraction corners (SS, TT, FF) and the constraints of each
# mode (func, shift) as sign-off's timing resolved them at SS. The
# partitions' LEF and Liberty are the views that the top was built on. The
# top's own are written by the same script, one corner a session, with the
# kit's lists named for the flow's own make to expand, into a folder of
# their own, so that its netlist does not replace sign-off's. The flat timing
# reports of the last make flat-timing go into flat_timing. MANIFEST gives
# the commit, each level's sign-off verdict and the checksum of every file.
HANDOFF_RESULTS_bsna_slice = $(SLICE_RESULTS)
HANDOFF_RESULTS_bsna_xbar  = $(XBAR_RESULTS)
HANDOFF_RESULTS_bsna_top   = $(TOP_RESULTS)
HANDOFF_SIGNOFF            = $(BUILD)/signoff

HANDOFF_TOP_LIBS_slow      = $(foreach block,bsna_slice bsna_xbar,$(TOP_VIEWS)/$(block)_slow.lib)
HANDOFF_TOP_LIBS_fast      = $(foreach block,bsna_slice bsna_xbar,$(TOP_VIEWS)/$(block)_fast.lib)
HANDOFF_TOP_LIBS_typical   = $(foreach block,bsna_slice bsna_xbar,$(TOP_VIEWS)/$(block)_typical.lib)

# take SOURCE DESTINATION in a recipe: copies a file that must exist
HANDOFF_TAKE = take() { test -s "$$1" || { echo "handoff: $$1 is missing"; exit 1; }; cp "$$1" "$$2"; }

define HANDOFF_COPY
	@rm -rf $(HANDOFF)/$(1); mkdir -p $(HANDOFF)/$(1)
	@$(HANDOFF_TAKE); \
	take $(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds; \
	take $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v; \
	for corner in SS TT FF; do \
	  take $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done; \
	for mode in func shift; do \
	  take $(HANDOFF_SIGNOFF)/$(1)/timing/$$mode/SS/effective.sdc $(HANDOFF)/$(1)/$(1)_$$mode.sdc; \
	done

endef

handoff: top-abstracts
	@rm -f $(HANDOFF)/MANIFEST
	$(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_COPY,$(level)))
	@$(HANDOFF_TAKE); \
	for block in bsna_slice bsna_xbar; do \
	  for file in $$block.lef $${block}_slow.lib $${block}_fast.lib $${block}_typical.lib; do \
	    take $(TOP_VIEWS)/$$file $(HANDOFF)/$$block/$$file; \
	  done; \
	done
	@rm -rf $(HANDOFF)/top_views
	@for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/write_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$$corner VIEW_DESIGN=bsna_top VIEW_CORNER=$$corner \
	    VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF)/top_views \
	    VIEW_SLOW_LIBS='$$(WC_NLDM_LIB_FILES) $$(SRAM_LIB) $(HANDOFF_TOP_LIBS_slow)' \
	    VIEW_FAST_LIBS='$$(BC_NLDM_LIB_FILES) $$(SRAM_LIB) $(HANDOFF_TOP_LIBS_fast)' \
	    VIEW_TYPICAL_LIBS='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(HANDOFF_TOP_LIBS_typical)' || exit 1; \
	done
	@$(HANDOFF_TAKE); \
	for file in bsna_top.lef bsna_top_slow.lib bsna_top_fast.lib bsna_top_typical.lib; do \
	  take $(HANDOFF)/top_views/$$file $(HANDOFF)/bsna_top/$$file; \
	done
	@rm -rf $(HANDOFF)/top_views
	@rm -rf $(HANDOFF)/flat_timing; mkdir -p $(HANDOFF)/flat_timing
	@$(HANDOFF_TAKE); \
	take $(CHECKS_BUILD)/flat_timing.rpt $(HANDOFF)/flat_timing/flat_timing.rpt; \
	take $(CHECKS_BUILD)/flat_timing.csv $(HANDOFF)/flat_timing/flat_timing.csv; \
	for session in $(basename $(notdir $(FLAT_SESSIONS))); do \
	  take $(FLAT_DIR)/$$session.tsv $(HANDOFF)/flat_timing/$$session.tsv; \
	  take $(FLAT_DIR)/$$session.paths $(HANDOFF)/flat_timing/$$session.paths; \
	done
	$(PYTHON) flow/checks/manifest.py --folder $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	  --levels '$(HANDOFF_LEVELS)' --reports flat_timing --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with uncommitted changes')"
