# ============================================================================
# bsna_slice.sdc
# Aligner slice constraints for func, shift and the flow
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty views.
# SIGNOFF_MODE selects func or shift. The flow reads this file without it
# and gets the func clock with scan_en and test_mode left free, so that the
# shift paths get hold repair as well.

source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "bsna_slice.sdc: unknown mode '$mode' (func, shift or flow)"
}

# ============================================================================
# Clock clk
# ============================================================================

set period [dict get {func 889 shift 10000 flow 889} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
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
set_load 2 [all_outputs]

# ============================================================================
# Port budgets, versions 1 and 2
# ============================================================================

# Delays count from the mean clock arrival at the registers and are the
# part of each boundary path that lies outside the slice (specification,
# sections 5.3 to 5.5). Version 2, the default, is the single revision from
# flat slack; BSNA_BUDGETS=1 selects version 1. Shift mode gives every data
# port 4.0 ns. The scan ports are idle in func, and carry the budgets of the
# top's control paths there. The flow uses the func columns.
if {[info exists ::env(BSNA_BUDGETS)]} {
    set version $::env(BSNA_BUDGETS)
} else {
    set version 2
}
if {$version ni {1 2}} {
    error "bsna_slice.sdc: unknown budget version '$version' (1 or 2)"
}

#   direction  ports                                   func max     func   shift
#                                                     v1    v2     min    max   min
set budgets {
    input   {lane_*}                                  595   365     0   4000     0
    input   {rd_*}                                    700   635     0   4000     0
    input   {cnt_req cnt_lane cnt_id cnt_clear}       700   635     0   4000     0
    input   {rst_n}                                   700   635     0   4000     0
    input   {scan_in}                                 700   700     0   4000     0
    output  {aln_*}                                   605   605     0   4000     0
    output  {cnt_ack cnt_data}                        645   710     0   4000     0
    output  {scan_out}                                645   645     0   4000     0
}

set outside [at_mean_arrival clk]

foreach {direction ports version_1 version_2 func_min shift_max shift_min} $budgets {
    if {$mode eq "shift"} {
        set max $shift_max
        set min $shift_min
    } else {
        set max [expr {$version == 1 ? $version_1 : $version_2}]
        set min $func_min
    }
    set_${direction}_delay {*}$outside -max $max [get_ports $ports]
    set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}

# The flow leaves scan_en and test_mode free only so that the shift paths
# get hold repair. They change between test patterns, never within a cycle,
# so they arrive with the clock and take no part of its period.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}
