# ============================================================================
# clock_eco.tcl
# clk leaves, gates and block pins to the mean, on extraction
# ============================================================================

# Run through ORFS's run target by 'make top-eco', on the final stage
# made afresh from the routed database and ahead of eco.tcl, which routes
# every signal net again. It writes 6_final.odb back, with the global
# route of the changed cells' nets.
#
# CLOCK_ECO_MODE selects what it changes. "sizes" sizes the block pin
# drivers, the clock gates and the leaf drivers toward the mean of the
# top's registers. "pads" moves whole branches: each tap driver and each
# block pin driver gains or loses delay cells ahead of it, so that its
# registers' mean, or the block's pin arrival plus the block's own
# insertion, comes nearest the mean of the five blocks. The step of one
# delay cell is CLOCK_ECO_STEP ps, late at the slow corner, as the tree
# stage measured it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The SDC is read on the extracted design, as sign-off reads it, and the
# SPEF again after its set_load.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_clock.spef

set ::clock_parasitics spef
set ::clock_spef       $::env(RESULTS_DIR)/6_clock.spef
source $::env(TOP_FLOW)/clock_edit.tcl
source $::env(TOP_FLOW)/clock_measure.tcl
source $::env(TOP_FLOW)/clock_trim.tcl

clock_update
set ::clock_tree_built 1
read_sdc $::env(BSNA_SDC_FILE)
set_propagated_clock [all_clocks]
clock_update
clock_map
clock_report $::env(REPORTS_DIR)/clock_eco_before.rpt "extracted, before the clock ECO"

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

lassign $::env(TOP_GRT_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER) ::env(MIN_CLK_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set mode $::env(CLOCK_ECO_MODE)
if {$mode eq "sizes"} {
    # The target is the mean of the top's registers as routed. Each block
    # pin driver is sized toward it with the block's insertion, then each
    # clock gate and each leaf driver toward it with its own registers'
    # mean, one size at a time for all those off it, with the extraction
    # read again after each step. Sizes only, so that the tree and its
    # routes stay as built.
    set target [dict get [pins_stats [concat {*}[dict values $::clock_tap_sinks]]] mean]
    set drivers {}
    foreach name [dict keys $::clock_blocks] {
        set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [list [[$driver getInst] getName] [list block_effective $name] $target]
        }
    }
    size_sweep_apart $drivers $::driver_sizes
    set gates  [size_group gates $target 2.0 2]
    set leaves [size_group leaves $target 3.0 2]
    set summary [format "%d clock gate and %d leaf steps" $gates $leaves]
} elseif {$mode eq "pads"} {
    # The blocks hold four fifths of the domain's registers, and after
    # routing the top's registers come out some 40 ps ahead of them, so
    # the target is the blocks' mean with their insertion. All taps and
    # block pins are changed in one round on the same extraction: the
    # new cells stand at their drivers, and their short nets have no
    # parasitics until eco.tcl routes them.
    set effective {}
    foreach name [dict keys $::clock_blocks] {
        lappend effective [block_effective $name]
    }
    set target [expr {[tcl::mathop::+ {*}$effective] / [llength $effective]}]
    set requests {}
    dict for {name pins} $::clock_tap_sinks {
        if {$name ne "none"} {
            lappend requests [list $name [list tap_mean $name]]
        }
    }
    foreach name [dict keys $::clock_blocks] {
        lappend requests [list clk_pin_$name [list block_effective $name]]
    }
    set step [expr {double($::env(CLOCK_ECO_STEP))}]
    # new delay cells are numbered apart from those of the tree stage
    set ::trim_cells 1000
    set change [pad_round $requests $target $step]
    # A block pin left within half a cell of the target takes the size of
    # its driver that brings it nearest, since one block holds a fifth of
    # the domain's registers.
    clock_update
    set drivers {}
    foreach name [dict keys $::clock_blocks] {
        lappend drivers [list clk_pin_$name [list block_effective $name] $target]
    }
    size_sweep_apart $drivers $::driver_sizes
    set added 0
    set removed 0
    dict for {name count} $change {
        if {$count > 0} {
            incr added $count
        } else {
            incr removed [expr {-$count}]
        }
        utl::info FLW 9882 [format "clock_eco: %s %+d delay cells" $name $count]
    }
    set summary [format "%d delay cells added and %d taken out on %d drivers, %.1f ps a cell; %d block pin drivers resized" \
        $added $removed [dict size $change] $step $::trim_sizes]
} else {
    utl::error FLW 9883 "clock_eco: CLOCK_ECO_MODE is '$mode': use sizes or pads"
}

# Only the new and the resized cells move in legalization.
set changed 0
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        incr changed
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental -allow_congestion

# The arrivals after the ECO are read on the same extraction, with the
# new sizes; the wires of the resized cells' nets are routed again by
# eco.tcl.
clock_report $::env(REPORTS_DIR)/clock_eco.rpt "extracted, after the clock ECO ($mode; new nets without parasitics)"
utl::info FLW 9881 [format "clock_eco: %s, target %.1f ps, %d cells changed (%s)" \
    $mode $target $changed $summary]
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
