# ============================================================================
# macros.tcl
# Place the slices and the crossbar at their planned slots
# ============================================================================

source $::env(BSNA_FLOORPLAN)

set block [ord::get_db_block]

foreach slot [dict get $floorplan blocks] {
    set name [dict get $slot name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macros.tcl: the plan names block $name, which is not in [$block getName]"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $slot master]} {
        error "macros.tcl: $name is a $master, the plan expects [dict get $slot master]"
    }

    # The plan has already put the origin on the top's track grid.
    place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
        -orientation [dict get $slot orient] -exact
    $inst setPlacementStatus FIRM
}

# Every block instance must have had a slot.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        set master [[$inst getMaster] getName]
        if {$master in {bsna_slice bsna_xbar}} {
            error "macros.tcl: block [$inst getName] has no slot in the plan"
        }
    }
}
