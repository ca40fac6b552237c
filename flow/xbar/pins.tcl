# ============================================================================
# pins.tcl
# Pins by interface, edge and order from the level's plan
# ============================================================================

source $::env(BSNA_FLOORPLAN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die_x [lindex [dict get $floorplan die] 2]
set die_y [lindex [dict get $floorplan die] 3]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# Each group's ports are spread evenly from lo to hi along its edge, rotating
# over its layers, and every pin is snapped to a track of its own layer.
foreach group [dict get $floorplan pins] {
  set edge   [dict get $group edge]
  set lo     [dict get $group lo]
  set hi     [dict get $group hi]
  set layers [dict get $group layers]
  set ports  [dict get $group ports]
  set count  [llength $ports]
  set step   [expr {$count > 1 ? ($hi - $lo) / double($count - 1) : 0.0}]

  set index 0
  foreach name $ports {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins.tcl: the plan names $name, which is no port of [$block getName]"
    }
    set layer  [lindex $layers [expr {$index % [llength $layers]}]]
    set grid   [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set pitch  [expr {[lindex $tracks 1] - $origin}]
    set along  [expr {round(($lo + $step * $index) * $dbu)}]
    set along  [expr {($origin + $pitch * round(($along - $origin) / double($pitch))) / double($dbu)}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_x $along] }
      south { set location [list $along 0.0] }
      north { set location [list $along $die_y] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: ports missing from the plan: $unplaced"
}
