# ============================================================================
# rtl.mk
# Source files of the crossbar, in elaboration order
# ============================================================================

XBAR_RTL_FILES = bsna_pkg.sv \
                 bsna_clock_gate.sv \
                 bsna_xbar.sv
