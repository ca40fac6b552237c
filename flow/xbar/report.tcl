# ============================================================================
# report.tcl
# Slack, paths, area and Vt mix of one stage database
# ============================================================================

# Run through ORFS's run target with REPORT_ODB, REPORT_SDC and REPORT_MODE
# (func, shift or flow), and optionally REPORT_SPEF. Setup is read at the
# slow corner, hold at the fast. Parasitics come from the SPEF, else from
# the global routes where the database has them, else from placement.

set odb  $::env(REPORT_ODB)
set sdc  $::env(REPORT_SDC)
set mode $::env(REPORT_MODE)

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
# From the tree on, the clock is propagated and the budgets follow it.
if {[regexp {^[4-6]_} [file tail $odb]]} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

puts "report: mode $mode, [file tail $odb]"
# Setup binds at the slow corner and hold at the fast one.
puts "report: setup wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts "report: setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "report: hold  wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts "report: hold  tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"

report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
report_checks -scenes slow -path_delay max -to [all_registers -data_pins] \
    -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1
check_setup -verbose

# ----------------------------------------------------------------------------
# Area and threshold voltages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]

set cells 0
set slvt  0
set used  0.0
set logic 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # fill cells count in no figure
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    set used [expr {$used + $area}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set logic [expr {$logic + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts "report: core [format %.0f $core_area] um2, cells $cells, cell area [format %.0f $logic] um2"
puts "report: utilization [format %.1f [expr {100.0 * $used / $core_area}]] % (cells, taps and macros)"
puts "report: slvt [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] % of cells ($slvt)"
