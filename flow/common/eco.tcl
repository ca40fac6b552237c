# ============================================================================
# eco.tcl
# Timing repair on the routed database, then reroute
# ============================================================================

# Run through ORFS 'make run' with ECO_ODB (the routed database) and
# ECO_OUT (the database to write, with its .sdc beside it). The SDC is the
# level's own (BSNA_SDC_FILE), read on the built tree, and the parasitics
# are extracted from the routes with the platform's rules. When the extracted
# timing is met, the database is written unchanged. Otherwise the misses are
# repaired once, with the cells already placed held in place, the design
# routed again along its guides and the rows filled again.
# Hold is repaired to ECO_HOLD_MARGIN (5 ps), since hold inside a block
# reads 4 to 6 ps worse in flat timing than alone.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(BSNA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# ----------------------------------------------------------------------------
# Extraction and slack
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# The SPEF is read once for each corner: read once, the fast corner's hold
# came out a few ps away from sign-off's.
proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 9801 [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, setup tns %.1f ps" \
        $label $setup $hold [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    return [list $setup $hold]
}

# pins of every net with their places, to count the nets an edit changed
proc eco_pin_places {} {
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$iterm getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

eco_extract
lassign [eco_slack routed] setup hold

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set router_args [list -verbose 0 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]

# Extraction drops the router's patches (min-area and end-of-line fill),
# so a database is never written after it. When the routed database meets
# timing it is copied as it stands.
if {$setup >= 0 && $hold >= 0} {
    file copy -force $::env(ECO_ODB) $::env(ECO_OUT)
    write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
    utl::info FLW 9804 "eco: timing met, $::env(ECO_ODB) copied"
    return
}

remove_fillers
set before [eco_pin_places]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Buffer removal is skipped: on a routed slice it crashed in
# estimateSlewsAfterBufferRemoval.
if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
}

# delay cells first, as after the tree, then buffers
if {[env_var_exists_and_non_empty CTS_HOLD_CELLS]} {
    set hold_cells [get_lib_cells $::env(CTS_HOLD_CELLS)]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move: the others are locked while the
# rows are legalized, so that few routed nets lose their pins.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets get new guides, and every signal net loses its wires
# and is routed again along its guides. A reroute of the changed nets
# alone left some 900 untouched nets broken (checkConnectivity) and
# then crashed the router.
set touched 0
dict for {name pins} [eco_pin_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr touched
    }
}
utl::info FLW 9803 "eco: $touched nets changed"
global_route -end_incremental
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route {*}$router_args
filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} {
    utl::error FLW 9802 "eco: the design has unrouted nets"
}
orfs_write_db $::env(ECO_OUT)
orfs_write_sdc [file rootname $::env(ECO_OUT)].sdc

eco_extract
eco_slack repaired
