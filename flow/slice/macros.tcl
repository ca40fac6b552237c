# ============================================================================
# macros.tcl
# SRAM placement by lane column
# ============================================================================

# Sourced as MACRO_PLACEMENT_TCL. Each SRAM is found by its master and takes
# the slot of its lane and bank from floorplan.tcl. place_macro locks it, so
# the stock macro placer has nothing left to move.

source $::env(BSNA_FLOORPLAN)

set block   [ord::get_db_block]
set master  [dict get $floorplan sram_master]
set pattern $::env(SLICE_SRAM_PATTERN)

# instances by lane and bank
set srams {}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
        continue
    }
    set name [$inst getName]
    if {![regexp $pattern $name -> lane bank]} {
        utl::error FLW 9301 "macros: SRAM $name does not match SLICE_SRAM_PATTERN"
    }
    if {[dict exists $srams $lane $bank]} {
        utl::error FLW 9302 "macros: two SRAMs for lane $lane, bank $bank"
    }
    dict set srams $lane $bank $name
    incr count
}

set slots [dict get $floorplan srams]
if {[llength $slots] != $count} {
    utl::error FLW 9303 "macros: [llength $slots] slots for $count SRAMs"
}

# slots
foreach slot $slots {
    set lane   [dict get $slot lane]
    set bank   [dict get $slot bank]
    set x      [dict get $slot x]
    set y      [dict get $slot y]
    set orient [dict get $slot orient]
    if {![dict exists $srams $lane $bank]} {
        utl::error FLW 9304 "macros: no SRAM for lane $lane, bank $bank"
    }
    set name [dict get $srams $lane $bank]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

utl::info FLW 9305 "macros: [llength $slots] SRAMs placed in their lane columns"
