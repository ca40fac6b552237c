# ============================================================================
# pins.tcl
# Slice pins by interface and edge
# ============================================================================

# Sourced as FOOTPRINT_TCL, after the tracks are made. Each group of
# floorplan.tcl names ports and an edge span; its pins are spread evenly
# over the free pin-layer tracks of that span, in the group's order. The
# pins are fixed, so the flow's own pin placer leaves them where they are.

source $::env(BSNA_FLOORPLAN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set layer_name [dict get $floorplan pin_layer]
set layer      [$tech findLayer $layer_name]
lassign [dict get $floorplan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $floorplan core] core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------

# Tracks under the supply straps of the same layer are left out, so that no
# pin has to leave its track at the core edge.
set straps    [dict get $floorplan straps]
set width     [dict get $straps width]
set spacing   [dict get $straps spacing]
set pitch     [dict get $straps pitch]
set offset    [dict get $straps offset]
set clearance 0.06
set pair      [expr {2 * $width + $spacing}]

set free {}
foreach track [[$block findTrackGrid $layer] getGridX] {
    set x [expr {double($track) / $dbu}]
    if {$x < $die_x0 + 0.5 || $x > $die_x1 - 0.5} {
        continue
    }
    set phase [expr {fmod($x - $core_x0 - $offset + $clearance, $pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
    }
    if {$x > $core_x0 && $x < $core_x1 && $phase < $pair + 2 * $clearance} {
        continue
    }
    lappend free $x
}

# ----------------------------------------------------------------------------
# Ports by bus
# ----------------------------------------------------------------------------

set lanes [dict get $floorplan lanes]
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list -1 $name]
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set used   {}
set placed {}
foreach group [dict get $floorplan pins] {
    set taken {}
    set edge  [dict get $group edge]
    set lo    [dict get $group lo]
    set hi    [dict get $group hi]
    set order [dict get $group order]

    # pins of the group, port by port or bit by bit; a pattern takes every
    # bus it matches that no earlier pattern took
    set entries {}
    set rank 0
    foreach pattern [dict get $group ports] {
        set matched 0
        foreach port [lsort [dict keys $buses]] {
            if {![string match $pattern $port] || [dict exists $taken $port]} {
                continue
            }
            dict set taken $port 1
            incr matched
            set bits [lsort -integer -index 0 [dict get $buses $port]]
            set width_bits [llength $bits]
            foreach entry $bits {
                lassign $entry bit name
                if {$bit >= 0 && [dict exists $group lane]} {
                    set per_lane [expr {$width_bits / $lanes}]
                    if {$bit / $per_lane != [dict get $group lane]} {
                        continue
                    }
                }
                if {$bit >= 0 && [dict exists $group bits] && $bit ni [dict get $group bits]} {
                    continue
                }
                if {$order eq "bit"} {
                    lappend entries [list $bit $rank $name]
                } else {
                    lappend entries [list $rank $bit $name]
                }
            }
            incr rank
        }
        if {!$matched} {
            utl::error FLW 9201 "pins: pattern $pattern of a floorplan group matches no port"
        }
    }
    set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]

    # free tracks of the span; a one-point span takes the nearest track
    set candidates {}
    foreach x $free {
        if {$x >= $lo - 1e-6 && $x <= $hi + 1e-6 && $x ni $used} {
            lappend candidates $x
        }
    }
    if {$lo == $hi} {
        set best {}
        foreach x $free {
            if {$x in $used} continue
            if {$best eq "" || abs($x - $lo) < abs($best - $lo)} {
                set best $x
            }
        }
        set candidates [list $best]
    }

    set count [llength $entries]
    set room  [llength $candidates]
    if {$count > 1 && $room < 2 * $count - 1} {
        utl::error FLW 9202 "pins: $count pins do not fit $room tracks of $lo to $hi on the $edge edge"
    }

    set y [expr {$edge eq "north" ? $die_y1 : $die_y0}]
    for {set index 0} {$index < $count} {incr index} {
        set slot [expr {$count == 1 ? 0 : round($index * ($room - 1) / double($count - 1))}]
        set x [lindex $candidates $slot]
        set name [lindex $entries $index 2]
        place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
            -force_to_die_boundary
        lappend used $x
        lappend placed $name
    }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 9203 "pins: [llength $missing] ports are in no floorplan group: [lrange $missing 0 9]"
}
utl::info FLW 9204 "pins: [llength $placed] pins placed by interface"
