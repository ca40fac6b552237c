# ============================================================================
# pdn_check.tcl
# Slice grid check: straps over every SRAM, supplies connected
# ============================================================================

# Sourced as POST_PDN_TCL.

source $::env(BSNA_FLOORPLAN)

set master [dict get $floorplan sram_master]
set block  [ord::get_db_block]

# straps over every SRAM
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set crossing 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
                    continue
                }
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                        && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
                    incr crossing
                }
            }
        }
        if {$crossing < 2} {
            utl::error FLW 9401 "pdn: [$inst getName] is crossed by $crossing $net_name straps on M5"
        }
    }
}

# Grid connectivity. Cells are not legalized yet (the SRAM mask ties sit
# where repair_tie_fanout left them), so only placed rows and macros count.
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
