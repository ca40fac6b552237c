# ============================================================================
# pdn.tcl
# Top power grid: M8 and M9 mesh down to the blocks' pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The blocks' abstracts obstruct every layer that they use, so straps of a
# layer stop at a block that uses it: M5 runs only between the blocks, M6
# crosses the slices but not the crossbar, M7 gives way to the crossbar's
# own M7 straps, and M8 and M9 cross everything.
# The M9 straps are the supply pins, where the bumps land. Each pitch of a
# layer starts with VSS, and the offset places that strap's centre.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.60 -offset 5.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.80 -offset 4.000

# M8 and M9 carry no signals, so they are filled to two thirds with straps
# at the layers' largest width (2 um), 1.125 um apart (at least 1 um beside
# a strap over 1 um wide). The M9 offset keeps two straps of each net under
# every 16 um bump pad of flow/floorplan/bumps.py.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.125 -pitch 6.250 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.125 -pitch 6.250 -offset 5.710

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the kit's cut spacing, so the cuts are
# spread to a pitch of 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays need the same at 114 nm, or the layout's vias fail the deck.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Block grids
# ----------------------------------------------------------------------------

source $::env(BSNA_FLOORPLAN)
lassign [dict get $floorplan block_halo] halo_x halo_y
# The core grid leaves out its vias inside a block grid's halo. With the
# placement halo, the edge below each slice fell on the VSS rail of the
# channel's last row, which then had no via up to M5 under the whole slice
# row and fed its cells along the rail alone (6.6% of drop there). Half a
# row less keeps that rail's vias; no cell stands in the half row between.
set rail_halo_y [expr {$halo_y - 0.135}]
set halo [list $halo_x $rail_halo_y $halo_x $rail_halo_y]

# slices: M5 straps as pins, crossed by the core's M6 straps
define_pdn_grid -macro -cells bsna_slice -name slice_pins -voltage_domains CORE -halo $halo
add_pdn_connect -grid slice_pins -layers {M5 M6}

# crossbar: M6 straps as pins, crossed by M7 straps of its own grid
define_pdn_grid -macro -cells bsna_xbar -name xbar_pins -voltage_domains CORE -halo $halo
# The drop analysis draws a block's current at the middle of each of its
# pin shapes, and the crossbar's M6 pins span its width. Its M7 straps are
# at half the core's pitch, with a VSS and VDD pair astride its middle
# (55 um from its west edge), and the core's M7 straps give way to them.
add_pdn_stripe  -grid xbar_pins -layer M7 -width 0.544 -spacing 0.128 -pitch 5.40 -offset 0.664
add_pdn_connect -grid xbar_pins -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid xbar_pins -layers {M7 M8}
