# ============================================================================
# release_regions.tcl
# Check the regions after global placement, then release them
# ============================================================================

# Sourced before detailed placement. The legalizer treats every region as
# an exclusive fence, and the strips are too thin for the input and output
# buffers and repair cells that global placement left in them to leave. The
# regions have done their work once global placement holds each unit's
# registers inside, so they are checked and released, and legalization only
# moves cells to the nearest free sites. Global placement holds a cell's
# centre inside, so a register may stand over the edge by half its size.

set block [ord::get_db_block]
set slack [expr {[$block getDbUnitsPerMicron] / 2}]

foreach region [$block getRegions] {
    set name  [$region getName]
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        error "release_regions.tcl: region $name has no group"
    }

    set outside {}
    foreach inst [$group getInsts] {
        set box    [$inst getBBox]
        set inside 0
        foreach boundary [$region getBoundaries] {
            if {[$box xMin] >= [$boundary xMin] - $slack && [$box xMax] <= [$boundary xMax] + $slack
                    && [$box yMin] >= [$boundary yMin] - $slack && [$box yMax] <= [$boundary yMax] + $slack} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend outside [$inst getName]
        }
    }
    if {[llength $outside]} {
        error "release_regions.tcl: [llength $outside] members of $name lie outside it: [lrange $outside 0 9]"
    }
    utl::info FLW 9602 "region $name: [llength [$group getInsts]] registers inside, released"

    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
