# ============================================================================
# handoff.mk
# Whole sign-off of every level and the hand-off views
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := bsna_slice bsna_xbar bsna_top

.PHONY: signoff signoff-top signoff-step-checks handoff

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Each partition is built to GDS and signed off first, since the top's
# levels check reads their runs; a partition's failed sign-off stops the
# build there. From the top's whole sign-off on, every step runs even when
# one before it failed, so that one make gives every verdict and the
# hand-off views: the top's sign-off, then the project's own checks on the
# final netlists (the flat ones on sign-off's parasitics of each corner),
# then the hand-off, whose MANIFEST lists each step's result. make signoff
# fails at the end, naming each failed step, when any step failed.
SIGNOFF_STEPS      := $(CHECKS_BUILD)/signoff_steps
SIGNOFF_STEP_NAMES := signoff-top scan-sim four-state flat-timing clock-report level-report \
                      sram-power proofs

signoff-top: top-eco
	$(SIGNOFF) run signoff/bsna_top.toml -j $(THREADS)

# signoff-step-NAME runs make NAME and writes pass or fail to
# $(SIGNOFF_STEPS)/NAME; it fails only when it cannot write that file.
signoff-step-%:
	@mkdir -p $(SIGNOFF_STEPS)
	@if $(MAKE) --no-print-directory $* CHECKS_FROM=signoff; then result=pass; else result=fail; fi; \
	echo "$$result" > $(SIGNOFF_STEPS)/$*; echo "signoff: make $* $$result"

# The three checks on the flat sessions share them, so they run in turn.
signoff-step-checks:
	$(MAKE) --no-print-directory signoff-step-flat-timing
	$(MAKE) --no-print-directory signoff-step-clock-report
	$(MAKE) --no-print-directory signoff-step-level-report

signoff: slice-signoff xbar-signoff
	$(MAKE) --no-print-directory top-abstracts
	@rm -rf $(SIGNOFF_STEPS)
	$(MAKE) --no-print-directory signoff-step-signoff-top
	$(MAKE) --no-print-directory signoff-step-scan-sim signoff-step-four-state signoff-step-checks \
	  signoff-step-sram-power signoff-step-proofs
	@status=0; $(MAKE) --no-print-directory handoff HANDOFF_STEPS=$(SIGNOFF_STEPS) || status=1; \
	failed=""; for step in $(SIGNOFF_STEP_NAMES); do \
	  test "$$(cat $(SIGNOFF_STEPS)/$$step 2>/dev/null)" = pass || failed="$$failed $$step"; \
	done; \
	test $$status -eq 0 || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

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
# the commit, each level's sign-off verdict, the result of each step of
# make signoff (HANDOFF_STEPS, which make signoff sets; a make handoff of
# its own says that they were not recorded) and the checksum of every file.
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

# ----------------------------------------------------------------------------
# Timing arcs of the hand-off's Liberty views
# ----------------------------------------------------------------------------

# Every clocked port of a level's Liberty view needs an arc to its clock,
# and each clock of the level must be a clock pin of the view; a view
# written without one of the level's clocks has neither. The supply ports,
# which the views give as input pins without arcs, are left out, and so are
# the inputs that nothing in the level reads (at the top, the bits of rx_bsn
# above TAG_WIDTH), which unread_inputs.tcl lists from the level's final
# database; view_arcs.py fails where a listed input has an arc after all.
# view_arcs.py is first run on bad inputs, the views of
# tests/cases/view_two_flop.v: the view written with clk alone, as
# write_views.tcl wrote the top's views before it created ring_clk, must
# fail; the view written with both clocks must fail without the list of
# unread inputs and with a list that names an input with an arc, and pass
# with the right list.
VIEW_CLOCKS_bsna_slice := clk
VIEW_CLOCKS_bsna_xbar  := clk
VIEW_CLOCKS_bsna_top   := clk ring_clk
VIEW_SUPPLIES          := VDD VSS
VIEW_CASES             := $(CHECKS_BUILD)/view_cases
VIEW_UNREAD            := $(CHECKS_BUILD)/view_unread
VIEW_ARCS              = $(PYTHON) $(CHECKS_DIR)/view_arcs.py --supplies '$(VIEW_SUPPLIES)'
VIEW_CASE_ARCS         = $(VIEW_ARCS) --cell view_two_flop --clocks 'clk ring_clk'

# $(call VIEW_CASE_FAILS,case,view,options,pattern,pattern): view_arcs.py on
# the case's view must fail and print lines that match both patterns
define VIEW_CASE_FAILS
	@$(VIEW_CASE_ARCS) --lib $(VIEW_CASES)/$(2).lib $(3) > $(VIEW_CASES)/$(1).log 2>&1; status=$$?; \
	cat $(VIEW_CASES)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '$(4)' $(VIEW_CASES)/$(1).log || ! grep -q '$(5)' $(VIEW_CASES)/$(1).log; then \
	  echo "case $(1): view_arcs.py did not fail as expected (exit $$status)"; exit 1; \
	fi; echo "case $(1): failed as expected"
endef

.PHONY: view-arcs-cases
view-arcs-cases:
	@rm -rf $(VIEW_CASES); mkdir -p $(VIEW_CASES)
	@for case in clk_only:'clk 889' both:'clk 889 ring_clk 10000'; do \
	  name=$${case%%:*}; \
	  VIEW_CASE_LIB=$(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  VIEW_CASE_NETLIST=$(ROOT)/tests/cases/view_two_flop.v VIEW_CLOCKS="$${case#*:}" \
	  VIEW_CASE_OUT=$(VIEW_CASES)/$$name.lib $(STA) -no_init -no_splash -exit $(CHECKS_DIR)/view_case.tcl \
	    > $(VIEW_CASES)/$$name.sta.log 2>&1 || { cat $(VIEW_CASES)/$$name.sta.log; exit 1; }; \
	done
	$(call VIEW_CASE_FAILS,clk_only,clk_only,--unread tests/cases/view_two_flop_unread.txt,\
	  clock ring_clk is a pin without .clock : true.,^view-arcs: .*output q_ring has no timing arc)
	@grep -q '^view-arcs: .*input d_ring has no timing arc' $(VIEW_CASES)/clk_only.log || \
	  { echo "case clk_only: no line for input d_ring"; exit 1; }
	$(call VIEW_CASE_FAILS,no_list,both,,^view-arcs: .*input d_unread has no timing arc,^view-arcs: .* 1 problems in)
	$(call VIEW_CASE_FAILS,bad_list,both,--unread tests/cases/view_two_flop_unread_bad.txt,^view-arcs: .*input d_ring is listed as unread but has a timing arc,^view-arcs: .* 1 problems in)
	$(VIEW_CASE_ARCS) --lib $(VIEW_CASES)/both.lib --unread tests/cases/view_two_flop_unread.txt

handoff: top-abstracts view-arcs-cases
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
	@rm -rf $(VIEW_UNREAD); mkdir -p $(VIEW_UNREAD)
	@$(foreach level,$(HANDOFF_LEVELS),UNREAD_ODB=$(HANDOFF_RESULTS_$(level))/6_final.odb \
	  UNREAD_OUT=$(VIEW_UNREAD)/$(level).txt $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  $(CHECKS_DIR)/unread_inputs.tcl > $(VIEW_UNREAD)/$(level).log 2>&1 \
	  && test -f $(VIEW_UNREAD)/$(level).txt && grep '^unread-inputs:' $(VIEW_UNREAD)/$(level).log \
	  || { cat $(VIEW_UNREAD)/$(level).log; echo "handoff: no list of unread inputs of $(level)"; exit 1; }; )
	@status=0; $(foreach level,$(HANDOFF_LEVELS),for corner in slow fast typical; do \
	  $(VIEW_ARCS) --lib $(HANDOFF)/$(level)/$(level)_$$corner.lib --cell $(level) \
	    --clocks '$(VIEW_CLOCKS_$(level))' --unread $(VIEW_UNREAD)/$(level).txt || status=1; \
	done; ) exit $$status
	@rm -rf $(HANDOFF)/flat_timing; mkdir -p $(HANDOFF)/flat_timing
	@$(HANDOFF_TAKE); \
	take $(CHECKS_BUILD)/flat_timing.rpt $(HANDOFF)/flat_timing/flat_timing.rpt; \
	take $(CHECKS_BUILD)/flat_timing.csv $(HANDOFF)/flat_timing/flat_timing.csv; \
	for session in $(basename $(notdir $(FLAT_SESSIONS))); do \
	  take $(FLAT_DIR)/$$session.tsv $(HANDOFF)/flat_timing/$$session.tsv; \
	  take $(FLAT_DIR)/$$session.paths $(HANDOFF)/flat_timing/$$session.paths; \
	done
	$(PYTHON) flow/checks/manifest.py --folder $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) \
	  --levels '$(HANDOFF_LEVELS)' --reports flat_timing \
	  $(if $(HANDOFF_STEPS),--steps $(HANDOFF_STEPS) --step-names '$(SIGNOFF_STEP_NAMES)') --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with uncommitted changes')"
