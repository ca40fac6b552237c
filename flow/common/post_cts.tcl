# ============================================================================
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# ============================================================================

# Sourced as POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING set. The level's SDC
# is read again once the tree exists, so at_mean_arrival gives the port
# delays a reference pin at the mean register arrival. ORFS unsets SDC_FILE
# by this stage, so the path comes as BSNA_SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(BSNA_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM clock pins stay on the tree built here for now; moving them from the
# macro tree to the register tree is a step of its own after this one.
