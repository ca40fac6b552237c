# ============================================================================
# rtl.mk
# Source files of the aligner slice, in elaboration order
# ============================================================================

SLICE_RTL_FILES = bsna_pkg.sv \
                  bsna_clock_gate.sv \
                  bsna_sram_128x64.sv \
                  bsna_tag_table.sv \
                  bsna_lane_write.sv \
                  bsna_lane_read.sv \
                  bsna_lane_counters.sv \
                  bsna_lane.sv \
                  bsna_slice.sv
