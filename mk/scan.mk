# ============================================================================
# scan.mk
# Scan shift simulation and four-state reset check
# ============================================================================

SCAN_BUILD      := $(BUILD)/scan
SCAN_JOBS       ?= 2
SCAN_TIMEOUT    ?= 1800
IVERILOG        ?= iverilog
VVP             ?= vvp
FLOW_HOME       ?= /opt/orfs/flow

.PHONY: scan-sim scan-sim-placed scan-models scan-run-top scan-run-slice scan-run-xbar \
        scan-run-slice-cut four-state

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The chains are stitched after global placement, so only placed or later
# databases have them. scan-sim reads the routed netlists named here.
SCAN_SLICE_NETLIST ?= $(BUILD)/slice/results/asap7/bsna_slice/base/6_final.v
SCAN_XBAR_NETLIST  ?= $(BUILD)/xbar/results/asap7/bsna_xbar/base/6_final.v
SCAN_TOP_NETLIST   ?= $(BUILD)/top/results/asap7/bsna_top/base/6_final.v
SCAN_RUN           ?= final
SCAN_OUT            = $(SCAN_BUILD)/$(SCAN_RUN)

# scan-sim-placed writes netlists from the placed databases, for use before
# the levels are routed
SCAN_PLACED_DIR     = $(SCAN_BUILD)/placed/netlist

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models of every logic cell, from the kit's typical Liberty views.
# read_liberty leaves out the clock gate, whose models are in tb/models, one
# for each size that the top's clock balance may choose (ICGx1 to ICGx5).
SCAN_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE, \
                 $(foreach vt,LVT RVT SLVT, \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
SCAN_CELLS   = $(SCAN_BUILD)/models/asap7_cells.v

SCAN_SOURCES = rtl/bsna_pkg.sv \
               $(SCAN_CELLS) \
               tb/models/ICGx1_ASAP7_75t_L.sv \
               tb/models/ICGx2_ASAP7_75t_L.sv \
               tb/models/ICGx3_ASAP7_75t_L.sv \
               tb/models/ICGx4_ASAP7_75t_L.sv \
               tb/models/ICGx5_ASAP7_75t_L.sv \
               rtl/macros/fakeregfile_128x64.sv

scan-models:
	@mkdir -p $(SCAN_BUILD)/models
	@test $(words $(SCAN_LIBERTY)) -eq 15 || \
	  { echo "scan: found $(words $(SCAN_LIBERTY)) of 15 Liberty views under $(FLOW_HOME)"; exit 1; }
	@echo "scan: cell models from $(words $(SCAN_LIBERTY)) Liberty views"
	@yosys -q -l $(SCAN_BUILD)/models/yosys.log \
	  -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_CELLS).tmp"
	@mv $(SCAN_CELLS).tmp $(SCAN_CELLS)

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# $(call scan_simulate,run,level,netlists,broken chains expected)
#
# Compiles and flushes one level, then checks the log against the
# netlists: chain count, lengths, and every flop in exactly one chain. With
# an expected count of broken chains the run must fail on exactly those.
define scan_simulate
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 -DSCAN_LEVEL_$(2) -s bsna_scan_tb -o $(SCAN_OUT)/$(1).vvp \
	  $(SCAN_SOURCES) $(3) tb/scan/bsna_scan_tb.sv > $(SCAN_OUT)/$(1).compile.log 2>&1 || \
	  { grep -v "warning: Port" $(SCAN_OUT)/$(1).compile.log | head -20; echo "scan: $(1): compile failed"; exit 1; }; \
	timeout $(SCAN_TIMEOUT) $(VVP) -n $(SCAN_OUT)/$(1).vvp > $(SCAN_OUT)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then \
	  echo "scan: $(1): simulation ended with exit $$status after $$seconds s"; exit 1; \
	fi; \
	$(PYTHON) tb/scan/scan_netlist.py check --log $(SCAN_OUT)/$(1).log \
	  $(addprefix --netlist ,$(3)) $(if $(4),--broken $(4)) || \
	  { echo "scan: $(1): FAIL after $$seconds s, log $(SCAN_OUT)/$(1).log"; exit 1; }; \
	echo "scan: $(1): $$seconds s" | tee -a $(SCAN_OUT)/times.txt
endef

scan-run-top:
	$(call scan_simulate,top,TOP,$(SCAN_OUT)/bsna_slice.v $(SCAN_OUT)/bsna_xbar.v $(SCAN_OUT)/bsna_top.v,)

scan-run-slice:
	$(call scan_simulate,slice,SLICE,$(SCAN_OUT)/bsna_slice.v,)

scan-run-xbar:
	$(call scan_simulate,xbar,XBAR,$(SCAN_OUT)/bsna_xbar.v,)

# the negative case: one SI pin of the slice cut
scan-run-slice-cut:
	$(call scan_simulate,slice_cut,SLICE,$(SCAN_OUT)/bsna_slice_cut.v,1)

# OpenROAD names scan_stitch.tcl's buffers after their nets, which Icarus
# refuses, so each netlist is read through a copy with those renamed.
scan-sim: scan-models
	@for netlist in $(SCAN_SLICE_NETLIST) $(SCAN_XBAR_NETLIST) $(SCAN_TOP_NETLIST); do \
	  test -f $$netlist || \
	    { echo "scan-sim: $$netlist is missing (route the level, or run make scan-sim-placed)"; exit 1; }; \
	done
	@mkdir -p $(SCAN_OUT)
	@rm -f $(SCAN_OUT)/times.txt
	$(PYTHON) tb/scan/scan_netlist.py prepare $(SCAN_SLICE_NETLIST) $(SCAN_OUT)/bsna_slice.v
	$(PYTHON) tb/scan/scan_netlist.py prepare $(SCAN_XBAR_NETLIST) $(SCAN_OUT)/bsna_xbar.v
	$(PYTHON) tb/scan/scan_netlist.py prepare $(SCAN_TOP_NETLIST) $(SCAN_OUT)/bsna_top.v
	$(PYTHON) tb/scan/scan_netlist.py cut $(SCAN_OUT)/bsna_slice.v $(SCAN_OUT)/bsna_slice_cut.v
	@$(MAKE) --no-print-directory -j$(SCAN_JOBS) \
	  scan-run-top scan-run-slice scan-run-xbar scan-run-slice-cut
	@echo "scan-sim: PASS ($(SCAN_RUN) netlists)"

scan-sim-placed:
	@mkdir -p $(SCAN_PLACED_DIR)
	@for level in slice xbar top; do \
	  odb=$(BUILD)/$$level/results/asap7/bsna_$$level/base/3_place.odb; \
	  test -f $$odb || { echo "scan-sim-placed: $$odb is missing (make $$level-place)"; exit 1; }; \
	  NETLIST_ODB=$$odb NETLIST_FILE=$(SCAN_PLACED_DIR)/bsna_$$level.v \
	    openroad -no_init -threads 1 -exit tb/scan/write_netlist.tcl \
	    > $(SCAN_PLACED_DIR)/bsna_$$level.log 2>&1 || \
	    { tail -5 $(SCAN_PLACED_DIR)/bsna_$$level.log; echo "scan-sim-placed: netlist of $$level failed"; exit 1; }; \
	  tail -1 $(SCAN_PLACED_DIR)/bsna_$$level.log; \
	done
	@$(MAKE) --no-print-directory scan-sim SCAN_RUN=placed \
	  SCAN_SLICE_NETLIST=$(SCAN_PLACED_DIR)/bsna_slice.v \
	  SCAN_XBAR_NETLIST=$(SCAN_PLACED_DIR)/bsna_xbar.v \
	  SCAN_TOP_NETLIST=$(SCAN_PLACED_DIR)/bsna_top.v

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

FOUR_STATE_OUT  := $(SCAN_BUILD)/four_state
FOUR_STATE_RTL  := rtl/bsna_pkg.sv \
                   $(filter-out rtl/bsna_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   rtl/macros/fakeregfile_128x64.sv \
                   tb/models/ICGx1_ASAP7_75t_L.sv

# The negative case drops the reset of the start-flag delay line in a copy
# of its file, which must leave out_sop unknown after reset.
FOUR_STATE_CUT_FILE  := rtl/bsna_read_delay.sv
FOUR_STATE_CUT_EDIT  := /^ *sop_q *<= '0;$$/d
FOUR_STATE_CUT_RTL   := $(patsubst $(FOUR_STATE_CUT_FILE),$(FOUR_STATE_OUT)/cut/$(notdir $(FOUR_STATE_CUT_FILE)),$(FOUR_STATE_RTL))

# $(call four_state_run,run,sources)
define four_state_run
	$(IVERILOG) -g2012 -s bsna_four_state_tb -o $(FOUR_STATE_OUT)/$(1).vvp \
	  $(2) tb/four_state/bsna_four_state_tb.sv > $(FOUR_STATE_OUT)/$(1).compile.log 2>&1 || \
	  { cat $(FOUR_STATE_OUT)/$(1).compile.log; echo "four-state: $(1): compile failed"; exit 1; }; \
	timeout 300 $(VVP) -n $(FOUR_STATE_OUT)/$(1).vvp > $(FOUR_STATE_OUT)/$(1).log 2>&1 || \
	  { tail -20 $(FOUR_STATE_OUT)/$(1).log; echo "four-state: $(1): simulation failed"; exit 1; }
endef

four-state:
	@mkdir -p $(FOUR_STATE_OUT)/cut
	@start=$$(date +%s); \
	$(call four_state_run,reset,$(FOUR_STATE_RTL)); \
	grep -e "^X at" -e "^FIGURE" -e "^FOUR STATE" $(FOUR_STATE_OUT)/reset.log | head -20; \
	grep -v '^tb/' $(FOUR_STATE_OUT)/reset.log | tail -n 1 | grep -qx "FOUR STATE PASS" || \
	  { echo "four-state: FAIL, log $(FOUR_STATE_OUT)/reset.log"; exit 1; }; \
	echo "four-state: reset: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	sed -e "$(FOUR_STATE_CUT_EDIT)" $(FOUR_STATE_CUT_FILE) > $(FOUR_STATE_OUT)/cut/$(notdir $(FOUR_STATE_CUT_FILE)); \
	edits=$$(diff $(FOUR_STATE_CUT_FILE) $(FOUR_STATE_OUT)/cut/$(notdir $(FOUR_STATE_CUT_FILE)) | grep -c '^<'); \
	if [ "$$edits" != 1 ]; then echo "four-state: the cut removed $$edits lines, expected 1"; exit 1; fi; \
	$(call four_state_run,reset_cut,$(FOUR_STATE_CUT_RTL)); \
	if grep -qx "FOUR STATE PASS" $(FOUR_STATE_OUT)/reset_cut.log || \
	   ! grep -q "^X at .*out_sop" $(FOUR_STATE_OUT)/reset_cut.log; then \
	  echo "four-state: the cut reset was not found, log $(FOUR_STATE_OUT)/reset_cut.log"; exit 1; \
	fi; \
	echo "four-state: reset_cut: unknown out_sop found, as expected ($$(( $$(date +%s) - start )) s)"
	@echo "four-state: PASS"
