# ============================================================================
# clock_tree.tcl
# clk distribution from the port to block pins and register taps
# ============================================================================

# Sourced by pre_cts.tcl once the blocks' clock pins are off the net. The
# tree builder then makes only the local trees below the taps and the
# clock gates (CTS_ARGS, set at the end).

source $::env(TOP_FLOW)/clock_edit.tcl
source $::env(BSNA_FLOORPLAN)

# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
global spacing repeater node_cell tap_cell pin_cell tap_width taps nodes gate_taps

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spacing    $::env(TOP_CLOCK_SPACING)
set repeater   $::env(TOP_CLOCK_REPEATER)
set node_cell  $::env(TOP_CLOCK_NODE)
set tap_cell   $::env(TOP_CLOCK_TAP)
set pin_cell   $::env(TOP_CLOCK_PIN_DRIVER)
set tap_width  $::env(TOP_CLOCK_TAP_WIDTH)

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set port     [$block findBTerm clk]
set port_net [$port getNet]
set box      [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set core     [$block getCoreArea]
set root_y   [expr {[$core yMax] / double($dbu) - 1.0}]

set block_boxes {}
set slice_bottom 1e9
set xbar_top     0.0
foreach slot [dict get $floorplan blocks] {
    set x [dict get $slot x]
    set y [dict get $slot y]
    lappend block_boxes [list $x $y [expr {$x + [dict get $slot width]}] [expr {$y + [dict get $slot height]}]]
    if {[dict get $slot master] eq "bsna_slice"} {
        set slice_bottom [expr {min($slice_bottom, $y)}]
    } else {
        set xbar_top [expr {$y + [dict get $slot height]}]
    }
}
set channel_y [expr {($slice_bottom + $xbar_top) / 2}]

# block pins: {instance x y}, slices west to east
set slice_pins {}
set xbar_pin   {}
foreach entry $::block_clock_pins {
    set name  [lindex $entry 0]
    set inst  [$block findInst $name]
    set pin   [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[[$inst getMaster] getName] eq "bsna_slice"} {
        lappend slice_pins [list $name $pin_x $pin_y]
    } else {
        set xbar_pin [list $name $pin_x $pin_y]
    }
}
set slice_pins [lsort -real -index 1 $slice_pins]
if {[llength $slice_pins] != 4 || $xbar_pin eq ""} {
    utl::error FLW 9840 "clock_tree: expected four slice pins and one crossbar pin"
}

# Each side node stands in the channel midway between its two slice pins,
# which puts it in the gap between those slices.
set sides {}
foreach side {west east} pair {{0 1} {2 3}} {
    lassign $pair a b
    set x [expr {([lindex $slice_pins $a 1] + [lindex $slice_pins $b 1]) / 2}]
    dict set sides $side [dict create x $x y $channel_y \
        slices [list [lindex $slice_pins $a] [lindex $slice_pins $b]]]
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------

# the clk loads of the top itself: register clock pins and clock gates
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
    }
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    return [expr {$dx + $dy}]
}

set regions {}
foreach plan [dict get $floorplan regions] {
    dict set regions [dict get $plan name] [dict create box [dict get $plan box] sinks {}]
}
foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] x y
    set best ""
    set best_distance 1e9
    dict for {name region} $regions {
        set distance [box_distance $x $y [dict get $region box]]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set members [dict get $regions $best sinks]
    lappend members [list $iterm $x $y]
    dict set regions $best sinks $members
}

# ----------------------------------------------------------------------------
# Root, trunk and side nodes
# ----------------------------------------------------------------------------

# The root buffer stands at the port. The trunk runs down the gap between
# the two middle slices to the hub in the channel, and each side node is
# fed along the channel from the hub.
set root     [split_net $port_net $node_cell clk_root $port_x $root_y]
set root_net [[$root findITerm Y] getNet]
set net      [route_along $root_net [list [list $port_x $root_y] [list $port_x $channel_y]] \
                  $spacing $repeater clk_trunk]
set hub_net  [add_buffer $node_cell clk_hub $net $port_x $channel_y]

set side_nets {}
dict for {side node} $sides {
    set x [dict get $node x]
    set net [route_along $hub_net [list [list $port_x $channel_y] [list $x $channel_y]] \
                 $spacing $repeater clk_${side}_feed]
    set net [add_buffer $node_cell clk_$side $net $x $channel_y]
    dict set side_nets $side $net
}

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------

# Each slice pin is driven from beside it, from the channel. The crossbar
# needs its clock about 40 ps after the slices (its own insertion is that
# much shorter), and the slice pin nearest to it is about 77 um away, so
# its branch continues from there.
set pin_nets {}
proc drive_pin {name net x y pin_x pin_y} {
    global pin_cell
    set side   [expr {$pin_y > $y ? -1.5 : 1.5}]
    set output [add_buffer $pin_cell clk_pin_$name $net $pin_x [expr {$pin_y + $side}]]
    [[[ord::get_db_block] findInst $name] findITerm clk] connect $output
    return $output
}

set xbar_feed ""
lassign $xbar_pin xbar_name xbar_x xbar_y
dict for {side node} $sides {
    foreach pin [dict get $node slices] {
        lassign $pin name pin_x pin_y
        set net [route_along [dict get $side_nets $side] \
                     [list [list [dict get $node x] $channel_y] [list $pin_x $channel_y]] \
                     $spacing $repeater clk_${name}_feed]
        dict set pin_nets $name [drive_pin $name $net $pin_x $channel_y $pin_x $pin_y]
        set distance [expr {abs($pin_x - $xbar_x)}]
        if {$xbar_feed eq "" || $distance < [lindex $xbar_feed 1] - 1.0} {
            set xbar_feed [list $net $distance $pin_x]
        }
    }
}
lassign $xbar_feed net distance from_x
set net [add_buffer $repeater clk_${xbar_name}_feed_0 $net $from_x $channel_y]
set net [route_along $net [list [list $from_x $channel_y] [list $xbar_x $channel_y]] \
             $spacing $repeater clk_${xbar_name}_feed]
dict set pin_nets $xbar_name [drive_pin $xbar_name $net $xbar_x $channel_y $xbar_x $xbar_y]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# A register root at each side node feeds that side's register taps. The
# blocks' clock must arrive ahead of the registers by their own insertion,
# so clock_balance.tcl puts the registers' delay ahead of this root, where
# all of the side's registers share it.
set register_roots {}
dict for {side node} $sides {
    set net [add_buffer $node_cell clk_regs_$side [dict get $side_nets $side] \
                 [dict get $node x] [expr {$channel_y - 1.0}]]
    dict set register_roots $side $net
}

# A strip is fed from its side node to the middle of its half, then split
# in halves down to taps no wider than tap_width. Returns the taps as
# {net x0 x1 path} and the nodes as {net x y path}.
set taps  {}
set nodes {}
proc strip_tree {net from lo hi y path prefix} {
    global spacing repeater node_cell tap_cell tap_width taps nodes
    set centre [expr {($lo + $hi) / 2}]
    set points [path_to $from [list $centre $y]]
    if {[lindex $from 0] != $centre && [lindex $from 1] != $y} {
        set points [list $from [list [lindex $from 0] $y] [list $centre $y]]
    }
    set net  [route_along $net $points $spacing $repeater ${prefix}_feed]
    set path [expr {$path + [path_length $points]}]
    if {$hi - $lo > $tap_width} {
        set net [add_buffer $node_cell [string map {clk_tap_ clk_node_} $prefix] $net $centre $y]
        lappend nodes [list $net $centre $y $path]
        strip_tree $net [list $centre $y] $lo $centre $y $path ${prefix}0
        strip_tree $net [list $centre $y] $centre $hi $y $path ${prefix}1
    } else {
        set input $net
        set net [add_buffer $tap_cell $prefix $net $centre $y]
        lappend taps [list $net $lo $hi $y $path $input]
    }
}

# Strips are split at the port's x, a half to each side. Region boxes
# that are far wider than tall are strips, the others get one tap.
set strip_taps {}
set compact {}
dict for {name region} $regions {
    if {![llength [dict get $region sinks]]} {
        continue
    }
    lassign [dict get $region box] x0 y0 x1 y1
    if {$x1 - $x0 < 4 * ($y1 - $y0)} {
        lappend compact $name
        continue
    }
    set y [expr {($y0 + $y1) / 2}]
    foreach side {west east} lo [list $x0 [expr {max($x0, $port_x)}]] hi [list [expr {min($x1, $port_x)}] $x1] {
        if {$hi - $lo < 1.0} {
            continue
        }
        set node [dict get $sides $side]
        set taps {}
        strip_tree [dict get $register_roots $side] [list [dict get $node x] $channel_y] \
            $lo $hi $y 0.0 clk_tap_${name}_$side
        foreach tap $taps {
            dict lappend strip_taps $name [concat $tap $side]
        }
    }
}

# A compact region hangs from the node of its side (the side node or a
# node of a strip below the slice row) that brings its path nearest the
# mean path of the side's strip taps, on a route that crosses no block.
set tap_paths {}
dict for {name strip} $strip_taps {
    foreach tap $strip {
        dict lappend tap_paths [lindex $tap end] [lindex $tap 4]
    }
}
set compact_taps {}
foreach name $compact {
    lassign [dict get $regions $name box] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set side [expr {$x < $port_x ? "west" : "east"}]
    set goal 0.0
    if {[dict exists $tap_paths $side]} {
        set paths [dict get $tap_paths $side]
        set goal  [expr {[tcl::mathop::+ {*}$paths] / [llength $paths]}]
    }
    set node [dict get $sides $side]
    set candidates [list [list [dict get $register_roots $side] [dict get $node x] $channel_y 0.0]]
    foreach entry $nodes {
        lassign $entry net nx ny path
        if {$ny < $slice_bottom && ($nx < $port_x) == ($side eq "west")} {
            lappend candidates $entry
        }
    }
    set best ""
    foreach entry $candidates {
        lassign $entry net nx ny path
        set points [path_to [list $nx $ny] [list $x $y]]
        set crossing 0
        foreach box $block_boxes {
            set crossing [expr {$crossing || [path_crosses $points $box]}]
        }
        if {$crossing} {
            continue
        }
        # The balance step can only add delay, so a feed longer than the
        # goal is taken only when no feed reaches the goal within 5 um.
        set total [expr {$path + [path_length $points]}]
        set score [expr {$total > $goal + 5.0 ? 1e6 + $total : abs($total - $goal)}]
        if {$best eq "" || $score < [lindex $best 3]} {
            set best [list $entry $total $points $score]
        }
    }
    lassign $best entry total points score
    set net [route_along [lindex $entry 0] $points $spacing $repeater clk_tap_${name}_feed]
    set input $net
    set net [add_buffer $tap_cell clk_tap_$name $net $x $y]
    dict set compact_taps $name [list $net $total $side $input]
}

# ----------------------------------------------------------------------------
# Sinks onto the taps
# ----------------------------------------------------------------------------

# Clock gates go to a tap of their own beside their region's tap, on the
# same feed, so that the gated branches, one stage deeper, are balanced
# against the plain ones as taps rather than inside one local tree.
set gate_taps {}
proc gate_tap {net} {
    global gate_taps tap_cell
    set tap  [[$net getFirstOutput] getInst]
    set name [$tap getName]
    if {![dict exists $gate_taps $name]} {
        lassign [inst_centre $tap] x y
        dict set gate_taps $name [add_buffer $tap_cell ${name}_gates [[$tap findITerm A] getNet] $x $y]
    }
    return [dict get $gate_taps $name]
}

set tap_nets {}
dict for {name region} $regions {
    foreach sink [dict get $region sinks] {
        lassign $sink iterm x y
        if {[dict exists $compact_taps $name]} {
            set net [lindex [dict get $compact_taps $name] 0]
        } else {
            set net ""
            set best 1e9
            foreach tap [dict get $strip_taps $name] {
                lassign $tap tap_net lo hi
                set distance [expr {max(0.0, max($lo - $x, $x - $hi))}]
                if {$distance < $best} {
                    set net  $tap_net
                    set best $distance
                }
            }
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set net [gate_tap $net]
        } else {
            dict set tap_nets [$net getName] 1
        }
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The distribution nets keep the default rule. The channel under the
# slice row overflows at global route, and the router then gives a
# non-default rule up one net at a time, running its overflow rounds again
# after each (GRT-0273), which on this floorplan took longer than the
# whole stage.

set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]
puts $report [format "%-36s %8s %8s %8s %6s" tap x0 x1 path_um sinks]
set tap_count 0
dict for {name strip} $strip_taps {
    foreach tap $strip {
        lassign $tap net lo hi y path input side
        if {[dict exists $tap_nets [$net getName]]} {
            puts $report [format "%-36s %8.1f %8.1f %8.1f %6d" [$net getName] $lo $hi $path \
                              [expr {[llength [$net getITerms]] - 1}]]
            incr tap_count
        }
    }
}
dict for {name tap} $compact_taps {
    lassign $tap net path side
    if {[dict exists $tap_nets [$net getName]]} {
        puts $report [format "%-36s %8s %8s %8.1f %6d" [$net getName] - - $path \
                          [expr {[llength [$net getITerms]] - 1}]]
        incr tap_count
    }
}
dict for {name net} $gate_taps {
    puts $report [format "%-36s %8s %8s %8s %6d" [$net getName] - - - [expr {[llength [$net getITerms]] - 1}]]
    incr tap_count
}
close $report

# a region tap left with clock gates alone
foreach tap [concat {*}[dict values $strip_taps] [dict values $compact_taps]] {
    set net [lindex $tap 0]
    if {![dict exists $tap_nets [$net getName]]} {
        set inst [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}


# The tree builder makes the local trees below the taps and the clock
# gates, and the ring_clk tree. The distribution above is left
# as it stands because only these nets are named. The names go as plain
# text, because the builder splits them at spaces and keeps any braces.
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            lappend gated [$output getName]
        }
    }
}
set ring_net [[$block findBTerm ring_clk] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST) -apply_ndr none \
    -clk_nets [join [concat [dict keys $tap_nets] $gated [list [$ring_net getName]]] " "]]

utl::info FLW 9841 [format "clock_tree: %d taps, %d block pins, %d sinks moved, hub at %.1f %.1f" \
    $tap_count [dict size $pin_nets] [llength $sinks] $port_x $channel_y]
