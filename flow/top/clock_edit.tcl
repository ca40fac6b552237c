# ============================================================================
# clock_edit.tcl
# Buffer insertion on clock nets, and timing updates
# ============================================================================

# Procedures for block_trunks.tcl and leaf_balance.tcl. Cells are placed
# where asked and legalized later with the rest of the tree's cells.

proc update_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

proc um_point {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

# A new buffer driving a new net, placed at x, y (um)
proc add_buffer {master_name name input x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 9831 "clock_edit: cell $master_name is not loaded"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation {*}[um_point $x $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Put a buffer between a net's driver and all its loads; returns the
# buffer. The loads move to a new net, which the buffer drives.
proc split_net {net master_name name x y} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set bterm_loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend bterm_loads $bterm
        }
    }
    set output [add_buffer $master_name $name $net $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach bterm $bterm_loads {
        $bterm disconnect
        $bterm connect $output
    }
    return [[ord::get_db_block] findInst $name]
}

# Put a cell in front of one input pin; returns the cell. The pin moves
# to a new net, which the cell drives.
proc insert_ahead {iterm master_name name x y} {
    set net    [$iterm getNet]
    $iterm disconnect
    set output [add_buffer $master_name $name $net $x $y]
    $iterm connect $output
    return [[ord::get_db_block] findInst $name]
}
