# ============================================================================
# scan_swap.tcl
# Replace every plain flop by its SDFH scan twin
# ============================================================================

# Sourced as POST_FLOORPLAN_TCL. DFFHQNxN and SDFHxN share CLK, D and QN, and
# with SE low the scan flop computes the same next state, so each swap keeps
# the instance name and its nets. SE and SI stay open until scan_stitch.tcl.
# odb's swapMaster refuses masters with more pins, so each flop is rebuilt.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
        continue
    }
    set twin_name SDFHx${drive}_ASAP7_75t_$flavor
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 9101 "scan swap: $twin_name, the twin of $master_name, is not loaded"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set name     [$inst getName]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setLocation {*}$location
        $scan setOrient $orient
        $scan setPlacementStatus $status
    }
    incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Full scan: a flop without a scan twin (DFFHQx4, the negative-edge and the
# asynchronous-reset flops) would leave a hole in the chains.
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match {DFF*} $master_name] || [string match {DHL*} $master_name] \
            || [string match {DLL*} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    utl::error FLW 9102 "scan swap: [llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}

utl::info FLW 9103 "scan swap: $swapped flops replaced by SDFH"
