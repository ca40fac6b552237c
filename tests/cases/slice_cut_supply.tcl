# ============================================================================
# slice_cut_supply.tcl
# Placed slice with one cell's VDD pin off its net
# ============================================================================

# Writes a bad input for the supply check of flow/common/ci_checks.tcl,
# which must fail on it. Run through ORFS 'make run' with CASE_ODB (a
# placed slice) and CASE_OUT (the database to write under build/).

read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL"} continue
    $pin disconnect
    puts "case: [$inst getName]/VDD disconnected"
    break
}
write_db $::env(CASE_OUT)
