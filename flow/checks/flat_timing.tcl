# ============================================================================
# flat_timing.tcl
# Worst flat slack by partition and boundary
# ============================================================================

# One sta session for one mode (SIGNOFF_MODE) and one corner (CHECKS_CORNER).
# Writes CHECKS_OUT as tab-separated lines, which flat_table.py reads.

source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(SIGNOFF_MODE)
set out  $::env(CHECKS_OUT)

# ============================================================================
# Sections
# ============================================================================

# Leaf cells of the top itself, and the pins on each partition's edge
set top_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend top_cells $cell
    }
}
set top_inputs  [all_inputs -no_clocks]
set top_outputs [all_outputs]

# Each section is a name and the path filter that selects its paths. A
# path from a slice to the crossbar counts in both boundary sections.
set sections {}
lappend sections top [list -from [concat $top_inputs $top_cells] -to [concat $top_outputs $top_cells]]
foreach instance $partitions {
    set cells [get_cells $instance/*]
    lappend sections $instance [list -from $cells -to $cells]
}
foreach instance $partitions {
    set entering [get_pins -filter "direction == input" $instance/*]
    set leaving  [get_pins -filter "direction == output" $instance/*]
    lappend sections "$instance in"  [list -through $entering]
    lappend sections "$instance out" [list -through $leaving]
}

# ============================================================================
# Worst paths
# ============================================================================

# The worst path of a section over every path group, as slack, start and end
proc worst_path {delay filter} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay {*}$filter \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
            set worst [list $slack \
                           [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set missing [unannotated_drivers]

set file [open $out.part w]
puts $file "mode\t$mode"
puts $file "corner\t$corner"
foreach path $input_files {
    puts $file "input\t$path"
}
puts $file "unannotated\t[llength $missing]\t[lrange $missing 0 4]"

# The worst path of each section and check in full goes to OUT.paths.
set paths [file rootname $out].paths
set report [open $paths.part w]
puts $report "Flat timing paths, $mode mode at $corner"
foreach path $input_files {
    puts $report "input $path"
}
foreach {section filter} $sections {
    foreach {check delay} {setup max hold min} {
        set worst [worst_path $delay $filter]
        if {[llength $worst] == 0} {
            puts $file "path\t$section\t$check\tnone"
            puts $report "\n$section $check: no path"
            continue
        }
        lassign $worst slack start end
        puts $file [format "path\t%s\t%s\t%.1f\t%s\t%s" $section $check $slack $start $end]
        sta::redirect_string_begin
        report_checks -path_delay $delay {*}$filter -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
        set text [sta::redirect_string_end]
        puts $report [format "\n%s %s: %.1f ps\n%s" $section $check $slack $text]
    }
}
close $report

puts $file [format "total\tsetup\t%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "total\thold\t%.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file "end"
close $file

# Only a finished session leaves its files, so a crash leaves none.
file rename -force $paths.part $paths
file rename -force $out.part $out
