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
