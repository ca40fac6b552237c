# ============================================================================
# xbar.mk
# Crossbar: synthesis, floorplan, placement, congestion and CI flow
# ============================================================================

ifeq ($(origin ORFS),undefined)
  include $(ROOT)/flow/common/orfs.mk
endif
include $(ROOT)/flow/xbar/rtl.mk

XBAR_BUILD      := $(BUILD)/xbar
XBAR_CONFIG     := $(ROOT)/flow/xbar/config.mk
XBAR_RESULTS    := $(XBAR_BUILD)/results/asap7/bsna_xbar/base
XBAR_STAMPS     := $(XBAR_BUILD)/stamps
XBAR_FLOORPLAN  := $(XBAR_BUILD)/floorplan
XBAR_SYNTH_V    := $(XBAR_RESULTS)/1_2_yosys.v
XBAR_THREADS    ?= $(THREADS)
XBAR_ORFS        = $(ORFS) NUM_CORES=$(XBAR_THREADS) DESIGN_CONFIG=$(XBAR_CONFIG) WORK_HOME=$(XBAR_BUILD)

.PHONY: xbar-floorplan-files xbar-synth xbar-floorplan xbar-place xbar-congestion xbar-ci xbar-timing

# ----------------------------------------------------------------------------
# Stage inputs, relative to the checkout
# ----------------------------------------------------------------------------

XBAR_SETTINGS   = flow/common/asap7.mk flow/common/orfs.mk flow/xbar/config.mk flow/xbar/rtl.mk
XBAR_SYNTH_IN   = $(XBAR_SETTINGS) $(addprefix rtl/,$(XBAR_RTL_FILES)) flow/xbar/bsna_xbar.sdc
XBAR_FPLAN_IN   = $(XBAR_SETTINGS) flow/floorplan/floorplan.py flow/floorplan/geometry.py \
                  flow/floorplan/xbar.py flow/xbar/pins.tcl flow/xbar/pdn.tcl \
                  flow/common/scan_swap.tcl
XBAR_PLACE_IN   = $(XBAR_SETTINGS) flow/common/scan_stitch.tcl

$(XBAR_STAMPS)/%.sha: FORCE
	@$(STAMP) $@ $(XBAR_$(shell echo $* | tr a-z A-Z)_IN)

# ----------------------------------------------------------------------------
# Floorplan fragments
# ----------------------------------------------------------------------------

$(XBAR_FLOORPLAN)/floorplan.mk: $(XBAR_STAMPS)/fplan.sha
	$(PYTHON) flow/floorplan/floorplan.py xbar $(XBAR_FLOORPLAN)

xbar-floorplan-files: $(XBAR_FLOORPLAN)/floorplan.mk

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(XBAR_RESULTS)/1_synth.odb: $(XBAR_STAMPS)/synth.sha $(XBAR_FLOORPLAN)/floorplan.mk
	$(XBAR_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(XBAR_RESULTS)/2_floorplan.odb: $(XBAR_RESULTS)/1_synth.odb $(XBAR_STAMPS)/fplan.sha
	$(XBAR_ORFS) do-floorplan

$(XBAR_RESULTS)/3_3_place_gp.odb: $(XBAR_RESULTS)/2_floorplan.odb $(XBAR_STAMPS)/place.sha
	$(XBAR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(XBAR_RESULTS)/3_place.odb: $(XBAR_RESULTS)/3_3_place_gp.odb
	$(XBAR_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

xbar-synth: $(XBAR_RESULTS)/1_synth.odb
xbar-floorplan: $(XBAR_RESULTS)/2_floorplan.odb
xbar-place: $(XBAR_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Global route and congestion map of the placed crossbar
# ----------------------------------------------------------------------------

xbar-congestion: $(XBAR_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(XBAR_ORFS) run RUN_SCRIPT=$(ROOT)/flow/xbar/congestion.tcl \
	    RUN_LOG_NAME_STEM=congestion CONGESTION_DIR=$(XBAR_BUILD)/congestion \
	    OR_ARGS=-gui

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Slack, paths, area and Vt mix of a stage: STAGE=3_3_place_gp or 3_place,
# MODE=func, shift or flow
STAGE ?= 3_place
MODE  ?= func
xbar-timing: $(XBAR_RESULTS)/$(STAGE).odb
	$(XBAR_ORFS) run RUN_SCRIPT=$(ROOT)/flow/xbar/report.tcl \
	    RUN_LOG_NAME_STEM=report_$(STAGE)_$(MODE) REPORT_ODB=$(XBAR_RESULTS)/$(STAGE).odb \
	    REPORT_SDC=$(ROOT)/flow/xbar/bsna_xbar.sdc REPORT_MODE=$(MODE)

# CI: the flow through global placement, then the constraint, supply and
# floorplan checks; any failure stops the build.
XBAR_CI_SDC ?= $(ROOT)/flow/xbar/bsna_xbar.sdc
xbar-ci: $(XBAR_RESULTS)/3_3_place_gp.odb
	$(XBAR_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_checks CI_ODB=$(XBAR_RESULTS)/3_3_place_gp.odb CI_SDC=$(XBAR_CI_SDC)
	$(XBAR_ORFS) run RUN_SCRIPT=$(ROOT)/flow/xbar/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(XBAR_RESULTS)/3_3_place_gp.odb
