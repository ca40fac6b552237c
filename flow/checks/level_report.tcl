# ============================================================================
# level_report.tcl
# SLVT share, utilization and channel widths by level
# ============================================================================

# One openroad session for one database (CHECKS_ODB) of level CHECKS_LEVEL.
# Writes CHECKS_OUT as tab-separated lines, which level_table.py judges.

set level $::env(CHECKS_LEVEL)
set odb   $::env(CHECKS_ODB)
set out   $::env(CHECKS_OUT)

if {![file readable $odb]} {
    error "level_report.tcl: $odb is missing"
}
read_db $odb

set block [ord::get_db_block]
if {[$block getName] ne "bsna_$level"} {
    error "level_report.tcl: $odb holds [$block getName], not bsna_$level"
}
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Cells and area
# ============================================================================

# Cells count without taps, fill and decap, and the level's own cells only,
# so the top leaves its partitions out. Utilization is cells, taps and
# macros over the core.
set cells     0
set slvt      0
set used      0.0
set macros    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set used [expr {$used + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set used [expr {$used + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set used [expr {$used + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    error "level_report.tcl: $odb has no cells"
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set file [open $out.part w]
puts $file "level\t$level"
puts $file "database\t$odb"
puts $file [format "cells\t%d\t%d" $cells $slvt]
puts $file [format "utilization\t%.2f\t%.1f" [expr {100.0 * $used / $core_area}] $core_area]

# ============================================================================
# Partition boxes
# ============================================================================

# The placed box of each partition at the top, in um
foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ni {bsna_slice bsna_xbar}} {
        continue
    }
    set box [$inst getBBox]
    puts $file [format "box\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [$master getName] \
                    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
                    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
puts $file "end"
close $file

# Only a finished session leaves its file, so a crash leaves none.
file rename -force $out.part $out
