# ============================================================================
# unread_inputs.tcl
# Input ports of a level that nothing in its database reads
# ============================================================================

# Reads one level's database (UNREAD_ODB) and writes to UNREAD_OUT, one a
# line and sorted, each input port whose net has no instance pin and no
# other port, or no net at all. write_timing_model gives such a port no
# arc, since no register is behind it; view_arcs.py --unread leaves the
# ports of this list out and fails where one of them has an arc after all.
# At the top these are the bits of rx_bsn above TAG_WIDTH (interface
# specification, section 1.1).

read_db $::env(UNREAD_ODB)
set block [ord::get_db_block]
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"
        || ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1)} {
        lappend names [$bterm getName]
    }
}
set channel [open $::env(UNREAD_OUT) w]
foreach name [lsort -dictionary $names] {
    puts $channel $name
}
close $channel
puts "unread-inputs: [llength $names] of [llength [$block getBTerms]] ports of\
    [$block getName] are inputs that nothing reads, listed in $::env(UNREAD_OUT)"
