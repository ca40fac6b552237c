# ============================================================================
# regions.tcl
# Scan swap, then placement regions of the top's own units
# ============================================================================

source $::env(BSNA_ROOT)/flow/common/scan_swap.tcl
source $::env(BSNA_FLOORPLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Global placement keeps every cell that is not in a region's group out of
# the region, so a unit's logic must join its registers' group. Registers
# are found by name, and logic by its loads below.
# Boxes whose registers post_global_place.tcl moves are no regions, and
# those registers join no group.
set moved_prefixes {}
foreach plan [dict get $floorplan regions] {
    if {[dict exists $plan placement] && [dict get $plan placement] eq "moved"} {
        lappend moved_prefixes {*}[dict get $plan prefixes]
        continue
    }
    set name   [dict get $plan name]
    lassign [dict get $plan box] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]

    set pattern "^([join [lmap prefix [dict get $plan prefixes] { string map {. \\.} $prefix }] |])"
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "regions.tcl: no instance matches the prefixes of $name"
    }
    utl::info FLW 9601 "region $name: $members registers"
}

# ----------------------------------------------------------------------------
# Logic of each unit
# ----------------------------------------------------------------------------

# A free cell whose loads all sit in one group joins it. Repeating this
# walks back through each register's input logic. Cells that feed a block,
# a port or two regions stay free.
proc load_group {inst} {
    set found ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
                continue
            }
            set group [[$load getInst] getGroup]
            if {$group eq "NULL"} {
                return ""
            }
            if {$found ne "" && [$group getName] ne [$found getName]} {
                return ""
            }
            set found $group
        }
    }
    return $found
}

set moved_pattern "^([join [lmap prefix $moved_prefixes { string map {. \\.} $prefix }] |])"
set joined 0
for {set pass 0} {$pass < 32} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[llength $moved_prefixes] && [regexp $moved_pattern [$inst getName]]} {
            continue
        }
        set group [load_group $inst]
        if {$group ne ""} {
            $group addInst $inst
            incr added
        }
    }
    incr joined $added
    if {$added == 0} {
        break
    }
}
utl::info FLW 9603 "regions: $joined logic cells joined their loads' region in $pass passes"
