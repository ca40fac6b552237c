# ============================================================================
# write_netlist.tcl
# Verilog netlist of a database for scan simulation
# ============================================================================

# Run as: openroad -no_init -exit write_netlist.tcl, with NETLIST_ODB and
# NETLIST_FILE set. Physical-only cells (taps, fillers, decaps) have no
# Liberty model and are left out, as the flow's own final netlist does.

read_db $::env(NETLIST_ODB)

# ----------------------------------------------------------------------------
# Physical-only masters
# ----------------------------------------------------------------------------

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: [[ord::get_db_block] getName] written to $::env(NETLIST_FILE), [llength $physical] physical-only masters left out"
