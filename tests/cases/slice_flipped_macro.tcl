# ============================================================================
# slice_flipped_macro.tcl
# Placed slice with its lane 0 even SRAM unflipped
# ============================================================================

# Writes a bad input for flow/common/check_floorplan.tcl, which must fail
# on it. Run through ORFS 'make run' with CASE_ODB (a placed slice) and
# CASE_OUT (the database to write under build/).

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {g_lane\\?\[0\\?\].*u_sram_even} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
    }
}
write_db $::env(CASE_OUT)
