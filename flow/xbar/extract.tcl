# ============================================================================
# extract.tcl
# Parasitics of a routed crossbar database
# ============================================================================

# Run through ORFS's run target with EXTRACT_ODB and EXTRACT_SPEF. The
# extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, which writes nothing but the SPEF.

read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
