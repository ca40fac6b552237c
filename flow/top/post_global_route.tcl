# ============================================================================
# post_global_route.tcl
# Repair on global-route parasitics, hold with delay cells
# ============================================================================

# Sourced as POST_GLOBAL_ROUTE_TCL with SKIP_INCREMENTAL_REPAIR set, in
# place of the stock repair. The lane inputs and the paths between the
# levels need hold delay on thousands of endpoints, which the stock repair
# gives as BUFx2 cells until it reaches the resizer's limit of a fifth of
# the instances. The kit's HB delay cells, which the platform bars, go in
# first, and the limit is raised to 40%.

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -max_buffer_percent 40
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 40

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
