# ============================================================================
# write_views.tcl
# Liberty view and abstract of one block at one corner
# ============================================================================

# Run once a corner, each in its own session: with several corners loaded,
# every view takes the slow corner's clock-to-output, which hides hold at
# the top. The view is written from the clock alone, with no drivers and no
# derates, because the top applies its own to every arc of the view.

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set odb    $::env(VIEW_ODB)
set folder $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

foreach library $::env(VIEW_[string toupper $corner]_LIBS) {
    read_liberty $library
}
read_db $odb
if {[[ord::get_db_block] getName] ne $design} {
    error "write_views.tcl: $odb holds [[ord::get_db_block] getName], not $design"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Clock and parasitics
# ----------------------------------------------------------------------------

regexp {^([0-9])_} [file tail $odb] -> stage

create_clock -name clk -period 889 [get_ports clk]
if {$stage >= 4} {
    set_propagated_clock [get_clocks clk]
}
set_clock_latency -source 0 [get_clocks clk]

set spef [file rootname $odb].spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {$stage >= 3} {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $folder
write_timing_model -library_name ${design}_${corner} -cell_name $design \
    $folder/${design}_${corner}.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
utl::info FLW 9701 "views of $design at $corner from [file tail $odb] in $folder"
