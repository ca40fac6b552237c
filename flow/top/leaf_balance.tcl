# ============================================================================
# leaf_balance.tcl
# Delay ahead of the early clock leaves of the top's registers
# ============================================================================

# Sourced by post_cts.tcl once the tree is built, ahead of the block
# trunks. The top's registers stand in three thin regions far apart (the
# north strip, the south strip and the west units), and the tree builder
# leaves their arrivals spread over about 130 ps. Each leaf, the cell that
# drives register clock pins, whose registers arrive early gets delay cells
# ahead of its input, up to the latest leaf of its clock. Ungated leaves
# go first and the leaves behind clock gates next, since those follow any
# delay above them, and two passes over all leaves mend what is left.
# Arrivals are read late at the slow corner.

source $::env(TOP_FLOW)/clock_edit.tcl

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# {driver {clock pin ...}} for the registers of one clock, blocks and
# clock gates aside
proc leaf_groups {clock_name} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [[ord::get_db] findMaster [[[$pin instance] cell] name]]
        if {$master eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict lappend groups [[$driver getInst] getName] $pin
    }
    return $groups
}

proc group_mean {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [get_property $sink arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# the clock input of a leaf's driver
proc driver_input {inst} {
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

# whether a clock gate stands between the driver and the clock port
proc behind_gate {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [driver_input $inst]
        if {$input eq "NULL"} {
            return 0
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
    return 0
}

# A leaf driver that also feeds a clock gate or another buffer would move
# the registers behind them with its own. Its registers move to a buffer
# of their own on its net, and that buffer is the leaf.
proc split_gate_leaves {clock_name} {
    set block [ord::get_db_block]
    set split 0
    dict for {driver sinks} [leaf_groups $clock_name] {
        set inst [$block findInst $driver]
        set net  [[$inst getFirstOutput] getNet]
        set others [expr {-[llength $sinks]}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr others
            }
        }
        if {$others <= 0} {
            continue
        }
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set output [add_buffer BUFx8_ASAP7_75t_L clk_leaf_split_${clock_name}_$split $net \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        foreach pin $sinks {
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $output
        }
        incr split
    }
    return $split
}

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# Delay cells for a gap, from the delays that the cells showed so far
proc pad_cells {gap} {
    global leaf_delay
    set big   [expr {min(8, int($gap / $leaf_delay(big)))}]
    set small [expr {int(round(($gap - $big * $leaf_delay(big)) / $leaf_delay(small)))}]
    return [list $big $small]
}

proc pad_leaf {driver_name big small} {
    global leaf_count
    set block  [ord::get_db_block]
    set inst   [$block findInst $driver_name]
    set input  [driver_input $inst]
    set box    [$inst getBBox]
    set dbu    [$block getDbUnitsPerMicron]
    set x      [expr {[$box xMin] / double($dbu)}]
    set y      [expr {[$box yMin] / double($dbu)}]
    set cells  [concat [lrepeat $big $::env(TOP_TRUNK_DELAY)] [lrepeat $small BUFx2_ASAP7_75t_L]]
    foreach cell $cells {
        insert_ahead $input $cell clk_leaf_delay_$leaf_count $x $y
        incr leaf_count
    }
    return [llength $cells]
}

# One pass over the leaves of a clock that a filter selects; returns the
# gaps before the pass as {driver gap big small}.
proc pad_pass {clock_name target select share} {
    global leaf_tolerance
    set block [ord::get_db_block]
    set padded {}
    dict for {driver sinks} [leaf_groups $clock_name] {
        set gated [behind_gate [$block findInst $driver]]
        if {($select eq "plain" && $gated) || ($select eq "gated" && !$gated)} {
            continue
        }
        set gap [expr {$target - [group_mean $sinks]}]
        if {$gap < $leaf_tolerance} {
            continue
        }
        lassign [pad_cells [expr {$share * $gap}]] big small
        if {$big + $small == 0} {
            continue
        }
        pad_leaf $driver $big $small
        lappend padded [list $driver $gap $big $small]
    }
    update_arrivals
    return $padded
}

# Learn the cells' delays from a pass: the change at each padded leaf
# against what the cells were taken to give.
proc learn_delays {clock_name padded} {
    global leaf_delay
    if {![llength $padded]} {
        return
    }
    set groups [leaf_groups $clock_name]
    set given  0.0
    set taken  0.0
    foreach entry $padded {
        lassign $entry driver gap big small
        if {![dict exists $groups $driver] || $big + $small == 0} {
            continue
        }
        set given [expr {$given + $big * $leaf_delay(big) + $small * $leaf_delay(small)}]
        set taken [expr {$taken + $gap - ($::leaf_target - [group_mean [dict get $groups $driver]])}]
    }
    if {$given > 0.0 && $taken > 0.0} {
        set scale [expr {$taken / $given}]
        set leaf_delay(big)   [expr {$leaf_delay(big) * $scale}]
        set leaf_delay(small) [expr {$leaf_delay(small) * $scale}]
    }
}

proc spread {clock_name} {
    set means {}
    dict for {driver sinks} [leaf_groups $clock_name] {
        lappend means [group_mean $sinks]
    }
    return [list [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [llength $means]]
}

# ----------------------------------------------------------------------------
# Balance each clock
# ----------------------------------------------------------------------------

set ::leaf_tolerance 5.0
set ::leaf_count     0
set_propagated_clock [all_clocks]
update_arrivals

foreach clock_name {clk ring_clk} {
    # first guesses, late at the slow corner ahead of a buffer's input
    set ::leaf_delay(big)   58.0
    set ::leaf_delay(small) 19.0

    set split [split_gate_leaves $clock_name]
    update_arrivals
    lassign [spread $clock_name] early late leaves
    set ::leaf_target $late
    set cells_before $::leaf_count
    set before {}
    dict for {driver sinks} [leaf_groups $clock_name] {
        dict set before $driver [group_mean $sinks]
    }

    # Each pass aims short of the target, since an overshoot can't be
    # taken back, and learns the cells' delays for the next one.
    foreach {select share} {plain 0.6 gated 0.6 all 0.85 all 1.0 all 1.0} {
        set padded [pad_pass $clock_name $late $select $share]
        learn_delays $clock_name $padded
        utl::info FLW 9822 [format "leaf_balance: %s pass %s at %.2f padded %d leaves, cells now %.1f and %.1f ps" \
            $clock_name $select $share [llength $padded] $::leaf_delay(big) $::leaf_delay(small)]
    }

    lassign [spread $clock_name] early_after late_after

    set block  [ord::get_db_block]
    set report [open $::env(REPORTS_DIR)/leaf_balance_$clock_name.rpt w]
    puts $report [format "%-48s %5s %6s %8s %8s %8s" leaf gated sinks before after target]
    dict for {driver sinks} [leaf_groups $clock_name] {
        set start [expr {[dict exists $before $driver] ? [dict get $before $driver] : 0.0}]
        puts $report [format "%-48s %5d %6d %8.1f %8.1f %8.1f" $driver \
            [behind_gate [$block findInst $driver]] [llength $sinks] $start [group_mean $sinks] $late]
    }
    close $report
    utl::info FLW 9821 [format "leaf_balance: %s %d leaves (%d split from gates) from %.1f to %.1f ps, after %d delay cells %.1f to %.1f ps" \
        $clock_name $leaves $split $early $late [expr {$::leaf_count - $cells_before}] $early_after $late_after]
}
