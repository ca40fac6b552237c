# ============================================================================
# slice.mk
# Aligner slice: synthesis, floorplan, placement and CI flow
# ============================================================================

ifeq ($(origin ORFS),undefined)
  include $(ROOT)/flow/common/orfs.mk
endif
include $(ROOT)/flow/slice/rtl.mk

SLICE_BUILD     := $(BUILD)/slice
SLICE_CONFIG    := $(ROOT)/flow/slice/config.mk
SLICE_RESULTS   := $(SLICE_BUILD)/results/asap7/bsna_slice/base
SLICE_LOGS      := $(SLICE_BUILD)/logs/asap7/bsna_slice/base
SLICE_STAMPS    := $(SLICE_BUILD)/stamps
SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan
SLICE_ORFS       = $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD)
SLICE_LAYOUT     = $(ORFS_LAYOUT) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD)
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_place.odb

.PHONY: slice-floorplan-files slice-synth slice-floorplan slice-place slice-ci slice-timing

# ----------------------------------------------------------------------------
# Stage inputs, relative to the checkout
# ----------------------------------------------------------------------------

SLICE_SETTINGS   = flow/common/asap7.mk flow/common/orfs.mk flow/slice/config.mk flow/slice/rtl.mk
SLICE_SYNTH_IN   = $(SLICE_SETTINGS) $(addprefix rtl/,$(SLICE_RTL_FILES)) flow/slice/bsna_slice.sdc
SLICE_FPLAN_IN   = $(SLICE_SETTINGS) flow/floorplan/floorplan.py flow/floorplan/geometry.py flow/floorplan/slice.py \
                   flow/slice/pins.tcl flow/slice/macros.tcl flow/slice/pdn.tcl flow/slice/pdn_check.tcl \
                   flow/common/scan_swap.tcl
SLICE_PLACE_IN   = $(SLICE_SETTINGS) flow/common/scan_stitch.tcl

$(SLICE_STAMPS)/%.sha: FORCE
	@$(STAMP) $@ $(SLICE_$(shell echo $* | tr a-z A-Z)_IN)

# ----------------------------------------------------------------------------
# Floorplan fragments
# ----------------------------------------------------------------------------

$(SLICE_FLOORPLAN)/floorplan.mk: $(SLICE_STAMPS)/fplan.sha
	$(PYTHON) flow/floorplan/floorplan.py slice $(SLICE_FLOORPLAN)
	@touch $@

slice-floorplan-files: $(SLICE_FLOORPLAN)/floorplan.mk

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.sha | $(SLICE_FLOORPLAN)/floorplan.mk
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/fplan.sha
	$(SLICE_LAYOUT) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.sha
	$(SLICE_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Timing of a stage's database at the slow corner: STAGE=3_3_place_gp or 3_place
STAGE ?= 3_place
slice-timing: $(SLICE_RESULTS)/$(STAGE).odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(STAGE) REPORT_ODB=$(SLICE_RESULTS)/$(STAGE).odb

# CI: the flow through global placement, then the constraint, macro and
# supply checks and the floorplan targets; any failure stops the build.
CI_SDC ?= $(ROOT)/flow/slice/bsna_slice.sdc
slice-ci: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_checks CI_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb CI_SDC=$(CI_SDC)
	$(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb
