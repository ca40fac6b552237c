# ============================================================================
# images.tcl
# Crossbar layout picture and congestion map
# ============================================================================

# Run through ORFS's run target with OR_ARGS=-gui, IMAGE_KIND (route or
# congestion), IMAGE_ODB and IMAGE_FILE. 'make xbar-images' writes both
# pictures into doc/images.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(IMAGE_ODB)

if {![gui::enabled]} {
    error "images.tcl: no GUI in this session (run it with -gui)"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Misc/Scale bar" visible true

switch $::env(IMAGE_KIND) {
    route {
        # signal wires; the supply nets would hide the lanes
        gui::set_display_controls "Layers/M1" visible false
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    congestion {
        # The heat map reads the router's own grid, which a database does
        # not keep, so the global route runs once more with the flow's
        # settings.
        source $::env(FASTROUTE_TCL)
        global_route -congestion_iterations 30 -allow_congestion
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Instances/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
    }
    default {
        error "images.tcl: IMAGE_KIND is route or congestion, not $::env(IMAGE_KIND)"
    }
}

save_image -area $area -width 640 $::env(IMAGE_FILE)
