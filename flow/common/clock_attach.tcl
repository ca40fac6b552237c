# ============================================================================
# clock_attach.tcl
# Detached clock branches hung on the register tree
# ============================================================================

# Sourced by post_cts.tcl once the tree is built, the SDC read again and
# parasitics estimated. Each branch that clock_detach.tcl took off the tree
# (a clock gate with its registers, or a macro clock pin) is joined to the
# net of its own clock, on the path from the nearest leaf up to the root,
# that brings its sinks nearest the mean register arrival at the slow
# corner. A gate then stands about where a leaf buffer would, so gated and
# plain registers see a like mix of cell and wire delay at every corner.
# Macro pins aim CTS_MACRO_LEAD ps ahead of the mean: their inputs come
# straight from flops and need 50 ps of hold. Only nets reached from the
# original net through buffers are candidates, and the nearest leaf must lie
# within CTS_ATTACH_RADIUS um. A gate with more than four sinks, or one that
# drives a macro clock pin (25 fF on the SRAM, a 153 ps slew at typical
# from ICGx1), is sized to CTS_GATE_MASTER.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lead   [expr {[info exists ::env(CTS_MACRO_LEAD)] ? $::env(CTS_MACRO_LEAD) : 0}]
set radius [expr {[info exists ::env(CTS_ATTACH_RADIUS)] ? $::env(CTS_ATTACH_RADIUS) : 40}]

# ----------------------------------------------------------------------------
# Detached branches
# ----------------------------------------------------------------------------

set branches {}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst bsna_clock_net]
    if {$property eq "NULL"} {
        continue
    }
    set pin_name [[odb::dbStringProperty_find $inst bsna_clock_pin] getValue]
    lappend branches [list $inst $pin_name [$property getValue]]
}
if {![llength $branches]} {
    return
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc attach_is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# nets reached from a net through buffers only
proc attach_buffered_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![attach_is_buffer $inst]} {
                continue
            }
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return [dict values $found]
}

# late rise arrival at a pin in ps, or empty where no clock arrives
proc attach_arrival {pin_name} {
    set time [get_property [sta::find_pin $pin_name] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e5} {
        return ""
    }
    return $time
}

# clock pins that a branch feeds: the instance's own pin, or the loads of
# the gate's output
proc attach_sinks {inst pin_name} {
    if {[[$inst getMaster] isBlock] || ![string match ICG* [[$inst getMaster] getName]]} {
        return [list "[$inst getName]/$pin_name"]
    }
    set sinks {}
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [$iterm getName]
            }
        }
    }
    return $sinks
}

proc attach_sink_arrival {sinks} {
    set times {}
    foreach sink $sinks {
        set time [attach_arrival $sink]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc attach_feeds_macro {block sinks} {
    foreach sink $sinks {
        set inst [$block findInst [string range $sink 0 [expr {[string last / $sink] - 1}]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc attach_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Gate sizes
# ----------------------------------------------------------------------------

set gate_master ""
if {[info exists ::env(CTS_GATE_MASTER)]} {
    set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
}
set resized 0
foreach branch $branches {
    lassign $branch inst pin_name
    if {$gate_master eq "" || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [attach_sinks $inst $pin_name]
    set macro 0
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            }
        }
    }
    if {([llength $sinks] > 4 || $macro) && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr resized
    }
}

# ----------------------------------------------------------------------------
# Target arrival
# ----------------------------------------------------------------------------

report_worst_slack -max
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [[[$pin instance] cell] name]]
    if {$master ne "NULL" && [$master isBlock]} {
        continue
    }
    set time [attach_arrival [get_full_name $pin]]
    if {$time ne ""} {
        lappend arrivals $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 9711 [format "clock attach: mean arrival %.1f ps over the %d registers on the tree, %d branches, %d gates resized" \
    $mean [llength $arrivals] [llength $branches] $resized]

# ----------------------------------------------------------------------------
# Attach
# ----------------------------------------------------------------------------

# net that drives the input of a buffer's net, or NULL at the root
proc attach_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Each branch first joins the leaf net whose driver is nearest, and its
# delay from that driver is measured. It then moves up the leaf's chain of
# parents to the net whose arrival plus that delay comes nearest its
# target, with 0.5 ps for each um of wire that the move adds.
set chosen {}
foreach branch $branches {
    lassign $branch inst pin_name net_name
    set iterm [$inst findITerm $pin_name]
    set root  [$block findNet $net_name]
    if {$root eq "NULL"} {
        utl::error FLW 9712 "clock attach: net $net_name of [$inst getName] is gone"
    }
    lassign [attach_center $iterm] x y
    set best ""
    set best_distance 1e9
    foreach net [attach_buffered_nets $root] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [attach_arrival [$driver getName]] eq ""} {
            continue
        }
        set leaf 1
        foreach load [$net getITerms] {
            # dummy loads of the tree drive nothing
            if {[$load isInputSignal] && [attach_is_buffer [$load getInst]]
                    && [[[$load getInst] getFirstOutput] getNet] ne "NULL"} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        lassign [attach_center $driver] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $radius} {
        utl::error FLW 9713 "clock attach: no leaf net of $net_name within $radius um of [$inst getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $best
    dict set chosen [$iterm getName] [list $best $best_distance]
}
estimate_parasitics -placement
report_worst_slack -max

foreach branch $branches {
    lassign $branch inst pin_name net_name
    set iterm  [$inst findITerm $pin_name]
    set sinks  [attach_sinks $inst $pin_name]
    set target [expr {[attach_feeds_macro $block $sinks] ? $mean - $lead : $mean}]
    lassign [dict get $chosen [$iterm getName]] leaf leaf_distance
    set delay [expr {[attach_sink_arrival $sinks] - [attach_arrival [[$leaf getFirstOutput] getName]]}]
    lassign [attach_center $iterm] x y

    set best $leaf
    set best_cost 1e9
    for {set net $leaf} {$net ne "NULL"} {set net [attach_parent $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set start [attach_arrival [$driver getName]]
        if {$start eq ""} {
            break
        }
        lassign [attach_center $driver] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        set cost [expr {abs($start + $delay + 0.5 * max(0.0, $distance - $leaf_distance) - $target)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best ne $leaf} {
        $iterm disconnect
        $iterm connect $best
    }
    dict set chosen [$iterm getName] [list [$best getName] $target]
}
estimate_parasitics -placement
report_worst_slack -max

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/clock_attach.rpt w]
puts $report [format "%-64s %-36s %6s %8s %8s" branch net sinks target arrival]
set worst 0.0
foreach branch $branches {
    lassign $branch inst pin_name
    set iterm [$inst findITerm $pin_name]
    lassign [dict get $chosen [$iterm getName]] net_name target
    set sinks   [attach_sinks $inst $pin_name]
    set arrival [attach_sink_arrival $sinks]
    set worst   [expr {max($worst, abs($arrival - $target))}]
    puts $report [format "%-64s %-36s %6d %8.1f %8.1f" [$iterm getName] $net_name [llength $sinks] $target $arrival]
}
close $report
utl::info FLW 9714 [format "clock attach: every branch within %.1f ps of its target, report in %s" \
    $worst $::env(REPORTS_DIR)/clock_attach.rpt]
