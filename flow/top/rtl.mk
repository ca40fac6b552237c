# ============================================================================
# rtl.mk
# Source files of the top, in elaboration order
# ============================================================================

# The slices and the crossbar are read from their Liberty views as black
# boxes, so their sources stay out of the top's synthesis.
TOP_RTL_FILES = bsna_pkg.sv \
                bsna_clock_gate.sv \
                bsna_sync.sv \
                bsna_reset.sv \
                bsna_lane_inputs.sv \
                bsna_ring_node.sv \
                bsna_config_cdc.sv \
                bsna_counter_cdc.sv \
                bsna_pacer.sv \
                bsna_read_delay.sv \
                bsna_out_stage.sv \
                bsna_slice_stage.sv \
                bsna_top.sv
