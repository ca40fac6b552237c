# ============================================================================
# scan_restitch.tcl
# Chain order by clock leaf once the tree is built
# ============================================================================

# Sourced by post_cts.tcl ahead of timing repair when SCAN_RESTITCH is 1.
# Each chain keeps its flops, its head and its tail, and its flops are put
# in order of their clock leaf net, so that neighbours in a chain share a
# leaf and their QN to SI paths see no skew. The leaves follow each other in
# the order in which the placed chain first reached them. Buffers left
# without loads between the old neighbours are removed.

set block       [ord::get_db_block]
set chain_count [expr {$::env(SCAN_CHAINS)}]
set port_base   [expr {[info exists ::env(SCAN_PORT_BASE)] ? $::env(SCAN_PORT_BASE) : 0}]

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# scan flop whose SI a net reaches, through buffers; returns flop and the
# net on its SI pin
proc restitch_next {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                return [list $inst $current]
            }
            if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return {}
}

proc restitch_trace {block bit} {
    set net   [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set order {}
    set head  ""
    while {1} {
        set next [restitch_next $net]
        if {![llength $next]} {
            break
        }
        lassign $next flop si_net
        if {$head eq ""} {
            set head $si_net
        }
        if {$flop in $order} {
            utl::error FLW 9721 "scan restitch: chain $bit passes [$flop getName] twice"
        }
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return [list $head $order]
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains_cts.rpt w]
puts $report [format "%-5s %6s %7s %7s" bit flops leaves changes]

set total_before 0
set total_after  0
set old_nets {}
for {set bit $port_base} {$bit < $port_base + $chain_count} {incr bit} {
    lassign [restitch_trace $block $bit] head order
    if {[llength $order] < 3} {
        continue
    }
    set tail  [lindex $order end]
    set inner [lrange $order 0 end-1]

    # groups by leaf, in order of first appearance
    set groups {}
    set before 0
    set previous ""
    foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr before
        }
        set previous $leaf
    }
    foreach flop $inner {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set tail_leaf [[[$tail findITerm CLK] getNet] getName]
    if {[dict exists $groups $tail_leaf]} {
        set members [dict get $groups $tail_leaf]
        dict unset groups $tail_leaf
        dict set groups $tail_leaf $members
    }
    set new_order [concat {*}[dict values $groups] [list $tail]]

    # stitch
    set input $head
    foreach flop $new_order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $input} {
            lappend old_nets [[$si getNet] getName]
            $si disconnect
            $si connect $input
        }
        set qn [$flop findITerm QN]
        set input [$qn getNet]
        if {$input eq "NULL"} {
            set input [odb::dbNet_create $block "scan_[$flop getName]_QN"]
            $qn connect $input
        }
    }

    set after 0
    set previous ""
    foreach flop $new_order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr after
        }
        set previous $leaf
    }
    incr total_before $before
    incr total_after  $after
    puts $report [format "%-5s %6d %7d %7d" $bit [llength $new_order] [dict size $groups] $after]
}
close $report

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------

# Only the drivers of nets that lost their SI loads are looked at, so the
# tree's dummy loads stay.
proc restitch_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set removed 0
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [restitch_loads $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend old_nets [$input getName]
    }
}

utl::info FLW 9722 "scan restitch: leaf changes along the chains $total_before before, $total_after after; $removed buffers removed"
