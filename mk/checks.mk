# ============================================================================
# checks.mk
# Flat timing, clock and level checks of the project
# ============================================================================

CHECKS_BUILD     := $(BUILD)/checks
CHECKS_DIR       := $(ROOT)/flow/checks
CHECKS_THREADS   ?= 4
CHECKS_TIMEOUT   ?= 3600
STA              ?= sta
OPENROAD         ?= openroad

# Partitions as the top instantiates them, and the SRAM macro
CHECKS_INSTANCES ?= u_slice0 u_slice1 u_slice2 u_slice3 u_xbar
CHECKS_SRAM      ?= fakeregfile_128x64

.PHONY: flat-timing flat-sessions clock-report level-report checks budget-sides

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

# CHECKS_FROM=orfs (default) takes each level's 6_final netlist and SPEF,
# CHECKS_FROM=signoff the netlist and parasitics that a whole sign-off run
# wrote. {corner} in a SPEF path stands for SS, FF or TT.
CHECKS_FROM      ?= orfs
CHECKS_STAGE     ?= 6_final

checks_results    = $(BUILD)/$(1)/results/asap7/bsna_$(1)/base
checks_signoff    = $(BUILD)/signoff/bsna_$(1)

ifeq ($(CHECKS_FROM),signoff)
  CHECKS_SLICE_V    ?= $(call checks_signoff,slice)/layout/final.v
  CHECKS_XBAR_V     ?= $(call checks_signoff,xbar)/layout/final.v
  CHECKS_TOP_V      ?= $(call checks_signoff,top)/layout/final.v
  CHECKS_SLICE_SPEF ?= $(call checks_signoff,slice)/parasitics/{corner}.spef
  CHECKS_XBAR_SPEF  ?= $(call checks_signoff,xbar)/parasitics/{corner}.spef
  CHECKS_TOP_SPEF   ?= $(call checks_signoff,top)/parasitics/{corner}.spef
else ifeq ($(CHECKS_FROM),orfs)
  CHECKS_SLICE_V    ?= $(call checks_results,slice)/$(CHECKS_STAGE).v
  CHECKS_XBAR_V     ?= $(call checks_results,xbar)/$(CHECKS_STAGE).v
  CHECKS_TOP_V      ?= $(call checks_results,top)/$(CHECKS_STAGE).v
  CHECKS_SLICE_SPEF ?= $(call checks_results,slice)/$(CHECKS_STAGE).spef
  CHECKS_XBAR_SPEF  ?= $(call checks_results,xbar)/$(CHECKS_STAGE).spef
  CHECKS_TOP_SPEF   ?= $(call checks_results,top)/$(CHECKS_STAGE).spef
else
  $(error CHECKS_FROM is '$(CHECKS_FROM)': use orfs or signoff)
endif

CHECKS_SDC       ?= $(ROOT)/flow/top/bsna_top.sdc

# Liberty files of one corner (SS, FF or TT): the three flavours of the kit
# and the SRAM, whose view is typical only.
CHECKS_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
checks_libs       = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
                      $(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
                    $(CHECKS_LIB_DIR)/$(CHECKS_SRAM).lib

# One sta session at one corner: $(call checks_sta,corner,script,output,log)
checks_sta        = CHECKS_CORNER=$(1) CHECKS_LIBS='$(strip $(call checks_libs,$(1)))' \
                    CHECKS_SLICE_V='$(CHECKS_SLICE_V)' CHECKS_XBAR_V='$(CHECKS_XBAR_V)' \
                    CHECKS_TOP_V='$(CHECKS_TOP_V)' CHECKS_SLICE_SPEF='$(CHECKS_SLICE_SPEF)' \
                    CHECKS_XBAR_SPEF='$(CHECKS_XBAR_SPEF)' CHECKS_TOP_SPEF='$(CHECKS_TOP_SPEF)' \
                    CHECKS_SDC='$(CHECKS_SDC)' CHECKS_INSTANCES='$(CHECKS_INSTANCES)' CHECKS_SRAM=$(CHECKS_SRAM) \
                    CHECKS_OUT=$(3) \
                    timeout $(CHECKS_TIMEOUT) $(STA) -no_init -no_splash -threads 1 -exit $(CHECKS_DIR)/$(2) \
                    > $(4) 2>&1; $(call checks_status,$(2),$(4))

# Stops the recipe on a failed session: $(call checks_status,script,log)
checks_status     = status=$$?; \
                    if [ $$status -eq 124 ]; then \
                      echo "checks: $(1) timed out after $(CHECKS_TIMEOUT) s, log $(2)"; exit 1; \
                    elif [ $$status -ne 0 ]; then \
                      grep -E 'Error|ERROR' $(2) | tail -5; \
                      echo "checks: $(1) failed with status $$status, log $(2)"; exit 1; \
                    fi

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Every mode at the slow, typical and fast corners, one sta session each. The
# sessions run side by side, one thread each, at most CHECKS_THREADS.
FLAT_MODES       ?= func shift
FLAT_CORNERS     ?= SS TT FF
FLAT_DIR         := $(CHECKS_BUILD)/flat
FLAT_SESSIONS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).tsv))

$(FLAT_DIR)/%.tsv: FORCE
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@echo "flat-timing: $(word 1,$(subst _, ,$*)) at $(word 2,$(subst _, ,$*))"
	@SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  $(call checks_sta,$(word 2,$(subst _, ,$*)),flat_timing.tcl,$@,$(FLAT_DIR)/$*.log)

flat-sessions: $(FLAT_SESSIONS)

flat-timing:
	@rm -f $(FLAT_SESSIONS)
	@$(MAKE) --no-print-directory -j$(CHECKS_THREADS) flat-sessions
	$(PYTHON) $(CHECKS_DIR)/flat_table.py --folder $(FLAT_DIR) --modes '$(FLAT_MODES)' \
	  --corners '$(FLAT_CORNERS)' --instances '$(CHECKS_INSTANCES)' \
	  --report $(CHECKS_BUILD)/flat_timing.rpt --csv $(CHECKS_BUILD)/flat_timing.csv

# ----------------------------------------------------------------------------
# Budget revision
# ----------------------------------------------------------------------------

# Each side's time on the worst flat path of every port group and
# instance, func mode at SS, and the delays that balance the sides
# (specification, section 5.5).
BUDGET_DIR       := $(CHECKS_BUILD)/budgets

budget-sides:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/sides.tsv
	@SIGNOFF_MODE=func $(call checks_sta,SS,budget_sides.tcl,$(BUDGET_DIR)/sides.tsv,$(BUDGET_DIR)/sides.log)
	$(PYTHON) $(CHECKS_DIR)/budget_revision.py --sides $(BUDGET_DIR)/sides.tsv \
	  | tee $(BUDGET_DIR)/revision.rpt

# ----------------------------------------------------------------------------
# Clock insertion, skew and slew
# ----------------------------------------------------------------------------

# Arrivals at the slow corner, clock-pin slew at the typical one, both flat
# from the clk port in func mode.
CLOCK_DIR        := $(CHECKS_BUILD)/clock

$(CLOCK_DIR)/%.tsv: FORCE
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	@echo "clock-report: arrivals at $*"
	@SIGNOFF_MODE=func $(call checks_sta,$*,clock_report.tcl,$@,$(CLOCK_DIR)/$*.log)

# The table on the bad inputs of tests/cases first: each must exit non-zero
# with its own failure line, so that a table that passes or crashes on
# them stops the report.
CLOCK_CASES      := $(CHECKS_BUILD)/clock_cases
CLOCK_CASE_DIR   := $(ROOT)/tests/cases
define CLOCK_CASE_EXPECT
	$(PYTHON) $(CHECKS_DIR)/clock_table.py --slow $(CLOCK_CASE_DIR)/$(2) --slow-corner SS \
	  --typical $(CLOCK_CASE_DIR)/$(3) --typical-corner TT --instances 'u_slice0 u_slice1 u_slice2 u_slice3 u_xbar' \
	  --report $(CLOCK_CASES)/$(1).rpt --csv $(CLOCK_CASES)/$(1).csv > $(CLOCK_CASES)/$(1).log 2>&1; status=$$?; \
	grep '^clock-report:' $(CLOCK_CASES)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -Eq '$(4)' $(CLOCK_CASES)/$(1).log || \
	   ! grep -Eq '$(or $(5),.)' $(CLOCK_CASES)/$(1).log; then \
	    echo "case $(1): the clock table did not fail as expected (exit $$status)"; exit 1; \
	fi; \
	echo "case $(1): failed as expected"
endef

.PHONY: clock-report-cases
clock-report-cases:
	@mkdir -p $(CLOCK_CASES)
	@$(call CLOCK_CASE_EXPECT,slice_spread,clock_slice_spread.tsv,clock_typical.tsv,^clock-report: missed late spread inside u_slice2.*26.0 ps,^clock-report: 1 of )
	@$(call CLOCK_CASE_EXPECT,top_mean,clock_top_mean.tsv,clock_typical.tsv,^clock-report: missed late means of the slices.*16.0 ps,^clock-report: 1 of )
	@$(call CLOCK_CASE_EXPECT,unparsed_line,clock_unparsed_line.tsv,clock_typical.tsv,^clock-report: .*line 17: unparsed line)
	@$(call CLOCK_CASE_EXPECT,no_xbar,clock_no_xbar.tsv,clock_no_xbar_typical.tsv,^clock-report: no clock pin of clk in u_xbar$$)

clock-report: clock-report-cases
	@rm -f $(CLOCK_DIR)/SS.tsv $(CLOCK_DIR)/TT.tsv
	@$(MAKE) --no-print-directory -j2 $(CLOCK_DIR)/SS.tsv $(CLOCK_DIR)/TT.tsv
	$(PYTHON) $(CHECKS_DIR)/clock_table.py --slow $(CLOCK_DIR)/SS.tsv --slow-corner SS \
	  --typical $(CLOCK_DIR)/TT.tsv --typical-corner TT --instances '$(CHECKS_INSTANCES)' \
	  --report $(CHECKS_BUILD)/clock_report.rpt --csv $(CHECKS_BUILD)/clock_report.csv

# ----------------------------------------------------------------------------
# SLVT share, utilization, channels and latency
# ----------------------------------------------------------------------------

# Each level's routed database; CHECKS_STAGE=3_place reads the placed ones.
ifeq ($(CHECKS_FROM),signoff)
  CHECKS_SLICE_ODB ?= $(call checks_signoff,slice)/layout/final.odb
  CHECKS_XBAR_ODB  ?= $(call checks_signoff,xbar)/layout/final.odb
  CHECKS_TOP_ODB   ?= $(call checks_signoff,top)/layout/final.odb
else
  CHECKS_SLICE_ODB ?= $(call checks_results,slice)/$(CHECKS_STAGE).odb
  CHECKS_XBAR_ODB  ?= $(call checks_results,xbar)/$(CHECKS_STAGE).odb
  CHECKS_TOP_ODB   ?= $(call checks_results,top)/$(CHECKS_STAGE).odb
endif

# The latency comes from a fresh workload run of the top-level testbench.
LATENCY_LOG      ?= $(SIM_DIR)/test-workload.log
LEVEL_DIR        := $(CHECKS_BUILD)/level

$(LEVEL_DIR)/%.tsv: FORCE
	@mkdir -p $(LEVEL_DIR)
	@rm -f $@
	@echo "level-report: $* from $(CHECKS_$(shell echo $* | tr a-z A-Z)_ODB)"
	@CHECKS_LEVEL=$* CHECKS_ODB='$(CHECKS_$(shell echo $* | tr a-z A-Z)_ODB)' CHECKS_OUT=$@ \
	  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit $(CHECKS_DIR)/level_report.tcl \
	  > $(LEVEL_DIR)/$*.log 2>&1; $(call checks_status,level_report.tcl,$(LEVEL_DIR)/$*.log)

level-report:
	@rm -f $(LEVEL_DIR)/slice.tsv $(LEVEL_DIR)/xbar.tsv $(LEVEL_DIR)/top.tsv
	@$(MAKE) --no-print-directory sim-one RUN=test=workload
	@$(MAKE) --no-print-directory -j3 $(LEVEL_DIR)/slice.tsv $(LEVEL_DIR)/xbar.tsv $(LEVEL_DIR)/top.tsv
	$(PYTHON) $(CHECKS_DIR)/level_table.py --folder $(LEVEL_DIR) --latency-log $(LATENCY_LOG) \
	  --instances '$(CHECKS_INSTANCES)' \
	  --report $(CHECKS_BUILD)/level_report.rpt --csv $(CHECKS_BUILD)/level_report.csv

# ----------------------------------------------------------------------------
# All three
# ----------------------------------------------------------------------------

# Each check runs and reports even when one before it failed.
checks:
	@failed=0; \
	for target in flat-timing clock-report level-report; do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks: $$failed of 3 checks failed"; exit 1; fi

# ----------------------------------------------------------------------------
# SRAM power per instance
# ----------------------------------------------------------------------------

# From the power table of the slice's last whole sign-off run: each of its
# eight SRAM instances against 3 mW, and its own power with the slice
# configuration's power.macro_mw added against the 3 mW that static IR
# assumes. The bad inputs of tests/cases come first: a table with one
# instance at 1.2 mW and one with an instance at 3.2 mW must each fail with
# its own line.
SRAM_POWER_TABLE ?= $(call checks_signoff,slice)/power/instances.tsv
SRAM_POWER_CASES := $(CHECKS_BUILD)/sram_power_cases
define SRAM_POWER_CASE_EXPECT
	$(PYTHON) $(CHECKS_DIR)/sram_power.py --table $(ROOT)/tests/cases/$(2) --master $(CHECKS_SRAM) \
	  --expect 8 --config signoff/bsna_slice.toml --report $(SRAM_POWER_CASES)/$(1).rpt \
	  --csv $(SRAM_POWER_CASES)/$(1).csv > $(SRAM_POWER_CASES)/$(1).log 2>&1; status=$$?; \
	grep '^sram-power:' $(SRAM_POWER_CASES)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -Eq '$(3)' $(SRAM_POWER_CASES)/$(1).log; then \
	  echo "case $(1): sram_power.py did not fail as expected (exit $$status)"; exit 1; \
	fi; echo "case $(1): failed as expected"
endef

.PHONY: sram-power-cases sram-power
sram-power-cases:
	@rm -rf $(SRAM_POWER_CASES); mkdir -p $(SRAM_POWER_CASES)
	@$(call SRAM_POWER_CASE_EXPECT,low,sram_power_low.tsv,^sram-power: 1 SRAM instances count less than 3.0 mW)
	@$(call SRAM_POWER_CASE_EXPECT,over,sram_power_over.tsv,^sram-power: 1 SRAM instances over 3.0 mW)

sram-power: sram-power-cases
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) $(CHECKS_DIR)/sram_power.py --table $(SRAM_POWER_TABLE) --master $(CHECKS_SRAM) \
	  --expect 8 --config signoff/bsna_slice.toml \
	  --report $(CHECKS_BUILD)/sram_power.rpt --csv $(CHECKS_BUILD)/sram_power.csv

# ----------------------------------------------------------------------------
# Flow timing of a routed level, as its ECO loads it
# ----------------------------------------------------------------------------

# AGREE_LEVEL=slice, xbar or top, AGREE_ORDER=spef_first (the ECO's order)
# or sdc_first (the order before), on the level's final database. The worst
# paths per corner go to the log, for comparison with sign-off's.
# AGREE_MODE=flow (default) reads the SDC as the flow and its ECO read it,
# with scan_en and test_mode free; func or shift reads it in sign-off's
# mode, with their case analysis, for a figure like sign-off's.
AGREE_LEVEL ?= slice
AGREE_ORDER ?= spef_first
AGREE_MODE  ?= flow
AGREE_CONFIG_slice = $(ROOT)/flow/slice/config.mk
AGREE_CONFIG_xbar  = $(ROOT)/flow/xbar/layout.mk
AGREE_CONFIG_top   = $(ROOT)/flow/top/layout.mk
AGREE_SDC_slice    = $(ROOT)/flow/slice/bsna_slice.sdc
AGREE_SDC_xbar     = $(ROOT)/flow/xbar/bsna_xbar.sdc
AGREE_SDC_top      = $(ROOT)/flow/top/bsna_top.sdc
ifeq ($(AGREE_CONFIG_$(AGREE_LEVEL)),)
  $(error AGREE_LEVEL is '$(AGREE_LEVEL)': use slice, xbar or top)
endif
ifeq ($(filter $(AGREE_MODE),flow func shift),)
  $(error AGREE_MODE is '$(AGREE_MODE)': use flow, func or shift)
endif
AGREE_ENV_flow  =
AGREE_ENV_func  = SIGNOFF_MODE=func
AGREE_ENV_shift = SIGNOFF_MODE=shift
.PHONY: eco-agreement
eco-agreement:
	$(AGREE_ENV_$(AGREE_MODE)) $(ORFS_LAYOUT) DESIGN_CONFIG=$(AGREE_CONFIG_$(AGREE_LEVEL)) \
	    WORK_HOME=$(BUILD)/$(AGREE_LEVEL) run RUN_SCRIPT=$(CHECKS_DIR)/eco_agreement.tcl \
	    RUN_LOG_NAME_STEM=agree_$(AGREE_ORDER)_$(AGREE_MODE) \
	    AGREE_ODB=$(call checks_results,$(AGREE_LEVEL))/6_final.odb AGREE_ORDER=$(AGREE_ORDER) \
	    AGREE_OUT=$(CHECKS_BUILD)/agree_$(AGREE_LEVEL)_$(AGREE_MODE) BSNA_SDC_FILE=$(AGREE_SDC_$(AGREE_LEVEL))
