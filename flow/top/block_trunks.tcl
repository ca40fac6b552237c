# ============================================================================
# block_trunks.tcl
# Clock trunks to the blocks, balanced against their insertion
# ============================================================================

# Sourced by post_cts.tcl once the tree of the top's own registers is
# built, with the blocks' clock pins still off the net (pre_cts.tcl). Each
# block gets a trunk of its own from a root buffer at the clk port, so
# that its clock pin plus its internal insertion, as its view states it,
# lands on the mean arrival of the top's registers. Where the trunks need
# more time than the register tree takes, the register tree is delayed at
# its root, and otherwise the trunks are. Arrivals are read late at the slow corner with placement
# parasitics, so they carry the SDC's late derate.

source $::env(TOP_FLOW)/clock_edit.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set late_derate 1.05
set trunk_ps    $::env(TOP_TRUNK_PS)
set repeater    $::env(TOP_TRUNK_BUFFER)
set pin_driver  BUFx12f_ASAP7_75t_L

# repeaters along a trunk, and the channel under the slice row
set spacing_um  100.0
source $::env(BSNA_FLOORPLAN)
set slice_bottom 1e9
set xbar_top     0.0
foreach slot [dict get $floorplan blocks] {
    if {[dict get $slot master] eq "bsna_slice"} {
        set slice_bottom [expr {min($slice_bottom, [dict get $slot y])}]
    } else {
        set xbar_top [expr {[dict get $slot y] + [dict get $slot height]}]
    }
}
set channel_y [expr {($slice_bottom + $xbar_top) / 2}]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}


# Mean late arrival over the clk registers of the top itself
proc register_mean {} {
    update_arrivals
    set sum   0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in {bsna_slice bsna_xbar}} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {"clk" ni $clocks} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 9811 "block_trunks: no register of the top is clocked by clk"
    }
    return [expr {$sum / $count}]
}

# The block's own insertion, as its views state it at the slow corner
proc view_insertion {design} {
    set file $::env(TOP_VIEWS)/${design}_slow_insertion.tcl
    if {![file exists $file]} {
        utl::error FLW 9812 "block_trunks: $file is missing; write the views again"
    }
    set block_insertion {}
    source $file
    return [dict get $block_insertion $design mean_ps]
}

# ----------------------------------------------------------------------------
# Root buffer at the clk port
# ----------------------------------------------------------------------------

set port     [$block findBTerm clk]
set port_net [$port getNet]
set box      [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set core     [$block getCoreArea]
set root_y   [expr {[$core yMax] / double($dbu) - 2.0}]

set_propagated_clock [all_clocks]
set root      [split_net $port_net $pin_driver clk_trunk_root $port_x $root_y]
set root_net  [[$root findITerm Y] getNet]

# The register tree hangs on a large buffer of its own, and its delay
# cells go in ahead of that buffer, so that they drive one small input
# and the tree's roots keep a sharp edge.
set feed [split_net $root_net $pin_driver clk_trunk_registers $port_x [expr {$root_y - 1.0}]]
set registers_net [add_buffer $repeater clk_trunk_registers_in $root_net $port_x [expr {$root_y - 1.5}]]
[$feed findITerm A] disconnect
[$feed findITerm A] connect $registers_net

set mean_before [register_mean]
utl::info FLW 9814 [format "block_trunks: register tree mean %.1f ps late at the slow corner" $mean_before]

# ----------------------------------------------------------------------------
# Plain trunks
# ----------------------------------------------------------------------------

# Each trunk runs down the channel between slices 1 and 2 to the channel
# under the slice row, then along it to the block's pin. Repeaters stand
# every 100 um, and a large buffer drives the pin from beside it.
set trunks {}
foreach entry $::block_clock_pins {
    lassign $entry name net_name
    set inst  [$block findInst $name]
    set iterm [$inst findITerm clk]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set pin_side [expr {$pin_y > $channel_y ? -1.5 : 1.5}]

    set points [list [list $port_x $root_y] [list $port_x $channel_y] [list $pin_x $channel_y] \
                    [list $pin_x [expr {$pin_y + $pin_side}]]]
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set stages [expr {max(1, int(ceil($length / $spacing_um)) - 1)}]

    # repeater positions at equal steps along the path
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / ($stages + 1)}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$distance <= $step} {
                set fraction [expr {$step > 0 ? $distance / $step : 0}]
                set x [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}]
                set y [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]
                break
            }
            set distance [expr {$distance - $step}]
        }
        set net [add_buffer $repeater clk_trunk_${name}_$stage $net $x $y]
    }
    set net [add_buffer $pin_driver clk_trunk_${name}_pin $net $pin_x [expr {$pin_y + $pin_side}]]
    $iterm connect $net

    dict set trunks $name [dict create pin $name/clk driver clk_trunk_${name}_pin \
        insertion [view_insertion [[$inst getMaster] getName]] length $length stages $stages \
        x $pin_x y [expr {$pin_y + $pin_side}]]
}

update_arrivals
set need $mean_before
dict for {name trunk} $trunks {
    set arrival   [late_arrival [dict get $trunk pin]]
    set insertion [expr {$late_derate * [dict get $trunk insertion]}]
    dict set trunks $name plain $arrival
    set need [expr {max($need, $arrival + $insertion)}]
    utl::info FLW 9815 [format "block_trunks: %s plain trunk %.1f ps over %.0f um, insertion %.1f ps" \
        $name $arrival [dict get $trunk length] $insertion]
}
# Every added picosecond of insertion costs hold margin on the paths
# between the levels, through the derates on their unshared clock paths,
# so the target is the least that balances the blocks, and the planned
# trunk is a ceiling.
set target $need

# ----------------------------------------------------------------------------
# Delay to the target
# ----------------------------------------------------------------------------

# Delay cells go in ahead of a load in two passes, large ones and then
# small buffers. The first pass adds one cell to learn its step and then up
# to four at a time, the second one at a time, because a cell's delay
# depends on the edge that it receives. The last cell is then sized to the
# nearest arrival.
proc pad_to {feed_net target_ps measure prefix x y} {
    set passes [list $::env(TOP_TRUNK_DELAY) 60.0 BUFx2_ASAP7_75t_L 6.0]
    set trims  [list $::env(TOP_TRUNK_DELAY) BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L \
                    BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L]
    set count 0
    set last  ""
    set gap   [expr {$target_ps - [eval $measure]}]
    foreach {cell least} $passes {
        set step 0.0
        while {$gap > $least && $count < 60} {
            set add 1
            if {$cell eq $::env(TOP_TRUNK_DELAY) && $step > $least / 4} {
                set add [expr {min(4, max(1, int(($gap - $least / 2) / $step)))}]
            }
            for {set index 0} {$index < $add} {incr index} {
                set last [split_net $feed_net $cell ${prefix}_$count $x $y]
                set feed_net [[$last findITerm Y] getNet]
                incr count
            }
            update_arrivals
            set next [expr {$target_ps - [eval $measure]}]
            set step [expr {($gap - $next) / $add}]
            utl::info FLW 9818 [format "block_trunks: %s %d x %s, gap %.1f to %.1f ps" \
                $prefix $add $cell $gap $next]
            set gap  $next
        }
    }
    if {$last ne ""} {
        set best_cell  [[$last getMaster] getName]
        set best_error [expr {abs($gap)}]
        foreach cell $trims {
            replace_cell [$last getName] $cell
            update_arrivals
            set error [expr {abs($target_ps - [eval $measure])}]
            if {$error < $best_error} {
                set best_cell  $cell
                set best_error $error
            }
        }
        replace_cell [$last getName] $best_cell
        update_arrivals
    }
    return $count
}

# register tree, at its root beside the port
set register_cells [pad_to $registers_net $target {register_mean} clk_trunk_delay \
    $port_x [expr {$root_y - 2.0}]]
set mean_after [register_mean]
utl::info FLW 9816 [format "block_trunks: register tree %.1f to %.1f ps with %d delay cells" \
    $mean_before $mean_after $register_cells]

# each block, beside its pin driver
dict for {name trunk} $trunks {
    set insertion [expr {$late_derate * [dict get $trunk insertion]}]
    set goal      [expr {$mean_after - $insertion}]
    set driver    [$block findInst [dict get $trunk driver]]
    set feed      [[$driver findITerm A] getNet]
    set cells [pad_to $feed $goal [list late_arrival [dict get $trunk pin]] \
        clk_trunk_${name}_delay [dict get $trunk x] [dict get $trunk y]]
    set arrival [late_arrival [dict get $trunk pin]]
    utl::info FLW 9817 [format "block_trunks: %s clock pin %.1f ps (%.1f before derate), with insertion %.1f against %.1f, %d delay cells" \
        $name $arrival [expr {$arrival / $late_derate}] [expr {$arrival + $insertion}] $mean_after $cells]
    if {$arrival / $late_derate > $trunk_ps} {
        utl::warn FLW 9820 [format "block_trunks: %s trunk of %.1f ps is over the planned %d ps" \
            $name [expr {$arrival / $late_derate}] $trunk_ps]
    }
}
