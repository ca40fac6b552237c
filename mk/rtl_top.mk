# ============================================================================
# rtl_top.mk
# Lint of the top level and the crossbar RTL
# ============================================================================

XBAR_RTL := \
  $(ROOT)/rtl/bsna_pkg.sv \
  $(ROOT)/rtl/bsna_clock_gate.sv \
  $(ROOT)/rtl/bsna_xbar.sv

# top units after the shared files, then the slice as its own fragment lists it
TOP_RTL := \
  $(ROOT)/rtl/bsna_pkg.sv \
  $(ROOT)/rtl/bsna_sync.sv \
  $(ROOT)/rtl/bsna_clock_gate.sv \
  $(filter-out $(ROOT)/rtl/bsna_pkg.sv $(ROOT)/rtl/bsna_clock_gate.sv,$(SLICE_RTL)) \
  $(ROOT)/rtl/bsna_xbar.sv \
  $(ROOT)/rtl/bsna_reset.sv \
  $(ROOT)/rtl/bsna_lane_inputs.sv \
  $(ROOT)/rtl/bsna_pacer.sv \
  $(ROOT)/rtl/bsna_read_delay.sv \
  $(ROOT)/rtl/bsna_ring_node.sv \
  $(ROOT)/rtl/bsna_config_cdc.sv \
  $(ROOT)/rtl/bsna_counter_cdc.sv \
  $(ROOT)/rtl/bsna_out_stage.sv \
  $(ROOT)/rtl/bsna_slice_stage.sv \
  $(ROOT)/rtl/bsna_top.sv

# simulation models of the SRAM macro and the clock gate cell
TOP_MODELS := \
  $(ROOT)/rtl/macros/fakeregfile_128x64.sv \
  $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv

TOP_LINT_DIR := $(BUILD)/top_rtl

# The crossbar alone reads few of the package's constants, so its unused
# constants are waived for Verilator. The whole top is linted with none.
.PHONY: lint-top
lint-top:
	mkdir -p $(TOP_LINT_DIR)
	yosys -q -l $(TOP_LINT_DIR)/yosys_lint.log \
	  -p "read_slang -I $(ROOT)/rtl $(TOP_RTL) $(TOP_MODELS); hierarchy -top bsna_top; proc; check -assert"
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module bsna_top \
	  $(TOP_RTL) $(TOP_MODELS)
	yosys -q -l $(TOP_LINT_DIR)/yosys_lint_xbar.log \
	  -p "read_slang -I $(ROOT)/rtl $(XBAR_RTL) $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv; hierarchy -top bsna_xbar; proc; check -assert"
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/rtl/bsna_pkg.sv"\n' \
	  > $(TOP_LINT_DIR)/waivers_xbar.vlt
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module bsna_xbar \
	  $(TOP_LINT_DIR)/waivers_xbar.vlt $(XBAR_RTL) $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv
