# ============================================================================
# ci.mk
# Continuous integration and sign-off targets
# ============================================================================

SIGNOFF      ?= signoff
LEVELS       := bsna_slice bsna_xbar bsna_top
FAST_CHECKS  ?= lock,design,bench,coverage,mutants

.PHONY: ci signoff-fast signoff-early bumps-check

# ----------------------------------------------------------------------------
# Function checks on every level
# ----------------------------------------------------------------------------

signoff-fast:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only $(FAST_CHECKS) \
	    --out $(BUILD)/signoff/$$level.fast || exit 1; \
	done

# ----------------------------------------------------------------------------
# Constraints on the placed slice and the synthesized crossbar and top
# ----------------------------------------------------------------------------

# The top's synthesis reads the partitions' views, which come from their
# placed databases in a clean checkout, so the crossbar is placed first.
signoff-early: slice-place xbar-place top-synth
	$(SIGNOFF) run signoff/bsna_slice.toml -j $(THREADS) --early $(SLICE_PLACED_ODB) \
	  --out $(BUILD)/signoff/bsna_slice.early
	$(SIGNOFF) run signoff/bsna_xbar.toml -j $(THREADS) --early $(XBAR_SYNTH_V) \
	  --out $(BUILD)/signoff/bsna_xbar.early
	$(SIGNOFF) run signoff/bsna_top.toml -j $(THREADS) --early $(TOP_SYNTH_V) \
	  --out $(BUILD)/signoff/bsna_top.early

# ----------------------------------------------------------------------------
# Generated settings
# ----------------------------------------------------------------------------

# The top's [power] sources are written by flow/floorplan/bumps.py from the
# grid script, and must follow it.
bumps-check:
	$(PYTHON) flow/floorplan/bumps.py --check signoff/bsna_top.toml

ci: bumps-check model-test four-state signoff-fast slice-ci slice-ci-cases xbar-ci signoff-early

