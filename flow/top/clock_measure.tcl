# ============================================================================
# clock_measure.tcl
# clk arrivals at taps, register groups and block pins
# ============================================================================

# Procedures for clock_balance.tcl, clock_figures.tcl and clock_eco.tcl.
# Arrivals are read late, with the SDC's derate, at the session's slow
# corner unless clock_corner names another view. clock_parasitics is
# global_routing or placement, or spef, read again from clock_spef for
# each corner, since a new cell size drops the parasitics of its nets.

global clock_parasitics clock_corner late_derate
if {![info exists clock_parasitics]} {
    set clock_parasitics global_routing
}
if {![info exists clock_corner]} {
    set clock_corner slow
}
set late_derate 1.05

proc clock_update {} {
    if {$::clock_parasitics eq "spef"} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::clock_spef
        }
    } else {
        estimate_parasitics -$::clock_parasitics
    }
    sta::worst_slack_cmd max
}

# The clock alone is routed globally, every other net held as special
# meanwhile. The top's full global route takes many rounds to clear its
# overflow and leaves some pins without a route on the way, which would
# time the clock on broken wires, so its arrivals are read on a route of
# its own.
proc route_clock {} {
    set clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $clock_nets [$net getName]]} {
            $net setSpecial
            lappend held $net
        }
    }
    global_route -allow_congestion
    foreach net $held {
        $net clearSpecial
    }
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# the block's own mean insertion, nominal, as its view states it
proc view_insertion {design} {
    set file $::env(TOP_VIEWS)/${design}_${::clock_corner}_insertion.tcl
    if {![file exists $file]} {
        utl::error FLW 9861 "clock_measure: $file is missing; write the views again"
    }
    set block_insertion {}
    source $file
    return [dict get $block_insertion $design mean_ps]
}

# the clock input of a clock cell
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# taps, not the repeaters of their feeds or their delay cells
proc is_tap {name} {
    return [expr {[string match clk_tap_* $name] && ![regexp {_(feed|delay)_[0-9]+$} $name]}]
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

# Every edge-triggered clk register of the top is traced up to its tap,
# and every tap up to its side's register root. Registers above no tap
# form the group "none".
proc clock_map {} {
    global clock_tap_sinks clock_tap_side clock_blocks
    set clock_tap_sinks {}
    set clock_tap_side  {}
    set clock_blocks    {}
    set block [ord::get_db_block]

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in {bsna_slice bsna_xbar}} {
            dict set clock_blocks [$inst getName] [view_insertion $master]
        }
        if {[is_tap [$inst getName]]} {
            set side none
            set current $inst
            for {set depth 0} {$depth < 64} {incr depth} {
                if {[string match clk_regs_* [$current getName]]} {
                    set side [string range [$current getName] [string length clk_regs_] end]
                    break
                }
                set input [clock_input $current]
                if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                    break
                }
                set driver [[$input getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set current [$driver getInst]
            }
            dict set clock_tap_side [$inst getName] $side
        }
    }

    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set tap none
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[is_tap [$inst getName]]} {
                set tap [$inst getName]
                break
            }
            set input [clock_input $inst]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        dict lappend clock_tap_sinks $tap $pin
    }
    if {![dict size $clock_tap_sinks]} {
        utl::error FLW 9862 "clock_measure: no register of the top is clocked by clk"
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# block pin arrival plus the block's own insertion, both late
proc block_effective {name} {
    return [expr {[late_arrival [get_pins $name/clk]] + $::late_derate * [dict get $::clock_blocks $name]}]
}

proc pins_stats {pins} {
    set sum 0.0
    set low  1e9
    set high -1e9
    foreach pin $pins {
        set arrival [late_arrival $pin]
        set sum  [expr {$sum + $arrival}]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [dict create mean [expr {$sum / [llength $pins]}] min $low max $high count [llength $pins]]
}

proc tap_mean {name} {
    return [dict get [pins_stats [dict get $::clock_tap_sinks $name]] mean]
}

proc side_latest {side} {
    set latest -1e9
    dict for {name pins} $::clock_tap_sinks {
        if {[dict exists $::clock_tap_side $name] && [dict get $::clock_tap_side $name] eq $side} {
            set latest [expr {max($latest, [tap_mean $name])}]
        }
    }
    return $latest
}

proc clock_arrivals {} {
    set blocks {}
    dict for {name insertion} $::clock_blocks {
        dict set blocks $name [dict create arrival [late_arrival [get_pins $name/clk]] \
            effective [block_effective $name]]
    }
    set taps {}
    dict for {name pins} $::clock_tap_sinks {
        if {$name ne "none"} {
            dict set taps $name [dict merge [pins_stats $pins] [dict create side [dict get $::clock_tap_side $name]]]
        }
    }
    return [dict create blocks $blocks taps $taps]
}

# the register group of a tap, from its name
proc tap_group {name} {
    foreach group {north_strip south_strip west_region slice_stage} {
        if {[string match clk_tap_${group}* $name]} {
            return $group
        }
    }
    return other
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Arrivals late with the derate, and nominal (the late arrival over the
# derate, since every cell and net carries it)
proc clock_report {file title} {
    global late_derate
    set arrivals [clock_arrivals]
    set out [open $file w]
    puts $out "clk arrivals, $title, $::clock_corner corner, $::clock_parasitics parasitics (ps)"
    puts $out ""
    puts $out [format "%-36s %-6s %6s %8s %8s %8s %8s" tap side sinks mean min max nominal]
    set all {}
    set groups {}
    dict for {name pins} $::clock_tap_sinks {
        set stats [pins_stats $pins]
        set side  [expr {[dict exists $::clock_tap_side $name] ? [dict get $::clock_tap_side $name] : "-"}]
        puts $out [format "%-36s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $side [dict get $stats count] \
            [dict get $stats mean] [dict get $stats min] [dict get $stats max] \
            [expr {[dict get $stats mean] / $late_derate}]]
        set all [concat $all $pins]
        dict lappend groups [tap_group $name] {*}$pins
    }
    puts $out ""
    puts $out [format "%-36s %6s %8s %8s %8s %8s" group sinks mean min max nominal]
    dict for {group pins} $groups {
        set stats [pins_stats $pins]
        puts $out [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f" $group [dict get $stats count] \
            [dict get $stats mean] [dict get $stats min] [dict get $stats max] \
            [expr {[dict get $stats mean] / $late_derate}]]
    }
    set stats [pins_stats $all]
    set mean  [dict get $stats mean]
    puts $out [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f" all [dict get $stats count] \
        $mean [dict get $stats min] [dict get $stats max] [expr {$mean / $late_derate}]]

    puts $out ""
    puts $out [format "%-36s %10s %10s %10s %10s" block pin insertion effective nominal]
    set low  1e9
    set high -1e9
    dict for {name block} [dict get $arrivals blocks] {
        set effective [dict get $block effective]
        puts $out [format "%-36s %10.1f %10.1f %10.1f %10.1f" $name [dict get $block arrival] \
            [expr {$late_derate * [dict get $::clock_blocks $name]}] $effective [expr {$effective / $late_derate}]]
        set low  [expr {min($low, $effective)}]
        set high [expr {max($high, $effective)}]
    }
    set register_skew [expr {([dict get $stats max] - [dict get $stats min]) / $late_derate}]
    set block_skew    [expr {($high - $low) / $late_derate}]
    set offset        [expr {(($high + $low) / 2 - $mean) / $late_derate}]
    puts $out ""
    puts $out [format "skew among the top's registers, nominal     %6.1f ps" $register_skew]
    puts $out [format "skew between block pins with insertion, nom  %6.1f ps" $block_skew]
    puts $out [format "blocks' middle less the registers' mean, nom %6.1f ps" $offset]
    close $out
    utl::info FLW 9863 [format "clock: %s, registers %.1f to %.1f ps (mean %.1f), skew %.1f nominal; blocks %.1f to %.1f with insertion, skew %.1f nominal" \
        $title [dict get $stats min] [dict get $stats max] $mean $register_skew $low $high $block_skew]
}
