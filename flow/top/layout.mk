# ============================================================================
# layout.mk
# Top settings from the clock tree to GDS
# ============================================================================

# The stages up to placement read config.mk alone, so a change here reruns
# the flow from the clock tree on, not from synthesis.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export TOP_FLOW TOP_VIEWS

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT clock buffers, as the flops. The blocks' clock pins are taken off the
# net before the tree is built and get trunks of their own after it.
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Leaf clusters of at most 12 registers within 20 um. The stock clusters
# stretch along the thin strips, and their long leaf nets slow the leaves.
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL        = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL       = $(TOP_FLOW)/post_cts.tcl

# Planned trunk delay before derate from the clk port to a block's clock
# pin (specification, Clock distribution), held as a ceiling.
export TOP_TRUNK_PS       = 280
export TOP_TRUNK_BUFFER   = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_DELAY    = HB4xp67_ASAP7_75t_L

export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Repair after the global route with delay cells for hold
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/post_global_route.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl

# The blocks' routed GDS are merged into the top's. A block that has not
# been routed yet has no GDS, and its cell is allowed to stay empty, so
# such a GDS is a trial and never a hand-off.
TOP_SLICE_GDS          = $(BSNA_ROOT)/build/slice/results/asap7/bsna_slice/base/6_final.gds
TOP_XBAR_GDS           = $(BSNA_ROOT)/build/xbar/results/asap7/bsna_xbar/base/6_final.gds
export ADDITIONAL_GDS += $(wildcard $(TOP_SLICE_GDS) $(TOP_XBAR_GDS))
export GDS_ALLOW_EMPTY = fake.*$(if $(wildcard $(TOP_SLICE_GDS)),,|bsna_slice)$(if $(wildcard $(TOP_XBAR_GDS)),,|bsna_xbar)
