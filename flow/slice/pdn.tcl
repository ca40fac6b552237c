# ============================================================================
# pdn.tcl
# Slice power grid, M1 to M5, with pins on M5
# ============================================================================

# The SRAMs block M1 to M3 and carry their supply rails across M4, so only
# the M5 straps reach them. With a VDD and VSS pair every 2.976 um, at least
# two pairs cross every 8.36 um wide SRAM wherever it stands, and
# pdn_check.tcl holds the grid to that.

source $::env(BSNA_FLOORPLAN)

set straps  [dict get $floorplan straps]
set master  [dict get $floorplan sram_master]
lassign [dict get $floorplan sram_halo] halo_x halo_y

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 \
    -width   [dict get $straps width] \
    -spacing [dict get $straps spacing] \
    -pitch   [dict get $straps pitch] \
    -offset  [dict get $straps offset]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The core grid leaves out its vias inside this halo. With the placement
# halo of 1.08 um, the edge below each SRAM fell on the VSS rail of the
# last row of cells, which then had no via up to M5 across the SRAM's
# width and fed its cells along the rail alone (0.9% of drop at the clock
# buffers there). Half a row less keeps that rail's vias; no cell stands
# in the half row between.
set rail_halo_y [expr {$halo_y - 0.135}]
define_pdn_grid -name sram -macro -cells $master -voltage_domains CORE \
    -halo [list $halo_x $rail_halo_y $halo_x $rail_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# ORFS runs pdngen after this file, and pdn_check.tcl after that.
