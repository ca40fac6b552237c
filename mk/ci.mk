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

.PHONY: $(LEVELS:%=signoff-fast-%)
$(LEVELS:%=signoff-fast-%): signoff-fast-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(FAST_CHECKS) --out $(BUILD)/signoff/$*.fast

signoff-fast: $(LEVELS:%=signoff-fast-%)

# ----------------------------------------------------------------------------
# Constraints on the placed slice and the synthesized crossbar and top
# ----------------------------------------------------------------------------

EARLY_INPUT_bsna_slice = $(SLICE_PLACED_ODB)
EARLY_INPUT_bsna_xbar  = $(XBAR_SYNTH_V)
EARLY_INPUT_bsna_top   = $(TOP_SYNTH_V)

.PHONY: $(LEVELS:%=signoff-early-%)
$(LEVELS:%=signoff-early-%): signoff-early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(EARLY_INPUT_$*) --out $(BUILD)/signoff/$*.early

# The top's synthesis reads the partitions' views, which come from their
# placed databases in a clean checkout, so both partitions are placed
# first. These prerequisites hold that order only in a serial make.
signoff-early-bsna_slice: slice-place
signoff-early-bsna_xbar: xbar-synth
signoff-early-bsna_top: slice-place xbar-place top-synth

signoff-early: $(LEVELS:%=signoff-early-%)

# ----------------------------------------------------------------------------
# Generated settings
# ----------------------------------------------------------------------------

# The top's [power] sources are written by flow/floorplan/bumps.py from the
# grid script, and must follow it.
bumps-check:
	$(PYTHON) flow/floorplan/bumps.py --check signoff/bsna_top.toml

# ----------------------------------------------------------------------------
# CI steps
# ----------------------------------------------------------------------------

# make ci runs the steps below side by side, each as its own make of the
# target of the same name, with its output in $(CI_LOGS)/STEP.log. A step
# starts once the steps that build its inputs have passed, so two steps
# never build one file. Every step runs even after another failed, unless
# it needs that step's result, and make ci fails at the end naming the
# failed steps and printing their logs.
CI_LOGS   := $(BUILD)/ci
CI_STEPS  := bumps-check model-test four-state view-arcs-cases sram-power-cases \
             signoff-fast-bsna_slice signoff-fast-bsna_xbar signoff-fast-bsna_top \
             slice-gp slice-ci slice-ci-cases slice-place \
             xbar-synth xbar-gp xbar-ci xbar-place \
             top-floorplan-files top-views-slice top-views-xbar top-synth \
             signoff-early-bsna_slice signoff-early-bsna_xbar signoff-early-bsna_top

ci-step-slice-ci ci-step-slice-ci-cases ci-step-slice-place: ci-step-slice-gp
ci-step-signoff-early-bsna_slice: ci-step-slice-place

ci-step-xbar-gp ci-step-signoff-early-bsna_xbar: ci-step-xbar-synth
ci-step-xbar-ci ci-step-xbar-place: ci-step-xbar-gp

ci-step-top-views-slice: ci-step-slice-place ci-step-top-floorplan-files
ci-step-top-views-xbar: ci-step-xbar-place ci-step-top-floorplan-files
ci-step-top-synth: ci-step-top-views-slice ci-step-top-views-xbar
ci-step-signoff-early-bsna_top: ci-step-top-synth

# Threads of each step on the 15 cores of the CI machine (one where none
# is given). CI_CORES scales them, keeping at least one each. The function
# checks and the partitions' flows start together and share the 15. The
# top's function check and the crossbar's flow, which leads to the top's
# synthesis, take the most. The crossbar's early run has one thread, since
# it runs beside that flow.
CI_CORES ?= 15

CI_THREADS_signoff-fast-bsna_top     := 6
CI_THREADS_signoff-fast-bsna_slice   := 3
CI_THREADS_signoff-fast-bsna_xbar    := 1
CI_THREADS_slice-gp                  := 2
CI_THREADS_slice-ci                  := 2
CI_THREADS_slice-ci-cases            := 2
CI_THREADS_slice-place               := 2
CI_THREADS_signoff-early-bsna_slice  := 2
CI_THREADS_xbar-synth                := 3
CI_THREADS_xbar-gp                   := 3
CI_THREADS_xbar-ci                   := 3
CI_THREADS_xbar-place                := 3
CI_THREADS_signoff-early-bsna_xbar   := 1
CI_THREADS_top-views-slice           := 3
CI_THREADS_top-views-xbar            := 3
CI_THREADS_top-synth                 := 3
CI_THREADS_signoff-early-bsna_top    := 6

# One step: its make, its log, and a line with its result, its wall and
# CPU time and its end as seconds after the start of make ci. The result
# file holds the same for the summary.
.PHONY: $(CI_STEPS:%=ci-step-%)
$(CI_STEPS:%=ci-step-%): ci-step-%:
	@threads=$$(( $(or $(CI_THREADS_$*),1) * $(CI_CORES) / 15 )); \
	test $$threads -gt 0 || threads=1; \
	TIMEFORMAT='%R %U %S'; \
	{ time $(MAKE) --no-print-directory -S $* THREADS=$$threads > $(CI_LOGS)/$*.log 2>&1; } \
	  2> $(CI_LOGS)/$*.time; \
	status=$$?; \
	read wall user kernel < $(CI_LOGS)/$*.time; \
	cpu=$$(awk -v user="$${user:-0}" -v kernel="$${kernel:-0}" 'BEGIN { printf "%.0f", user + kernel }'); \
	line=$$(printf "%5.0f s wall %6d s CPU  threads %d" "$${wall:-0}" "$$cpu" "$$threads"); \
	if [ $$status -eq 0 ]; then result=pass; else result=FAIL; fi; \
	echo "$$result $$line" > $(CI_LOGS)/$*.result; \
	printf "ci: %-26s %-4s %s, done at %d s\n" $* $$result "$$line" $$(( $$(date +%s) - $(CI_START) )); \
	test $$status -eq 0 || echo "ci: $* failed, log $(CI_LOGS)/$*.log"; \
	exit $$status

ci:
	@test "$(CI_CORES)" -gt 0 2> /dev/null || { echo "ci: CI_CORES is '$(CI_CORES)', not a core count"; exit 1; }
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps on $(CI_CORES) cores, logs in $(CI_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(words $(CI_STEPS)) CI_START=$$start $(CI_STEPS:%=ci-step-%); \
	failed=""; skipped=""; \
	echo "ci: summary"; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.result ]; then \
	    printf "    %-26s %s\n" $$step "$$(cat $(CI_LOGS)/$$step.result)"; \
	    grep -q '^pass ' $(CI_LOGS)/$$step.result || failed="$$failed $$step"; \
	  else \
	    printf "    %-26s not run, an earlier step failed\n" $$step; \
	    skipped="$$skipped $$step"; \
	  fi; \
	done; \
	for step in $$failed; do \
	  echo "ci: ---- log of $$step ($(CI_LOGS)/$$step.log) ----"; \
	  cat $(CI_LOGS)/$$step.log; \
	  echo "ci: ---- end of the log of $$step ----"; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed$$skipped" ]; then \
	  echo "ci: FAIL after $$seconds s; failed:$${failed:- none}; not run:$${skipped:- none}"; exit 1; \
	fi; \
	echo "ci: PASS, every step passed in $$seconds s"
