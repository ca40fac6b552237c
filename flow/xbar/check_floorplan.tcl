# ============================================================================
# check_floorplan.tcl
# Placed crossbar against its floorplan and scan targets
# ============================================================================

# Run through ORFS 'make run' with CHECK_ODB naming a database from global
# placement on. Checks utilization, pin sides and order, the clock pin, the
# scan chains, the routing layers and the M6 supply straps, lists every
# failure and exits non-zero on any.

source $::env(BSNA_FLOORPLAN)

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FLOORPLAN FAIL: $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Global placement leaves cells off the rows; a scratch legalization (not
# saved) gives them their final sites.
if {[catch {detailed_placement} message]} {
    fail "detailed_placement: $message"
}

# ============================================================================
# Utilization
# ============================================================================

set utilization_target 50.0
set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area      0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        fail "the crossbar holds a macro, [$inst getName]"
    }
}
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization %.1f%% (cells and taps over %.0f um2 of core; final target %.0f%%)" \
    $utilization $core_area $utilization_target]
if {$utilization > $utilization_target} {
    fail [format "utilization %.1f%% is already above the final %.0f%%" $utilization $utilization_target]
}

# ============================================================================
# Pins
# ============================================================================

set die [$block getDieArea]

# Each port's pin must touch its group's edge on one of the group's layers,
# and the pins of a group must run from lo to hi in the plan's order.
foreach group [dict get $floorplan pins] {
    set edge   [dict get $group edge]
    set layers [dict get $group layers]
    set ports  [dict get $group ports]
    set rising [expr {[dict get $group hi] >= [dict get $group lo]}]
    set last   ""
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            fail "port $name has no pin"
            continue
        }
        set bpin  [lindex [$bterm getBPins] 0]
        set box   [lindex [$bpin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        switch $edge {
            west  { set touches [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
            east  { set touches [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
            south { set touches [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
            north { set touches [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
        }
        if {!$touches} {
            fail "port $name is not on the $edge edge"
        }
        if {$layer ni $layers} {
            fail "port $name is on $layer, not on $layers"
        }
        if {$last ne "" && (($rising && $along < $last) || (!$rising && $along > $last))} {
            fail "port $name is out of lane order on the $edge edge"
        }
        set last $along
    }
}

# clock pin at the middle of the north edge
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x   [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set middle    [um [expr {([$die xMin] + [$die xMax]) / 2}]]
if {abs($clock_x - $middle) > 0.5 || [$clock_box yMax] != [$die yMax]} {
    fail [format "clk is at x %.3f, not at the middle of the north edge (%.3f)" $clock_x $middle]
}

# ============================================================================
# Scan chains
# ============================================================================

set chain_count $::env(SCAN_CHAINS)
set port_base   $::env(SCAN_PORT_BASE)
set max_length  $::env(SCAN_MAX_LENGTH)

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        fail "register [$inst getName] ($master) has no scan input"
    }
}

# Scan inputs and ports reached from a net, through the port buffers of
# the stitch and any buffers that repair put in.
proc scan_loads {net} {
    set flops {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend flops $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list $flops $ports]
}

# Each chain is followed from its scan_in through SI and QN to scan_out.
set chained 0
for {set bit $port_base} {$bit < $port_base + $chain_count} {incr bit} {
    set net    [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set end    ""
    while {$net ne "NULL" && $length <= $max_length + 1} {
        lassign [scan_loads $net] next ports
        if {"scan_out\[$bit\]" in $ports} {
            set end "scan_out\[$bit\]"
            break
        }
        if {[llength $next] != 1} {
            break
        }
        incr length
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    if {$end eq ""} {
        fail "chain $bit does not reach scan_out\[$bit\] ($length flops followed)"
    } elseif {$length > $max_length} {
        fail "chain $bit has $length flops, over $max_length"
    }
    puts "chain $bit: $length flops"
    incr chained $length
}
if {$chained != $scan_flops} {
    fail "the chains hold $chained of $scan_flops scan flops"
}

# ============================================================================
# Layers
# ============================================================================

if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
}

# The supply pins are the M6 straps, kept sparse to leave M6 to the lanes.
set m6_straps 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no $net_name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
                incr m6_straps
            }
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {M7 M8 M9}} {
                fail "$net_name has a strap on [[$wire getTechLayer] getName]"
            }
        }
    }
}
set strap_limit 10
puts "M6 supply straps: $m6_straps"
if {$m6_straps == 0 || $m6_straps > $strap_limit} {
    fail "$m6_straps M6 supply straps, the plan allows 1 to $strap_limit"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "FLOORPLAN CHECKS FAILED: [llength $failures] failures"
    exit 1
}
puts "FLOORPLAN CHECKS PASSED: utilization, pins, $chain_count chains, layers"
