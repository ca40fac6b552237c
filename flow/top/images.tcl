# ============================================================================
# images.tcl
# Top layout picture and congestion map
# ============================================================================

# Run through ORFS's run target with OR_ARGS=-gui, IMAGE_KIND (route or
# congestion), IMAGE_ODB and IMAGE_FILE. 'make top-images' writes both
# pictures into doc/images.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IMAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {![gui::enabled]} {
    error "images.tcl: no GUI in this session (run it with -gui)"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

switch $::env(IMAGE_KIND) {
    route {
        # the top's signal layers, with the supply mesh hidden
        foreach layer {M1 M8 M9} {
            gui::set_display_controls "Layers/$layer" visible false
        }
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    congestion {
        # The global route stage keeps no routes in the database, so the
        # flow's router settings run once more on the tree's database.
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

save_image -area $area -width 800 $::env(IMAGE_FILE)
