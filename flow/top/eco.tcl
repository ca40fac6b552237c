# ============================================================================
# eco.tcl
# Repair of the last violations on the routed top
# ============================================================================

# Run three times through ORFS's run target by 'make top-eco':
# ECO_STEP=design repairs slew and capacitance on 6_final.odb and writes
# 6_eco_design.odb, ECO_STEP=timing repairs setup and hold on that and
# writes 6_eco_timing.odb, and ECO_STEP=slew repairs slew and capacitance
# once more and writes 6_1_fill.odb, from which the final report and the
# GDS are made once more. The last round is there because the second
# round's sizing, hold cells and reroute are not checked for slew: in the
# release build one pin on the rd_word[4] broadcast came out at 321.2 ps
# against 320 ps at SS, in this stage's extraction as in sign-off's. Each
# round times the routed top with extracted parasitics at both corners and
# routes every signal net again along its guides. Unchanged cells are
# locked while the new and resized ones are legalized. A round that finds
# nothing to repair passes its database on as it stands.

# The SDC is read once, after the first extraction, because OpenSTA can't
# replace a port delay that has a reference pin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(ECO_STEP)
set eco_in  [dict get {design 6_final timing 6_eco_design slew 6_eco_timing} $step]
set eco_out [dict get {design 6_eco_design timing 6_eco_timing slew 6_1_fill} $step]
read_db $::env(RESULTS_DIR)/$eco_in.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's own loader sets the dont-use list, and this script does not
# use it. Without the list, repair_design buffered the pacer's broadcast
# with HB1xp67 delay cells and setup went from -14.9 to -274.6 ps.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through a SPEF, read for each
# corner. Without it, an earlier version of this stage timed the routed
# top on wire-load models and repaired 2,129 hold misses that sign-off
# does not see. The SDC is read on the extracted design, as sign-off reads
# it, and the SPEF again after its set_load.
define_process_corner -ext_model_index 0 X
proc eco_read_spef {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
    }
}
proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco.spef
    eco_read_spef
}

eco_extract
set ::clock_tree_built 1
read_sdc $::env(BSNA_SDC_FILE)
set_propagated_clock [all_clocks]
eco_read_spef

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# the flow's routing layers and adjustments, for both routers
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# The partitions' views take their input constraints at 0 ps input slew
# (specification, section 5.6), so a slow edge at a partition input costs
# inside the partition, in its input buffer and hold cells, time that this
# stage's timing does not see. Flat timing showed about 0.35 ps for each ps
# of slew at the pin: u_slice3/rd_bsn[30] had 258 ps of slew and +68.3 ps
# of setup slack in the top's timing, and -20.9 ps flat (run record
# clock_skew). So each partition input whose setup slack is under
# pin_slack_factor times its slew has its driver, where that is a buffer,
# sized up one size at a time until the slew at the pin is at most
# pin_slew_target or the sizes run out. On these long nets sizing alone
# leaves most of the slew (258 to 150 ps at BUFx24 on rd_bsn[30]), so a
# pin still over the target gets a buffer of its own, halfway between the
# driver and the pin, which drives the pin alone. Beside the pin instead,
# the buffer took 136.0 ps on the slow edge of the long net and flat setup
# into u_slice3 came to -12.4 ps (run D of run record clock_skew), against
# -0.6 ps halfway (run C). ECO_PIN_STEP=1 turns the step on. It runs in the last
# round, on the setup and hold round's result: in the first round it picked
# other pins than the one that then missed. Nothing after it repairs setup
# or hold: a new buffer lengthens the path it stands on, a larger driver
# shortens it a little and loads the net ahead of it more, and the views,
# timed at 0 ps, already take hold inside the partitions at its fastest.
# Sign-off's figures after routing are the check.
set pin_slack_factor 0.75
set pin_slew_target  60.0
set pin_buffer       BUFx8_ASAP7_75t_L
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

proc pin_slew {pin} {
    sta::worst_slack_cmd max
    return [get_property $pin slew_max]
}

proc pin_buffer_ahead {pin driver number} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set to    [$iterm getBBox]
    set from  [[sta::sta_to_db_pin $driver] getBBox]
    set x [expr {([$to xMin] + [$to xMax] + [$from xMin] + [$from xMax]) / 4}]
    set y [expr {([$to yMin] + [$to yMax] + [$from yMin] + [$from yMax]) / 4}]
    set name   eco_pin_buffer_$number
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $::pin_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $iterm connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $name
}

proc sharpen_partition_inputs {} {
    global pin_slack_factor pin_slew_target buffer_sizes
    sta::worst_slack_cmd max
    set pins {}
    foreach inst [get_cells -quiet {u_slice* u_xbar}] {
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            set slew  [get_property $pin slew_max]
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack eq ""} {
                continue
            }
            if {$slew > $pin_slew_target && $slack < $pin_slack_factor * $slew} {
                lappend pins [list $pin $slew $slack]
            }
        }
    }
    set resized 0
    set buffered 0
    set left 0
    foreach entry $pins {
        lassign $entry pin slew slack
        set name   [get_full_name $pin]
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        set cell   [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
        set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
        if {$driver eq ""} {
            utl::info FLW 9905 [format "eco: %s %.1f ps slew, %.1f ps slack, no driver found; left" $name $slew $slack]
            incr left
            continue
        }
        set now $slew
        set what "driver $master"
        if {[regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
            set index [lsearch $buffer_sizes $size]
            while {$now > $pin_slew_target && $index >= 0 && $index + 1 < [llength $buffer_sizes]} {
                incr index
                replace_cell [get_full_name $cell] [lindex $buffer_sizes $index]_ASAP7_75t_$flavour
                set now [pin_slew $pin]
            }
            set what "driver [get_full_name $cell] now [get_property $cell ref_name]"
            incr resized
        }
        if {$now > $pin_slew_target} {
            set buffer [pin_buffer_ahead $pin $driver $buffered]
            incr buffered
            set now [pin_slew $pin]
            append what ", $buffer ahead of the pin (its net not yet routed)"
        }
        utl::info FLW 9904 [format "eco: %s from %.1f to %.1f ps slew (%.1f ps slack before); %s" \
            $name $slew $now $slack $what]
        if {$now > $pin_slew_target} {
            incr left
        }
    }
    utl::info FLW 9906 [format "eco: %d partition inputs with less setup slack than %.2f times their slew; %d drivers resized, %d buffers added, %d pins still over %.0f ps" \
        [llength $pins] $pin_slack_factor $resized $buffered $left $pin_slew_target]
}

# The resizer keeps the extraction on a net whose driver or loads it only
# resizes, but judges a net that it creates on wire-load models (EST-0027).
# Slew and capacitance are therefore repaired in a round of their own,
# whose buffers get a margin, and setup and hold are repaired after the
# next extraction, setup by sizing alone.
# The margins are in percent of the limits.
if {$step eq "design"} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
} elseif {$step eq "slew"} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    if {$::env(ECO_PIN_STEP)} {
        sharpen_partition_inputs
    }
} else {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering \
        -skip_buffer_removal -skip_gate_cloning -verbose
    set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $hold_cells
    repair_timing_helper -hold
    set_dont_use $hold_cells
    repair_timing_helper -hold
}

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
        continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
# A round that changed nothing passes its database on as it stands.
if {![llength $changed]} {
    file copy -force $::env(RESULTS_DIR)/$eco_in.odb $::env(RESULTS_DIR)/$eco_out.odb
    write_sdc $::env(RESULTS_DIR)/$eco_out.sdc
    utl::info FLW 9903 "eco $step: nothing to repair, $eco_in.odb copied"
    return
}

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
utl::info FLW 9901 "eco $step: [llength $changed] cells added or resized"

# Every signal net loses its wires and is routed again along its guides.
# With only the changed nets' wires removed, the router stopped with
# DRT-1231 (a pin without access point) on an untouched scan-enable net.
# The incremental global route may end with local overflow around the
# added hold cells (GRT-0116 on 837 of them), which detailed routing
# clears.
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Extraction drops the router's patches (min-area and end-of-line fill),
# so the database is written before it.
orfs_write_db $::env(RESULTS_DIR)/$eco_out.odb
write_sdc $::env(RESULTS_DIR)/$eco_out.sdc

eco_extract
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 9902 [format "eco $step: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
