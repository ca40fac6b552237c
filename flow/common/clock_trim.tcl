# ============================================================================
# clock_trim.tcl
# Port registers centred on the mean register arrival
# ============================================================================

# Sourced by post_cts.tcl when CTS_TRIM is 1, with clocks propagated and
# parasitics estimated. Port budgets count from the mean register arrival,
# and a port register clocked after the mean costs hold buffers on every
# input it samples. The tree builder balances its macro tree (the clock
# gates and their registers) against the register tree, where every port
# register lies, at one corner only, and leaves the port registers 10 to
# 15 ps after the mean at the slow corner and 30 at the fast one, where its
# wires weigh more. The branches that leave the clock port are trimmed here
# to bring the mean arrival of the port registers near that of all
# registers at both corners (the larger gap is judged): each step either gives a branch's
# root buffer another size (CTS_TRIM_MASTERS) or puts one more buffer of the
# root's size in front of it, and the step that closes the gap most is
# kept, until none closes it further or CTS_TRIM_STEPS steps are taken.
# Ports named in CTS_TRIM_IGNORE (the test controls) do not count.

set block  [ord::get_db_block]
set steps  [expr {[info exists ::env(CTS_TRIM_STEPS)] ? $::env(CTS_TRIM_STEPS) : 4}]
set ignore [expr {[info exists ::env(CTS_TRIM_IGNORE)] ? $::env(CTS_TRIM_IGNORE) : {}}]
set masters {}
if {[info exists ::env(CTS_TRIM_MASTERS)]} {
    foreach name $::env(CTS_TRIM_MASTERS) {
        lappend masters [[ord::get_db] findMaster $name]
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

proc trim_is_buffer {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# registers' clock pins below a pin, through buffers and clock gates
proc trim_sinks {iterm} {
    set sinks {}
    set queue [list $iterm]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set inst   [$current getInst]
        set master [$inst getMaster]
        if {![trim_is_buffer $master] && ![string match ICG* [$master getName]]} {
            if {![$master isBlock] && [[$current getMTerm] getName] eq "CLK"} {
                lappend sinks [$current getName]
            }
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} {
            continue
        }
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                lappend queue $load
            }
        }
    }
    return $sinks
}

# mean late arrival at the slow corner (max) or early at the fast one (min)
proc trim_mean {sinks {side max}} {
    set times {}
    foreach sink $sinks {
        set time [get_property [sta::find_pin $sink] arrival_${side}_rise]
        if {[string is double -strict $time] && abs($time) < 1e5} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# branches: the loads on each clock port's net
set branches {}
set all_sinks {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sinks [trim_sinks $iterm]
                if {[llength $sinks]} {
                    lappend branches $iterm
                    lappend all_sinks {*}$sinks
                }
            }
        }
    }
}

# Port registers: those that sample an input or drive an output, through
# buffers only, since every port of a partition has a register at its edge.
proc trim_through_buffers {net direction} {
    set found {}
    set queue [list $net]
    set seen  {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "in" && [$iterm isInputSignal]} {
                if {[trim_is_buffer $master]} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend queue $output
                    }
                } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
                    lappend found [[$inst findITerm CLK] getName]
                }
            }
            if {$direction eq "out" && [$iterm isOutputSignal]} {
                if {[trim_is_buffer $master]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                            lappend queue [$pin getNet]
                        }
                    }
                } elseif {[$inst findITerm CLK] ne "NULL"} {
                    lappend found [[$inst findITerm CLK] getName]
                }
            }
        }
    }
    return $found
}

set port_sinks {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getName] in $ignore
            || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}]
    lappend port_sinks {*}[trim_through_buffers $net $direction]
}
set port_sinks [lsort -unique $port_sinks]

# gaps at the slow and the fast corner; a step is judged by the larger
proc trim_gap {port_sinks all_sinks} {
    report_worst_slack -max
    set slow [expr {[trim_mean $port_sinks max] - [trim_mean $all_sinks max]}]
    set fast [expr {[trim_mean $port_sinks min] - [trim_mean $all_sinks min]}]
    return [list [expr {max(abs($slow), abs($fast))}] $slow $fast]
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

proc trim_insert {block iterm index} {
    set root   [$iterm getInst]
    set name   "clock_trim_${index}"
    set buffer [odb::dbInst_create $block [$root getMaster] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    set input [$iterm getNet]
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $input
        }
    }
    [$buffer getFirstOutput] connect $net
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    return $buffer
}

proc trim_remove {iterm buffer} {
    set net   [$iterm getNet]
    set input ""
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            set input [$pin getNet]
        }
    }
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    estimate_parasitics -placement
}

set gap [trim_gap $port_sinks $all_sinks]
utl::info FLW 9730 [format "clock trim: %d port registers of %d, %+.1f ps from the mean at the slow corner, %+.1f at the fast" \
    [llength $port_sinks] [llength $all_sinks] {*}[lrange $gap 1 2]]

set index 0
for {set step 0} {$step < $steps} {incr step} {
    set best      ""
    set best_gap  $gap
    foreach iterm $branches {
        set root     [$iterm getInst]
        set original [$root getMaster]
        foreach master $masters {
            if {$master eq $original} {
                continue
            }
            $root swapMaster $master
            estimate_parasitics -placement
            set trial [trim_gap $port_sinks $all_sinks]
            if {[lindex $trial 0] < [lindex $best_gap 0]} {
                set best     [list size $iterm $master]
                set best_gap $trial
            }
            $root swapMaster $original
        }
        set buffer [trim_insert $block $iterm $index]
        set trial  [trim_gap $port_sinks $all_sinks]
        if {[lindex $trial 0] < [lindex $best_gap 0]} {
            set best     [list buffer $iterm]
            set best_gap $trial
        }
        trim_remove $iterm $buffer
    }
    if {$best eq ""} {
        break
    }

    lassign $best kind iterm master
    set root [$iterm getInst]
    if {$kind eq "size"} {
        $root swapMaster $master
        estimate_parasitics -placement
        set action "[$root getName] as [$master getName]"
    } else {
        trim_insert $block $iterm $index
        set action "buffer clock_trim_$index before [$root getName]"
        incr index
    }
    set gap [trim_gap $port_sinks $all_sinks]
    utl::info FLW 9731 [format "clock trim: %s, port registers %+.1f ps from the mean at the slow corner, %+.1f at the fast" \
        $action {*}[lrange $gap 1 2]]
}
