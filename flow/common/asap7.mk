# ============================================================================
# asap7.mk
# ORFS settings shared by every level, by stage
# ============================================================================

# Included by each level's config.mk, ahead of the platform's config.mk, so
# kit lists are referenced with recursive (=) assignments only.

FLOW_COMMON          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BSNA_ROOT            := $(abspath $(FLOW_COMMON)/../..)

export PLATFORM       = asap7
export BSNA_ROOT

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

SRAM_NAME             = fakeregfile_128x64
SRAM_LEF              = $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_NAME).lef
SRAM_LIB              = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM_NAME).lib

export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)

# The fakeregfile ships no layout, so the GDS merge must accept its empty cell.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners and threshold voltages
# ----------------------------------------------------------------------------

# LVT gives the flops and the clock buffers; SLVT stays below 28% of the cells.
export ASAP7_USE_VT   = LVT RVT SLVT

# The platform's default corner is the fast one: synthesise at the slow one.
export CORNER         = WC

# The stock flow repairs one corner unless given both, each with the SRAM view.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang

# Without the stock FAx1/HAxp5 adder map and with ABC's own delay script
# only, the adders are built from LVT gates and meet the period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# Metrics reports cost half a minute a stage; the project reports timing itself.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the SDC is read again once the tree is
# built, and timing is repaired there (post_cts.tcl) instead of by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl

# Hold inside a partition reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN      = 10
