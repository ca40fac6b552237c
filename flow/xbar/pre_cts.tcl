# ============================================================================
# pre_cts.tcl
# Clock wire model ahead of the crossbar's tree
# ============================================================================

# The platform models clock wires at 51 ohm/um, well above the 19 of M5,
# on which the tree's trunks actually run (M4 to M6). With the platform's
# figure the builder over-buffers and the insertion grows.
set_wire_rc -clock -layer M5
