# ============================================================================
# config.mk
# ORFS configuration of the crossbar
# ============================================================================

XBAR_FLOW             := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(XBAR_FLOW)/../common/asap7.mk

export DESIGN_NAME     = bsna_xbar
export DESIGN_NICKNAME = bsna_xbar
export WORK_HOME      ?= $(BSNA_ROOT)/build/xbar

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

include $(XBAR_FLOW)/rtl.mk
export VERILOG_FILES   = $(addprefix $(BSNA_ROOT)/rtl/,$(XBAR_RTL_FILES))

export SDC_FILE               = $(XBAR_FLOW)/bsna_xbar.sdc
export BSNA_SDC_FILE          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 889

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA, CORE_AREA and BSNA_FLOORPLAN come from
# flow/floorplan/floorplan.py, which mk/xbar.mk runs first.
XBAR_FLOORPLAN_MK      = $(WORK_HOME)/floorplan/floorplan.mk
ifeq ($(wildcard $(XBAR_FLOORPLAN_MK)),)
  $(error $(XBAR_FLOORPLAN_MK) is missing: run make xbar-floorplan-files first)
endif
include $(XBAR_FLOORPLAN_MK)

export FOOTPRINT_TCL      = $(XBAR_FLOW)/pins.tcl
export PDN_TCL            = $(XBAR_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# Signals use M1 to M6, and M6 carries most of the lanes across the core.
export MAX_ROUTING_LAYER  = M6

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

# The lanes are wire-bound rather than cell-bound, so cells are spread
# over the whole core at about the final utilization.
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

export SCAN_CHAINS       = 8
export SCAN_PORT_BASE    = 0
export SCAN_MAX_LENGTH   = 350

# scan_in and scan_out get a buffer at the pin, like every switching port
export SCAN_PORT_BUFFERS = 1
