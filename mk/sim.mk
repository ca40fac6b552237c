# ============================================================================
# sim.mk
# Verilator build and runs of the top-level testbench
# ============================================================================

SIM_DIR      ?= $(BUILD)/sim
SIM_OBJ      := $(SIM_DIR)/obj
SIM_BIN      := $(SIM_OBJ)/Vbsna_tb
SIM_PERIOD   ?= 0.889

SIM_RTL      := rtl/bsna_pkg.sv \
                $(filter-out rtl/bsna_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                rtl/macros/fakeregfile_128x64.sv \
                tb/models/ICGx1_ASAP7_75t_L.sv
SIM_TB       := tb/bsna_ref.sv tb/bsna_tb.sv
SIM_INCLUDE  := tb/bsna_tb_tests.svh

# One entry per run; commas separate the plusargs of a run.
SIM_RUNS     := test=workload \
                test=duplicate \
                test=ontime \
                test=stale \
                test=blocks \
                test=crossbar \
                test=ring \
                test=handshake \
                test=reset \
                test=reset_sweep \
                test=random,seed=1 \
                test=random,seed=2

SIM_FLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                --timescale 1ns/1ps --top-module bsna_tb -Itb -j $(THREADS)

.PHONY: sim sim-one sim-build

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_TB) $(SIM_INCLUDE)
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_OBJ) -o Vbsna_tb $(SIM_RTL) $(SIM_TB) \
	  > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

# A run passes when its last line is BENCH PASS and it printed no failure.
# Lines that begin with "- " are the simulator's own report after $finish.
define sim_run
	name=$$(echo "$(1)" | tr ',' '_' | tr '=' '-'); \
	args=$$(echo "$(1)" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	log=$(SIM_DIR)/$$name.log; \
	start=$$(date +%s.%N); \
	$(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
	  printf "PASS %-24s %6.2f s\n" "$(1)" $$seconds; \
	else \
	  printf "FAIL %-24s %6.2f s (%s)\n" "$(1)" $$seconds $$log; \
	  grep -m 5 -e "BENCH ERROR" -e "BENCH FAIL" -e "%Error" $$log; \
	  false; \
	fi
endef

sim: $(SIM_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-one RUN=$$run || failed=$$((failed + 1)); \
	done; \
	grep -h "^FIGURE" $(SIM_DIR)/test-workload.log; \
	if [ $$failed -ne 0 ]; then echo "sim: $$failed runs failed"; exit 1; fi

sim-one: $(SIM_BIN)
	@test -n "$(RUN)" || (echo "usage: make sim-one RUN=test=NAME[,seed=N]"; exit 1)
	@$(call sim_run,$(RUN))
