# ============================================================================
# clock_split.tcl
# Long branch nets of the register tree split in two
# ============================================================================

# Sourced by post_cts.tcl when CTS_SPLIT_UM is set, with parasitics
# estimated, before the trim. The tree builder ends its H-tree at taps that
# each drive a dozen leaf buffers across a quarter of the partition, with
# no buffer on the way: on the routed slice such a branch net held 113 um
# of M4 and M5, and its far leaves were clocked 75 ps after their branch
# buffer at the fast corner. Wire delay changes little between corners
# while cell delay doubles from fast to slow, so those leaves were late
# against the register mean at the fast corner alone, where every port
# budget's hold is judged. Each branch net whose driver and loads are all
# buffers of the tree and whose box has a half perimeter over CTS_SPLIT_UM is split
# along its longer side: each half of its loads gets a buffer of the
# driver's size at its centroid. The tree's dummy loads (inverters among
# them) stay on the net and do not stop the split. CTS_SPLIT_NETS (a glob)
# names the nets that may be split.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {$::env(CTS_SPLIT_UM) * $dbu}]
set split_nets $::env(CTS_SPLIT_NETS)

proc split_is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# branch nets: clock nets between buffers of the tree, leaf nets excluded
set branches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match *leaf* [$net getName]]
            || ![string match $split_nets [$net getName]]} {
        continue
    }
    set driver {}
    set loads {}
    set ok 1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set output [$inst getFirstOutput]
        # the tree's dummy loads (buffers or inverters that drive nothing) stay
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] eq "NULL"} {
            continue
        }
        if {![split_is_buffer $inst]} {
            set ok 0
            break
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {!$ok || $driver eq "" || [llength $loads] < 4 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $loads] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $limit} {
        lappend branches [list $net $driver $loads [expr {$width >= $height ? 0 : 1}]]
    }
}

set added 0
foreach branch $branches {
    lassign $branch net driver loads axis
    set name   [$net getName]
    set master [[$driver getInst] getMaster]
    # loads ordered along the longer side, then halved
    set ranked {}
    foreach iterm $loads {
        set location [[$iterm getInst] getLocation]
        lappend ranked [list [lindex $location $axis] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set half   [expr {[llength $ranked] / 2}]
    set groups [list [lrange $ranked 0 [expr {$half - 1}]] [lrange $ranked $half end]]
    set part 0
    foreach group $groups {
        set pins {}
        set sx 0
        set sy 0
        foreach entry $group {
            set iterm [lindex $entry 1]
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
            lappend pins [sta::find_pin [$iterm getName]]
        }
        set cx [expr {double($sx) / [llength $group] / $dbu}]
        set cy [expr {double($sy) / [llength $group] / $dbu}]
        insert_buffer -net $name -load_pins $pins -buffer_cell [$master getName] \
            -location [list $cx $cy] -buffer_name clksplit_${part}_$name -net_name clksplit_${part}_$name
        incr part
        incr added
    }
}
utl::info FLW 9740 "clock split: [llength $branches] branch nets longer than $::env(CTS_SPLIT_UM) um, $added buffers added"
