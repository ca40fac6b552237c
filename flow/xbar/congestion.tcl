# ============================================================================
# congestion.tcl
# Global route of the placed crossbar and its congestion map
# ============================================================================

# Run through ORFS's run target with CONGESTION_DIR. The clock is routed
# as a signal here, since the tree is not built yet.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set folder $::env(CONGESTION_DIR)
file mkdir $folder

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $folder/congestion.rpt -verbose

# horizontal tracks across the vertical centre line, by layer
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
foreach name {M2 M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    puts "congestion: $name has [llength [$grid getGridY]] tracks across the centre line"
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

if {![gui::enabled]} {
    error "congestion.tcl: no GUI in this session, so no map is written (run it with -gui)"
}

set die  [$block getDieArea]
set dbu  [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 1400 $folder/congestion.png
