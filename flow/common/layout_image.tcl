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

# instances and pins, no supply straps
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1200 $::env(IMAGE_FILE)
