# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on a placed level
# ============================================================================

# Run through ORFS 'make run' with CI_ODB (a database from global placement
# on) and CI_SDC. Fails on an SDC name that matches nothing, an unconstrained
# endpoint, an illegal macro or a supply pin off its net. Every failure is
# listed before the exit.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "CI FAIL: $message"
}

read_db $::env(CI_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# Every object query of the SDC must find something. The queries are wrapped
# while the SDC is read, and an empty result is an error at its line.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::ci_original_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::ci_original_QUERY {*}$args]
        if {![llength $found]} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}

sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(CI_SDC)} sdc_message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log

foreach query $queries {
    rename ::$query {}
    rename ::ci_original_$query ::$query
}

if {$sdc_error} {
    fail "SDC $::env(CI_SDC): $sdc_message"
}
foreach line [split $sdc_log "\n"] {
    if {[string match -nocase *warning* $line]} {
        fail "SDC warning: $line"
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and the other setup checks
sta::redirect_string_begin
check_setup -verbose
report_checks -unconstrained -path_delay max -format end -group_path_count 5
set setup_log [sta::redirect_string_end]
puts $setup_log

foreach line [split $setup_log "\n"] {
    if {[regexp -nocase {^warning} $line]} {
        fail "check_setup: $line"
    }
}
if {[regexp -line {There (is|are) ([0-9]+) unconstrained endpoint} $setup_log -> verb count]} {
    fail "$count unconstrained endpoints"
}

# ============================================================================
# Macros
# ============================================================================

set core    [$block getCoreArea]
set rows    [$block getRows]
set site    [[lindex $rows 0] getSite]
set site_x  [$site getWidth]
set site_y  [$site getHeight]
set grid    [[[ord::get_db] getTech] getManufacturingGrid]
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $site_y} {
        fail "macro $name is off the site grid (x [$box xMin], y [$box yMin])"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Global placement leaves cells off the rows, so a scratch legalization
# (not saved) lets check_placement judge the macros against real rows.
if {[catch {detailed_placement} message]} {
    fail "detailed_placement: $message"
}
sta::redirect_string_begin
set placement_error [catch {check_placement -verbose} message]
set placement_log [sta::redirect_string_end]
puts $placement_log
if {$placement_error} {
    fail "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

set off_net 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
            incr off_net
            if {$off_net <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$off_net > 10} {
    fail "[expr {$off_net - 10}] more supply pins off their nets"
}

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fail "check_power_grid $net_name: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "CI CHECKS FAILED: [llength $failures] failures"
    exit 1
}
puts "CI CHECKS PASSED: constraints, [llength $macros] macros, supplies"
