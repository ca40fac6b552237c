# ============================================================================
# post_global_place.tcl
# Scan stitch, then port buffers once the registers are placed
# ============================================================================

source $::env(BSNA_ROOT)/flow/common/scan_stitch.tcl

# Ports are buffered here rather than ahead of global placement, because a
# port buffer belongs to no region, and global placement would push the
# input and output buffers out of the strips that hold their registers.
# The stitch edits the netlist behind the estimator, so it estimates anew.
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement
utl::info FLW 9604 "port buffers added after global placement"
