# ============================================================================
# config.mk
# ORFS configuration of the top, with the slices and crossbar hardened
# ============================================================================

TOP_FLOW              := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(TOP_FLOW)/../common/asap7.mk

export DESIGN_NAME     = bsna_top
export DESIGN_NICKNAME = bsna_top
export WORK_HOME      ?= $(BSNA_ROOT)/build/top

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

# Abstracts written by flow/top/write_views.tcl from each block's database,
# one corner a session (mk/top.mk, top-abstracts).
TOP_VIEWS             ?= $(WORK_HOME)/views
TOP_BLOCKS             = bsna_slice bsna_xbar

export ADDITIONAL_LEFS += $(foreach block,$(TOP_BLOCKS),$(TOP_VIEWS)/$(block).lef)
export ADDITIONAL_LIBS += $(foreach block,$(TOP_BLOCKS),$(TOP_VIEWS)/$(block)_slow.lib)
export SLOW_LIB_FILES  += $(foreach block,$(TOP_BLOCKS),$(TOP_VIEWS)/$(block)_slow.lib)
export FAST_LIB_FILES  += $(foreach block,$(TOP_BLOCKS),$(TOP_VIEWS)/$(block)_fast.lib)

# the kit and SRAM views alone, which the blocks' own views are timed with
export VIEW_SLOW_LIBS  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export VIEW_FAST_LIBS  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export VIEW_TYPICAL_LIBS = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

include $(TOP_FLOW)/rtl.mk
export VERILOG_FILES    = $(addprefix $(BSNA_ROOT)/rtl/,$(TOP_RTL_FILES))

export SDC_FILE               = $(TOP_FLOW)/bsna_top.sdc
export BSNA_SDC_FILE          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 889

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA, CORE_AREA, the block halo and BSNA_FLOORPLAN come from
# flow/floorplan/floorplan.py, which mk/top.mk runs first.
TOP_FLOORPLAN_MK       = $(WORK_HOME)/floorplan/floorplan.mk
ifeq ($(wildcard $(TOP_FLOORPLAN_MK)),)
  $(error $(TOP_FLOORPLAN_MK) is missing: run make top-floorplan-files first)
endif
include $(TOP_FLOORPLAN_MK)

# The crossbar's pin placer reads the top's plan just the same.
export FOOTPRINT_TCL       = $(BSNA_ROOT)/flow/xbar/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/regions.tcl

# Signals use M1 to M7, and M8 and M9 carry the supply mesh.
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.40

# Ports are buffered after global placement, by post_global_place.tcl.
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl

# Bits 48 to 59 are the top's clk chains and bit 60 the ring node's.
export SCAN_CHAINS       = 13
export SCAN_PORT_BASE    = 48
export SCAN_MAX_LENGTH   = 350
export SCAN_CLOCK_CHAINS = ring_clk 60
# The slice row separates the north strip from the units below it, and no
# chain crosses it.
export SCAN_BANDS        = 77.0
export SCAN_BIN_UM       = 10.0

# Regions guide global placement and are released before legalization.
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW)/release_regions.tcl
