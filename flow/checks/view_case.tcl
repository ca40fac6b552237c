# ============================================================================
# view_case.tcl
# Liberty views of tests/cases/view_two_flop.v for make view-arcs-cases
# ============================================================================

# Writes the case's view as flow/top/write_views.tcl does, with the clocks
# in VIEW_CLOCKS only (clk alone, as the script did before it created
# ring_clk, or both), so that view_arcs.py is seen to fail on the first.

read_liberty $::env(VIEW_CASE_LIB)
read_verilog $::env(VIEW_CASE_NETLIST)
link_design view_two_flop
foreach {clock period} $::env(VIEW_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
}
write_timing_model -library_name view_two_flop -cell_name view_two_flop $::env(VIEW_CASE_OUT)
