# ============================================================================
# flat_load.tcl
# Every level linked flat with its parasitics
# ============================================================================

# Sourced by the flat sessions in sta. The corner's Liberty files, the
# levels' netlists and SPEF files come from the environment (mk/checks.mk).
# A SPEF path may hold {corner}, which is replaced by CHECKS_CORNER (SS, FF
# or TT), so that sign-off's parasitics/CORNER.spef can be named directly.

set corner $::env(CHECKS_CORNER)

proc checks_file {variable} {
    set path [string map [list {{corner}} $::corner] $::env($variable)]
    if {$path eq "" || ![file readable $path]} {
        error "flat_load.tcl: $variable names '$path', which is missing"
    }
    return $path
}

# Every input is looked for first, before the long reads.
set input_files {}
foreach variable {CHECKS_SLICE_V CHECKS_XBAR_V CHECKS_TOP_V CHECKS_SDC
                  CHECKS_SLICE_SPEF CHECKS_XBAR_SPEF CHECKS_TOP_SPEF} {
    lappend input_files [checks_file $variable]
}

# ============================================================================
# Libraries and netlists
# ============================================================================

set libraries $::env(CHECKS_LIBS)
if {[llength $libraries] == 0} {
    error "flat_load.tcl: no Liberty files for corner $corner"
}
foreach library $libraries {
    if {![file readable $library]} {
        error "flat_load.tcl: Liberty file $library is missing"
    }
    read_liberty $library
}

read_verilog [checks_file CHECKS_SLICE_V]
read_verilog [checks_file CHECKS_XBAR_V]
read_verilog [checks_file CHECKS_TOP_V]
link_design bsna_top

# A cell missing from the Liberty files becomes a black box on link, which
# would cut its paths silently. Only physical cells may stay without one.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {[get_property $cell liberty_cell] in {NULL ""}
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        lappend unknown [get_full_name $cell]
    }
}
if {[llength $unknown] > 0} {
    error "flat_load.tcl: [llength $unknown] cells have no Liberty view, for example [lrange $unknown 0 2]"
}

# u_slice0 to u_slice3 and u_xbar
set partitions $::env(CHECKS_INSTANCES)
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        error "flat_load.tcl: $instance is not a partition of the linked top"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

proc read_parasitics {} {
    read_spef [checks_file CHECKS_TOP_SPEF]
    foreach instance $::partitions {
        if {[string match u_xbar* $instance]} {
            read_spef -path $instance [checks_file CHECKS_XBAR_SPEF]
        } else {
            read_spef -path $instance [checks_file CHECKS_SLICE_SPEF]
        }
    }
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# The top SDC takes its mode from SIGNOFF_MODE and propagates the clocks
# once the tree is built. It places its port budgets at the mean arrival,
# so the parasitics must be in before it is read. Its set_load is timed
# wrongly until the SPEF is read once more, so the parasitics are read again.
set ::clock_tree_built 1
read_sdc [checks_file CHECKS_SDC]
read_parasitics

# ============================================================================
# Annotation
# ============================================================================

# Drivers without parasitics, leaving out ports and pins that drive no
# load (the unread bits of rx_bsn).
proc unannotated_drivers {} {
    sta::redirect_string_begin
    set failed [catch {report_parasitic_annotation -report_unannotated} message]
    set report [sta::redirect_string_end]
    if {$failed} {
        error "flat_load.tcl: report_parasitic_annotation failed: $message"
    }
    if {![regexp {Found \d+ unannotated drivers} $report]} {
        error "flat_load.tcl: no count in the annotation report"
    }
    set missing {}
    foreach line [split $report "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set driver [sta::find_pin $name]
        if {$driver eq "NULL"} {
            error "flat_load.tcl: unannotated driver $name is not a pin"
        }
        set loads 0
        set pins [$driver connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                incr loads
            }
        }
        $pins finish
        if {$loads > 0} {
            lappend missing $name
        }
    }
    return $missing
}
