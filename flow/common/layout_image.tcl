# ============================================================================
# layout_image.tcl
# Layout picture of a stage database
# ============================================================================

# Run through ORFS's run target with OR_ARGS=-gui, IMAGE_ODB naming the
# database and IMAGE_FILE the picture. The committed picture in doc/images
# is made by 'make layout-image'.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(IMAGE_ODB)

if {![gui::enabled]} {
    error "layout_image.tcl: no GUI in this session (run it with -gui)"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# blocks, their names and the cell density; rails would hide the cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
# IMAGE_WIDTH in pixels, 1200 unless given
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -area $area -width $width $::env(IMAGE_FILE)
