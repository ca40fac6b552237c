# ============================================================================
# post_global_place.tcl
# Scan stitch, then port buffers once the registers are placed
# ============================================================================

source $::env(BSNA_FLOORPLAN)

# Buffers that timing-driven global placement kept are taken out, and the
# resizer's repair after this step buffers those nets again along their
# routes. With the slice stages in, the kept buffers of long nets stood far
# off their nets' paths (scan_in[21] to u_slice2 by way of x = 468 um, and
# -588 ps after the tree).
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    if {[regexp {^(place|wire)[0-9]+$} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend kept [$inst getName]
    }
}
if {[llength $kept]} {
    remove_buffers {*}$kept
}
utl::info FLW 9606 "[llength $kept] buffers of global placement removed"

# Global placement also left some small free cells far outside the span of
# their nets' other pins, such as the output inverter of out_data[588] at
# x = 587 um between its flop at 329 um and its port at 343 um. Each free
# cell of up to four signal pins that stands more than 20 um outside that
# span goes to its middle, over a few passes for chains of such cells.
proc pin_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}
set limit [expr {20 * [$block getDbUnitsPerMicron]}]
set moved 0
for {set pass 0} {$pass < 4} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL" || [$master getType] ne "CORE"} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        if {![llength $nets] || [llength $nets] > 4} {
            continue
        }
        set xs {}
        set ys {}
        foreach net $nets {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [pin_point $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
        if {![llength $xs]} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        lassign [$inst getLocation] x y
        set outside [expr {max([lindex $xs 0] - $x, $x - [lindex $xs end], [lindex $ys 0] - $y, $y - [lindex $ys end])}]
        if {$outside > $limit} {
            $inst setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
            incr moved_now
        }
    }
    incr moved $moved_now
    if {$moved_now == 0} {
        break
    }
}
utl::info FLW 9607 "$moved free cells moved into the span of their nets"

# Registers of the slice stages go into their boxes in rows, in name order,
# ahead of the stitch, which orders chains by location.
set dbu   [$block getDbUnitsPerMicron]
foreach plan [dict get $floorplan regions] {
    if {![dict exists $plan placement] || [dict get $plan placement] ne "moved"} {
        continue
    }
    lassign [dict get $plan box] x0 y0 x1 y1
    set pattern "^([join [lmap prefix [dict get $plan prefixes] { string map {. \\.} $prefix }] |])"
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] { expr {[regexp $pattern [$inst getName]] ? $inst : [continue]} }]]
    if {![llength $members]} {
        error "post_global_place.tcl: no instance matches the prefixes of [dict get $plan name]"
    }
    set x [expr {round($x0 * $dbu)}]
    set y [expr {round($y0 * $dbu)}]
    foreach inst $members {
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        if {$x + $width > round($x1 * $dbu)} {
            set x [expr {round($x0 * $dbu)}]
            incr y $height
        }
        if {$y + $height > round($y1 * $dbu)} {
            error "post_global_place.tcl: [dict get $plan name] is full"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
    utl::info FLW 9605 "[dict get $plan name]: [llength $members] registers moved into their box"
}

source $::env(BSNA_ROOT)/flow/common/scan_stitch.tcl

# Ports are buffered here rather than ahead of global placement, because a
# port buffer belongs to no region, and global placement would push the
# input and output buffers out of the strips that hold their registers.
# The stitch edits the netlist behind the estimator, so it estimates anew.
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement
utl::info FLW 9604 "port buffers added after global placement"
