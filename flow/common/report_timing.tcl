# ============================================================================
# report_timing.tcl
# Slow-corner timing, area and Vt mix of a stage database
# ============================================================================

# Run through ORFS 'make run' with REPORT_ODB naming the database. The SDC
# is the level's own (BSNA_SDC_FILE), read in flow mode, with placement
# parasitics. Writes REPORT_ODB's stem plus .timing.rpt into REPORTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(REPORT_ODB)
read_sdc $::env(BSNA_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set stem   [file rootname [file tail $::env(REPORT_ODB)]]
set output $::env(REPORTS_DIR)/$stem.timing.rpt
set corner slow

# ----------------------------------------------------------------------------
# Area, utilization and Vt mix
# ----------------------------------------------------------------------------

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area  0.0
set macro_area 0.0
set cells      0
set buffers    0
set flavors    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # fill cells take no part in utilization
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr cells
    set name [$master getName]
    if {[regexp {^(BUF|HB|TIE)} $name]} {
        incr buffers
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
    dict incr flavors $flavor
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

set report [open $output w]
puts $report "stage            $stem"
puts $report "corner           $corner (setup and hold over all corners loaded)"
puts $report [format "wns_ps           %.1f" [expr {min(0.0, $worst_setup)}]]
puts $report [format "worst_setup_ps   %.1f" $worst_setup]
puts $report [format "tns_ps           %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "worst_hold_ps    %.1f" $worst_hold]
puts $report [format "core_um2         %.1f" $core_area]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization_pct  %.1f" $utilization]
puts $report [format "cells            %d" $cells]
puts $report [format "buffers_ties     %d" $buffers]
puts $report [format "slvt_pct         %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report "flavors          $flavors"
close $report

# worst paths, one line each, then the worst in full
sta::redirect_file_append_begin $output
puts "\nWorst setup endpoints"
report_checks -path_delay max -corner $corner -group_path_count 30 -endpoint_path_count 1 \
    -format summary
puts "\nWorst setup path"
report_checks -path_delay max -corner $corner -fields {fanout cap slew} -digits 1
puts "\nWorst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary
sta::redirect_file_end

# stages of the worst setup paths
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count 30 \
    -endpoint_path_count 1 -sort_by_slack]
set report [open $output a]
puts $report "\nStages of the worst setup paths"
puts $report [format "%8s %6s  %-60s %s" slack stages startpoint endpoint]
foreach path_end $paths {
    set stages 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr stages
        }
    }
    puts $report [format "%8.1f %6d  %-60s %s" [get_property $path_end slack] $stages \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}
close $report

utl::info FLW 9601 [format "timing: %s wns %.1f ps, tns %.1f ps, utilization %.1f%%, SLVT %.1f%%" \
    $stem [expr {min(0.0, $worst_setup)}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $utilization \
    [expr {100.0 * $slvt / max(1, $cells)}]]
