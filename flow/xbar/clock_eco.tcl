# ============================================================================
# clock_eco.tcl
# Crossbar clock drivers sized toward the register mean, on extraction
# ============================================================================

# Sourced by eco.tcl with ECO_STEP=clock, on the routed, filled database
# and its extraction, after the incremental global route has started;
# eco.tcl then legalizes the resized cells and routes their nets again.
#
# Inside the crossbar the registers behind one leaf driver arrive within
# 3 ps of each other (median 0.5 ps, stage_1's flat clock report), while
# the leaf drivers' means spread over 16.8 ps and those of their parents
# over 13.6 ps. So the late spread lies between drivers, and a driver's
# size can move its registers as a whole: the clock gate, then the
# parents of the leaves, toward the mean of all registers as it was
# before the ECO, so that the block's insertion, to which the top's tree
# is balanced, stays where it was. Each level is swept (size_sweep of
# clock_trim.tcl: every driver takes each size in turn and keeps the one
# nearest the target; the parents apart, those on one input net in
# turn), and kept only if it lowers the late spread of all registers.
#
# A driver's size also changes the load on its parent and so moves its
# siblings. On release_2's crossbar (derated late spread 20.5 ps before):
# every driver stepped one size at a time, all at once, ran away (37.3 ps,
# the mean 13 ps later); the gate and the parents swept gave 16.0 ps; the
# leaves then swept all at once gave 24.7 ps, and the 86 furthest off the
# mean swept apart 19.6 ps, and both were put back. So the leaves keep
# their sizes. Routed, that build read 32.3 ps of late skew in make
# xbar-clock, against 21.5 ps without the ECO: the clock gate's registers
# came 19 ps later than before, behind a larger gate, and those of the
# resized parents 5 to 8 ps later (run record clock_skew). So
# XBAR_CLOCK_ECO stays off.

source $::env(BSNA_ROOT)/flow/top/clock_measure.tcl
source $::env(BSNA_ROOT)/flow/top/clock_trim.tcl

set ::clock_parasitics spef
set ::clock_spef       $::env(ECO_SPEF)

# The sizes are judged at the slow corner alone, so only its parasitics
# are read again after each change; eco.tcl times nothing more before it
# routes the changed nets, and the next round reads a new extraction.
proc clock_update {} {
    read_spef -corner slow $::clock_spef
    sta::worst_slack_cmd max
}

# register clock pins and the clock cells above each, nearest first
proc xbar_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        utl::error FLW 9891 "clock_eco: no register clock pin found"
    }
    return $pins
}

proc drivers_above {pin} {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend chain $inst
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $chain
}

# {driver {pin ...}} for the drivers of one kind: "leaf" (the buffer on a
# register's clock pin), "node" (the buffer above a leaf) or "gate" (a
# clock gate anywhere above)
proc xbar_groups {kind} {
    set groups {}
    foreach pin [xbar_clock_pins] {
        set chain [drivers_above $pin]
        set chosen ""
        switch $kind {
            leaf { set chosen [lindex $chain 0] }
            node { set chosen [lindex $chain 1] }
            gate {
                foreach inst $chain {
                    if {[string match ICG* [[$inst getMaster] getName]]} {
                        set chosen $inst
                        break
                    }
                }
            }
        }
        if {$chosen eq ""} {
            continue
        }
        set master [[$chosen getMaster] getName]
        if {$kind eq "gate" ? [string match ICG* $master] : [string match BUF* $master]} {
            dict lappend groups [$chosen getName] $pin
        }
    }
    return $groups
}

proc xbar_spread {} {
    set stats [pins_stats [xbar_clock_pins]]
    return [list [dict get $stats mean] [expr {[dict get $stats max] - [dict get $stats min]}]]
}

# the masters of a list of drivers, and putting them back
proc masters_of {names} {
    set masters {}
    foreach name $names {
        dict set masters $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
    return $masters
}

proc restore_masters {masters} {
    dict for {name master} $masters {
        if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $master} {
            replace_cell $name $master
        }
    }
    clock_update
}

proc xbar_clock_sizes {} {
    clock_update
    lassign [xbar_spread] target spread
    utl::info FLW 9892 [format "clock_eco: before, register mean %.1f ps, late spread %.1f ps (derated)" \
        $target $spread]
    set kept {}
    foreach {kind sizes} [list gate $::gate_sizes node $::node_sizes] {
        set groups [xbar_groups $kind]
        set masters [masters_of [dict keys $groups]]
        set requests {}
        dict for {driver pins} $groups {
            lappend requests [list $driver [list group_mean $pins] $target]
        }
        if {$kind eq "gate"} {
            size_sweep $requests $sizes
        } else {
            size_sweep_apart $requests $sizes
        }
        lassign [xbar_spread] mean trial
        set changed 0
        dict for {name master} $masters {
            if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $master} {
                incr changed
            }
        }
        if {$trial < $spread - 0.5} {
            set spread $trial
            lappend kept "$changed $kind sizes"
            set verdict kept
        } else {
            restore_masters $masters
            set verdict "put back"
        }
        utl::info FLW 9893 [format "clock_eco: %d %s drivers of %d resized, mean %.1f ps, late spread %.1f ps: %s" \
            $changed $kind [dict size $groups] $mean $trial $verdict]
    }
    lassign [xbar_spread] mean spread
    utl::info FLW 9894 [format "clock_eco: after, register mean %.1f ps, late spread %.1f ps (derated)" \
        $mean $spread]
    return [expr {[llength $kept] ? [join $kept ", "] : "no size kept"}]
}
