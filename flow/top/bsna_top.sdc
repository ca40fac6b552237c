# ============================================================================
# bsna_top.sdc
# Aligner top constraints for func, shift and the flow
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty views.
# SIGNOFF_MODE selects func or shift. The flow reads this file without it
# and gets the func clocks with scan_en and test_mode left free, so that the
# scan inputs are timed and the shift paths get hold repair as well.

source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "bsna_top.sdc: unknown mode '$mode' (func, shift or flow)"
}

# ============================================================================
# Clocks clk and ring_clk
# ============================================================================

set period [dict get {func 889 shift 10000 flow 889} $mode]

create_clock -name clk      -period $period [get_ports clk]
create_clock -name ring_clk -period 10000   [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# ============================================================================
# Test controls
# ============================================================================

if {$mode eq "func"} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps test_mode low, so the gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
    # Shift mode selects the scan input of every flop.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode holds every clock gate open.
    set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its cells carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The blocks' views give their pins no slew limit, so the kit's own 320 ps
# is set for the whole design, and the long nets into the blocks are
# buffered like any other.
set_max_transition 320 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

# Scan chain 60 is the ring node's, so its ports belong to ring_clk.
set ring_chain 60
set main_scan_in  {}
set main_scan_out {}
for {set bit 0} {$bit < $ring_chain} {incr bit} {
    lappend main_scan_in  "scan_in\[$bit\]"
    lappend main_scan_out "scan_out\[$bit\]"
}
set ring_scan_in  "scan_in\[$ring_chain\]"
set ring_scan_out "scan_out\[$ring_chain\]"

# Delays count from the mean clock arrival at the registers. The shift
# column keeps the func values in absolute time, except on the scan ports,
# and the flow uses the func column. The scan ports carry no data in func,
# where scan_en is low, and their chains reach across the die from the west
# edge (the chains of u_slice2 and u_slice3 from the east edge), so their
# func budget of 100 ps mainly keeps those wires timed.
#
#   direction  clock     ports                                           func         shift
#                                                                        max   min    max   min
set budgets [subst {
    input   clk       {rx_valid rx_sop rx_eop rx_data rx_bsn}            470   0      470   0
    input   clk       {ref_valid ref_sop ref_bsn}                        330   0      330   0
    input   clk       {scan_en test_mode}                                500   0      500   0
    input   clk       {$main_scan_in}                                    100   0     4000   0
    input   ring_clk  {$ring_scan_in}                                    100   0     4000   0
    input   ring_clk  {ring_in_data ring_in_frame}                      4000   0     4000   0
    output  clk       {out_valid out_sop out_bsn out_data out_filler}    360   0      360   0
    output  clk       {$main_scan_out}                                   100   0     4000   0
    output  ring_clk  {$ring_scan_out}                                   100   0     4000   0
    output  ring_clk  {ring_out_data ring_out_frame}                    4000   0     4000   0
}]

set outside(clk)      [at_mean_arrival clk]
set outside(ring_clk) [at_mean_arrival ring_clk]

foreach {direction clock ports func_max func_min shift_max shift_min} $budgets {
    if {$mode eq "shift"} {
        set max $shift_max
        set min $shift_min
    } else {
        set max $func_max
        set min $func_min
    }
    set_${direction}_delay {*}$outside($clock) -max $max [get_ports $ports]
    set_${direction}_delay {*}$outside($clock) -min $min [get_ports $ports]
}

# ============================================================================
# Test controls in the flow
# ============================================================================

if {$mode eq "flow"} {
    # scan_en and test_mode are static in both modes and reach every block
    # and clock gate of the die. The flow leaves them free only so that the
    # scan inputs are timed, so their own setup is not repaired.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and ring_rst_n are asynchronous and each first meets two-flop
# synchronizers. The wire is bounded to one main period, so that every
# synchronizer of a reset sees its edge within one cycle of the others.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold has no meaning for an asynchronous edge into a synchronizer.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# Every path between the two clocks is a handshake crossing. Request and
# acknowledge enter two-flop synchronizers, and the held data (depth, lane
# map, counter answer) stays stable until the synchronized request or
# acknowledge samples it, at least two cycles of the capturing clock later.

# Ring to main (request, held configuration): one main period is well inside
# that window.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Main to ring (acknowledge, counter answer): the same bound.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning behind a synchronizer.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
