# ============================================================================
# clock_detach.tcl
# Macro clock branches off the tree
# ============================================================================

# Sourced as PRE_CTS_TCL. The tree builder puts macro clock pins and clock
# gates on a macro tree of their own, ahead of the registers, and balances
# it to the register tree with delay buffers at the slow corner only. At
# the fast corner the register tree, whose delay is more wire, then arrives
# 50 ps after the gated registers. Each such branch is taken off its clock
# net here and hung on the register tree by clock_attach.tcl once the tree
# is built: the clock pins of macros named by CTS_DETACH_MASTERS, through
# the gate that feeds each pin alone. The instance whose clock pin was taken
# off carries the net's name in the property bsna_clock_net.

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set detached 0

proc detach_pin {owner} {
    set clock_net [$owner getNet]
    if {$clock_net eq "NULL"} {
        return 0
    }
    set holder [$owner getInst]
    odb::dbStringProperty_create $holder bsna_clock_net [$clock_net getName]
    odb::dbStringProperty_create $holder bsna_clock_pin [[$owner getMTerm] getName]
    $owner disconnect
    return 1
}

if {![env_var_exists_and_non_empty CTS_DETACH_MASTERS]} {
    utl::info FLW 9702 "clock detach: $detached clock branches taken off the tree"
    return
}

# clock gate that feeds a macro pin alone, or NULL
proc detach_single_gate {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        return NULL
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set gate [$driver getInst]
    if {$loads != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
        return NULL
    }
    return $gate
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set matched 0
    foreach pattern $::env(CTS_DETACH_MASTERS) {
        if {[string match $pattern [$master getName]]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || ![get_property $pin is_clock]} {
            continue
        }

        # The whole branch comes off: the gate's clock input if a gate
        # feeds this pin alone, else the pin itself.
        set owner $iterm
        set gate  [detach_single_gate $net]
        if {$gate ne "NULL"} {
            set owner [$gate findITerm CLK]
        }
        incr detached [detach_pin $owner]
    }
}

utl::info FLW 9702 "clock detach: $detached clock branches taken off the tree"
