# ============================================================================
# rtl_slice.mk
# Lint of the aligner slice RTL
# ============================================================================

SLICE_RTL := \
  $(ROOT)/rtl/bsna_pkg.sv \
  $(ROOT)/rtl/bsna_clock_gate.sv \
  $(ROOT)/rtl/bsna_sram_128x64.sv \
  $(ROOT)/rtl/bsna_lane_counters.sv \
  $(ROOT)/rtl/bsna_lane_read.sv \
  $(ROOT)/rtl/bsna_tag_table.sv \
  $(ROOT)/rtl/bsna_lane_write.sv \
  $(ROOT)/rtl/bsna_lane.sv \
  $(ROOT)/rtl/bsna_slice.sv

# simulation models of the SRAM macro and the clock gate cell
SLICE_MODELS := \
  $(ROOT)/rtl/macros/fakeregfile_128x64.sv \
  $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

SLICE_LINT_DIR := $(BUILD)/slice_rtl

# The package holds the constants of every level and the slice reads only
# a few, so its unused constants are waived for Verilator and nothing else.
.PHONY: lint-slice
lint-slice:
	mkdir -p $(SLICE_LINT_DIR)
	yosys -q -l $(SLICE_LINT_DIR)/yosys_lint.log \
	  -p "read_slang -I $(ROOT)/rtl $(SLICE_RTL) $(SLICE_MODELS); hierarchy -top bsna_slice; proc; check -assert"
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/rtl/bsna_pkg.sv"\n' \
	  > $(SLICE_LINT_DIR)/waivers.vlt
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module bsna_slice \
	  $(SLICE_LINT_DIR)/waivers.vlt $(SLICE_RTL) $(SLICE_MODELS)
