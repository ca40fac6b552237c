# ============================================================================
# layout.mk
# Crossbar settings from the clock tree to GDS
# ============================================================================

# The stages up to placement read config.mk alone, so a change here reruns
# the flow from the clock tree on, not from synthesis.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT clock buffers, as the flops. The 256 map flops sit behind the one
# clock gate (bsna_clock_gate) and get a subtree of their own under it.
export CTS_BUF_LIST       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL        = $(XBAR_FLOW)/pre_cts.tcl
export POST_CTS_TCL       = $(XBAR_FLOW)/post_cts.tcl

export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Repair after global route aims 20% inside the slew and capacitance
# limits. Without it, nets of 40 loads across the core (the select fanout
# and the input registers' spread to the sixteen output lanes) came out
# at 380 ps against the Liberty limit of 320 ps once extracted.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
