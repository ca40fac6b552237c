# ============================================================================
# clock_report.tcl
# Flat clock arrival and slew at every register
# ============================================================================

# One sta session at one corner (CHECKS_CORNER) in func mode. Writes
# CHECKS_OUT with one line for each flop and SRAM clock pin of clk and one
# for each partition's clock pin, which clock_table.py judges.

source [file join [file dirname [info script]] flat_load.tcl]

set out $::env(CHECKS_OUT)

# ============================================================================
# Sinks
# ============================================================================

# Flops and SRAM clock pins of clk. Clock gates are latches and no sinks.
set sinks [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]]
if {[llength $sinks] == 0} {
    error "clock_report.tcl: clk reaches no register"
}

# The SRAM's wclk has only setup and hold checks, so all_registers leaves
# it out. Both SRAM clock pins are added by name.
set named {}
foreach pin $sinks {
    dict set named [get_full_name $pin] 1
}
set memories [get_cells -hierarchical -quiet -filter "ref_name == $::env(CHECKS_SRAM)" *]
if {[llength $memories] == 0} {
    error "clock_report.tcl: no $::env(CHECKS_SRAM) in the design"
}
foreach memory $memories {
    foreach pin [get_pins -of_objects $memory] {
        if {[$pin port_name] in {rclk wclk} && ![dict exists $named [get_full_name $pin]]} {
            lappend sinks $pin
        }
    }
}

proc owner {name} {
    foreach instance $::partitions {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# The partition's clock pin has no timing node of its own in a flat
# design, so the first cells behind it stand for it.
proc entry_cells {instance} {
    set pin [sta::find_pin $instance/clk]
    if {$pin eq "NULL"} {
        error "clock_report.tcl: $instance has no clk pin"
    }
    set cells {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && [string match $instance/* [get_full_name $other]]} {
            lappend cells $other
        }
    }
    $pins finish
    if {[llength $cells] == 0} {
        error "clock_report.tcl: nothing inside $instance is on its clk pin"
    }
    return $cells
}

# ============================================================================
# Arrivals with and without the derate
# ============================================================================

# Reading a property before the first timing update crashes sta, so the
# worst slack is asked for first each time.
proc arrivals {pins} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        lappend times [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
                           [get_property $pin slew_max]]
    }
    return $times
}

set entries {}
foreach instance $partitions {
    lappend entries $instance [entry_cells $instance]
}

set derated [arrivals $sinks]
set derated_entries {}
foreach {instance cells} $entries {
    lappend derated_entries [arrivals $cells]
}

unset_timing_derate
set nominal [arrivals $sinks]
set nominal_entries {}
foreach {instance cells} $entries {
    lappend nominal_entries [arrivals $cells]
}

# ============================================================================
# Output
# ============================================================================

set file [open $out.part w]
puts $file "corner\t$corner"
foreach path $input_files {
    puts $file "input\t$path"
}
foreach pin $sinks late $derated plain $nominal {
    set name [get_full_name $pin]
    puts $file [format "sink\t%s\t%s\t%s\t%s\t%s\t%s\t%s" [owner $name] $name \
                    [lindex $late 0] [lindex $late 1] [lindex $plain 0] [lindex $plain 1] [lindex $late 2]]
}
foreach {instance cells} $entries late $derated_entries plain $nominal_entries {
    foreach pin $cells one $late other $plain {
        puts $file [format "entry\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $instance [get_full_name $pin] \
                        [lindex $one 0] [lindex $one 1] [lindex $other 0] [lindex $other 1] [lindex $one 2]]
    }
}
puts $file "end"
close $file

# Only a finished session leaves its file, so a crash leaves none.
file rename -force $out.part $out
