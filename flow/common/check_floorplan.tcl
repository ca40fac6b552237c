# ============================================================================
# check_floorplan.tcl
# Placed slice against its floorplan and scan targets
# ============================================================================

# Run through ORFS 'make run' with CHECK_ODB naming a database from global
# placement on. Checks utilization, SRAM keep-outs, pin sides, SRAM slots
# and orientation, scan chains and the routing layers, lists every failure
# and exits non-zero on any.

source $::env(SCRIPTS_DIR)/util.tcl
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
# saved) gives them the places that keep-outs are judged on.
if {[catch {detailed_placement} message]} {
    fail "detailed_placement: $message"
}

# ============================================================================
# Utilization
# ============================================================================

set utilization_target 54.0
set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area      0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization %.1f%% (cells, taps and SRAMs over %.0f um2 of core; final target %.0f%%)" \
    $utilization $core_area $utilization_target]
if {$utilization > $utilization_target} {
    fail [format "utilization %.1f%% is already above the final %.0f%%" $utilization $utilization_target]
}

# ============================================================================
# SRAM slots, orientation and keep-outs
# ============================================================================

set master_name [dict get $floorplan sram_master]
set pattern     $::env(SLICE_SRAM_PATTERN)
set columns     [dict get $floorplan columns]
lassign [dict get $floorplan sram_halo] halo_x halo_y
set expected    {even MY odd R0}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
        lappend srams $inst
    }
}
if {[llength $srams] != [llength [dict get $floorplan srams]]} {
    fail "[llength $srams] SRAMs for [llength [dict get $floorplan srams]] slots"
}

foreach inst $srams {
    set name [$inst getName]
    if {![regexp $pattern $name -> lane bank]} {
        fail "SRAM $name matches no lane and bank"
        continue
    }
    set box [$inst getBBox]
    lassign [lindex $columns $lane] west east
    if {[um [$box xMin]] < $west || [um [$box xMax]] > $east} {
        fail "SRAM $name lies outside the column of lane $lane"
    }
    if {[$inst getOrient] ne [dict get $expected $bank]} {
        fail "SRAM $name ($bank) is [$inst getOrient], not [dict get $expected $bank]"
    }
    set middle [expr {($west + $east) / 2}]
    set center [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {($bank eq "even") != ($center < $middle)} {
        fail "SRAM $name ($bank) is on the wrong side of its column"
    }

    # keep-out: no standard cell inside the halo
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the keep-out of SRAM $name"
    }
}

# ============================================================================
# Pins
# ============================================================================

lassign [dict get $floorplan die] die_x0 die_y0 die_x1 die_y1
set lanes     [dict get $floorplan lanes]
set pin_layer [dict get $floorplan pin_layer]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {![llength $pins]} {
            fail "supply $name has no block pins"
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    fail "supply pin of $name on [[$box getTechLayer] getName], not $pin_layer"
                }
            }
        }
        continue
    }
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set north [expr {[um [$box yMax]] >= $die_y1 - 1e-3}]
    set south [expr {[um [$box yMin]] <= $die_y0 + 1e-3}]

    if {$layer ne $pin_layer} {
        fail "port $name is on $layer, not $pin_layer"
    }
    if {[string match lane_* $name]} {
        if {!$north} {
            fail "port $name is not on the north edge"
        }
    } elseif {!$south} {
        fail "port $name is not on the south edge"
    }
    if {$name eq "clk" && abs($x - ($die_x0 + $die_x1) / 2) > 1.0} {
        fail "clk is at x $x, not the middle of the south edge"
    }

    # lane ports over their own lane column
    if {[regexp {^(lane_\w+|aln_\w+)\[([0-9]+)\]$} $name -> bus bit]} {
        set width 0
        foreach other [$block getBTerms] {
            if {[string match "$bus\\\[*" [$other getName]]} {
                incr width
            }
        }
        set lane [expr {$bit / ($width / $lanes)}]
        lassign [lindex $columns $lane] west east
        if {$x < $west || $x > $east} {
            fail "port $name of lane $lane lies outside its column"
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

set max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 350}]
set port_base  [expr {[info exists ::env(SCAN_PORT_BASE)] ? $::env(SCAN_PORT_BASE) : 0}]
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {*stage1*}}]

# clock port behind a clock pin, through clock gates and one-input cells
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Scan inputs and ports reached from a net, through buffers that repair
# and the stitch's own port buffers may have put in.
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

set chained {}
set chain_count 0
for {set bit $port_base} {$bit < $port_base + $::env(SCAN_CHAINS)} {incr bit} {
    set head [$block findBTerm "scan_in\[$bit\]"]
    set tail [$block findBTerm "scan_out\[$bit\]"]
    if {$head eq "NULL" || $tail eq "NULL"} {
        fail "scan port bit $bit is missing"
        continue
    }
    set net     [$head getNet]
    set length  0
    set clocks  {}
    set last    ""
    while {1} {
        lassign [scan_loads $net] next ports
        if {"scan_out\[$bit\]" in $ports} {
            break
        }
        if {[llength $next] != 1} {
            fail "chain $bit breaks after $length flops ([llength $next] scan inputs after [$net getName])"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained [$flop getName]]} {
            fail "chain $bit passes [$flop getName] twice"
            break
        }
        dict set chained [$flop getName] $bit
        dict set clocks [clock_port [$flop findITerm CLK]] 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
    }
    incr chain_count
    if {$length > $max_length} {
        fail "chain $bit has $length flops, over $max_length"
    }
    if {[dict size $clocks] != 1} {
        fail "chain $bit mixes clock domains: [dict keys $clocks]"
    }
    if {$last ne "" && [string match $sync_first [$last getName]]} {
        fail "chain $bit ends on a synchronizer's first stage, [$last getName]"
    }
    puts "chain $bit: $length flops, clock [dict keys $clocks]"
}

set loose 0
set enable_port [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $chained [$inst getName]]} {
        incr loose
    }

    # scan enable through buffers back to scan_en
    set net [[$inst findITerm SE] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne $enable_port} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        set net [expr {$driver eq "" ? "NULL" : [[$driver findITerm A] getNet]}]
    }
    if {$net ne $enable_port} {
        fail "[$inst getName]/SE is not driven from scan_en"
    }
}
if {$loose} {
    fail "$loose scan flops are in no chain"
}
puts "scan: $chain_count chains, [dict size $chained] flops"

# ============================================================================
# Routing layers
# ============================================================================

# Signal routing above the limit is judged on the routed database by
# sign-off; here the setting, the grid and the pins are held to it.
set top_layer M5
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set tech      [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] has a shape on [$layer getName], above $top_layer"
                break
            }
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
