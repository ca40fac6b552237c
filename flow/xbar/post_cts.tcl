# ============================================================================
# post_cts.tcl
# Crossbar port budgets on the built tree, then repair
# ============================================================================

# Sourced as POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING set. The SDC is read
# again once the tree exists, so at_mean_arrival gives every port delay a
# reference pin at the mean register arrival. ORFS unsets SDC_FILE by this
# stage, so the path comes as BSNA_SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(BSNA_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
