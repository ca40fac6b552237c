# ============================================================================
# top.mk
# Top: block views, synthesis, floorplan and placement
# ============================================================================

ifeq ($(origin ORFS),undefined)
  include $(ROOT)/flow/common/orfs.mk
endif
include $(ROOT)/flow/top/rtl.mk

TOP_BUILD       := $(BUILD)/top
TOP_CONFIG      := $(ROOT)/flow/top/config.mk
TOP_RESULTS     := $(TOP_BUILD)/results/asap7/bsna_top/base
TOP_STAMPS      := $(TOP_BUILD)/stamps
TOP_FLOORPLAN   := $(TOP_BUILD)/floorplan
TOP_SYNTH_V     := $(TOP_RESULTS)/1_2_yosys.v
TOP_VIEWS       := $(TOP_BUILD)/views
TOP_THREADS     ?= $(THREADS)
TOP_ORFS         = $(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD)

.PHONY: top-floorplan-files top-abstracts top-synth top-floorplan top-place top-timing

# ----------------------------------------------------------------------------
# Stage inputs, relative to the checkout
# ----------------------------------------------------------------------------

TOP_SETTINGS    = flow/common/asap7.mk flow/common/orfs.mk flow/top/config.mk flow/top/rtl.mk
TOP_SYNTH_IN    = $(TOP_SETTINGS) $(addprefix rtl/,$(TOP_RTL_FILES)) flow/top/bsna_top.sdc
TOP_FPLAN_IN    = $(TOP_SETTINGS) flow/floorplan/floorplan.py flow/floorplan/geometry.py \
                  flow/floorplan/top.py flow/floorplan/slice.py flow/xbar/pins.tcl \
                  flow/top/macros.tcl flow/top/regions.tcl flow/top/pdn.tcl \
                  flow/common/scan_swap.tcl
TOP_PLACE_IN    = $(TOP_SETTINGS) flow/common/scan_stitch.tcl flow/top/post_global_place.tcl \
                  flow/top/release_regions.tcl

$(TOP_STAMPS)/%.sha: FORCE
	@$(STAMP) $@ $(TOP_$(shell echo $* | tr a-z A-Z)_IN)

# ----------------------------------------------------------------------------
# Floorplan fragments
# ----------------------------------------------------------------------------

$(TOP_FLOORPLAN)/floorplan.mk: $(TOP_STAMPS)/fplan.sha
	$(PYTHON) flow/floorplan/floorplan.py top $(TOP_FLOORPLAN)

top-floorplan-files: $(TOP_FLOORPLAN)/floorplan.mk

# ----------------------------------------------------------------------------
# Block views
# ----------------------------------------------------------------------------

# Each block's Liberty views and abstract come from its database at
# VIEW_STAGE, one corner a session. 3_place lets the top start before the
# blocks are routed; the hand-off uses 6_final.
VIEW_STAGE      ?= 3_place
VIEW_ODB_bsna_slice = $(BUILD)/slice/results/asap7/bsna_slice/base/$(VIEW_STAGE).odb
VIEW_ODB_bsna_xbar  = $(BUILD)/xbar/results/asap7/bsna_xbar/base/$(VIEW_STAGE).odb

VIEW_WRITE = for corner in slow fast typical; do \
                 $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/top/write_views.tcl \
                     RUN_LOG_NAME_STEM=views_$(1)_$$corner VIEW_DESIGN=$(1) VIEW_CORNER=$$corner \
                     VIEW_ODB=$(2) VIEW_DIR=$(TOP_VIEWS) || exit 1; \
             done

$(TOP_VIEWS)/bsna_slice.lef: $(VIEW_ODB_bsna_slice) $(TOP_FLOORPLAN)/floorplan.mk flow/top/write_views.tcl
	$(call VIEW_WRITE,bsna_slice,$(VIEW_ODB_bsna_slice))

$(TOP_VIEWS)/bsna_xbar.lef: $(VIEW_ODB_bsna_xbar) $(TOP_FLOORPLAN)/floorplan.mk flow/top/write_views.tcl
	$(call VIEW_WRITE,bsna_xbar,$(VIEW_ODB_bsna_xbar))

top-abstracts: $(TOP_VIEWS)/bsna_slice.lef $(TOP_VIEWS)/bsna_xbar.lef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha $(TOP_FLOORPLAN)/floorplan.mk \
                            $(TOP_VIEWS)/bsna_slice.lef $(TOP_VIEWS)/bsna_xbar.lef
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/fplan.sha
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slack, paths, area and Vt mix of a stage: STAGE=3_3_place_gp or 3_place,
# MODE=func, shift or flow
STAGE ?= 3_place
MODE  ?= func
top-timing: $(TOP_RESULTS)/$(STAGE).odb
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/xbar/report.tcl \
	    RUN_LOG_NAME_STEM=report_$(STAGE)_$(MODE) REPORT_ODB=$(TOP_RESULTS)/$(STAGE).odb \
	    REPORT_SDC=$(ROOT)/flow/top/bsna_top.sdc REPORT_MODE=$(MODE)

# ----------------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------------

.PHONY: layout-image
layout-image: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/layout_image.tcl \
	    RUN_LOG_NAME_STEM=layout_image IMAGE_ODB=$(TOP_RESULTS)/3_place.odb \
	    IMAGE_FILE=$(ROOT)/doc/images/top_place.png OR_ARGS=-gui
