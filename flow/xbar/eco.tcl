# ============================================================================
# eco.tcl
# Repair round on the routed crossbar
# ============================================================================

# Run twice through ORFS's run target (three times with XBAR_CLOCK_ECO),
# each time with ECO_ODB naming a routed, filled database, ECO_SPEF its
# extraction (extract.tcl) and ECO_OUT the result. ECO_STEP=design takes
# 5_3_fillcell.odb and repairs what is left of slew, setup and hold
# against its extraction, and writes 5_4_eco.odb. ECO_STEP=hold takes
# that, extracted again after its rerouting, repairs hold alone and writes
# 5_route.odb. The slew round's buffers are judged on wire-load models
# until they are routed: on xbar_09 the design round read hold +6.9 ps,
# and sign-off read -4.45 ps on a scan hop after the reroute. ECO_STEP=clock
# sizes the clock's drivers toward the registers' mean (clock_eco.tcl) and
# then comes first, on 5_3_fillcell.odb. Only new and resized cells move,
# and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC is read on the extracted design, as sign-off reads it, so that
# at_mean_arrival picks its reference pin on the loaded tree, and the SPEF
# again after the SDC's set_load.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(BSNA_SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

puts [format "eco: before, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# pins and places of every signal net, to find the nets that change
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
}

set shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set shapes [$net getName] [net_shape $net]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
set step $::env(ECO_STEP)
if {$step eq "design"} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
    # Hold is mended here only where it fails. A margin made the first
    # round add a hold buffer on an input lane whose setup slack was below
    # 5 ps, and the legalizer put it 8 um away, which cost 21 ps of setup.
    repair_timing -hold -hold_margin 0 -verbose
} elseif {$step eq "clock"} {
    # Clock driver sizes only (clock_eco.tcl), ahead of the design round.
    source $::env(BSNA_ROOT)/flow/xbar/clock_eco.tcl
    puts "eco: clock, [xbar_clock_sizes]"
} elseif {$step eq "hold"} {
    # On routed wires the extraction here and sign-off's agree within a
    # few ps, which ECO_HOLD_MARGIN (ps) covers. Hold cells are placed only
    # where setup keeps its slack.
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
    error "eco.tcl: ECO_STEP is '$step': use clock, design or hold"
}

# Cells that kept their master are locked, so only new and resized cells
# move in the legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $name
    }
}
detailed_placement
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}

# Wires of nets whose pins changed or moved are routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $shapes $name] && [dict get $shapes $name] eq [net_shape $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental
if {$rerouted} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${step}_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The final report extracts the result and gives its slack.
write_db $::env(ECO_OUT)
