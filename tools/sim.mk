# ============================================================================
# sim.mk
# Testbench builds and runs in Verilator and poppy
# ============================================================================

SIM_DIR       := build/tb
SIM_THREADS   ?= 8
SIM_PERIOD_NS ?= 0.854
SIM_SEED      ?= 1
TEST          ?= workload

json_list = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')

SIM_RTL    := $(call json_list,d["files"])
SIM_BENCH  := $(call json_list,d["bench"]["files"])
SIM_TESTS  := $(patsubst +test=%,%,$(call json_list,d["bench"]["plusargs"]))
SIM_MACROS := $(sort $(wildcard sim/*.v))
SIM_EXTRA  ?=
SIM_FILES  := $(SIM_RTL) $(SIM_EXTRA) $(SIM_MACROS) $(SIM_BENCH)

# the kit's cells that the RTL instantiates (clock gate, reset bypass), read
# as libraries
SIM_KIT_DIR    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_CELLS ?= $(SIM_KIT_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(SIM_KIT_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 $(SIM_KIT_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(SIM_DIR)/calella_rmc_tb.f: design.json $(SIM_MACROS)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@
	printf -- '-v %s\n' $(SIM_KIT_CELLS) >> $@

# ----------------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# ----------------------------------------------------------------------------

SIM_VERILATOR := $(SIM_DIR)/verilator/Vcalella_rmc_tb

$(SIM_VERILATOR): $(SIM_DIR)/calella_rmc_tb.f $(SIM_FILES)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) +define+RMC_SLICE_RTL_CHECKS \
	  --top-module calella_rmc_tb -Mdir $(SIM_DIR)/verilator -f $(SIM_DIR)/calella_rmc_tb.f \
	  > $(SIM_DIR)/verilator.log 2>&1 || { grep -m 20 '%Error' $(SIM_DIR)/verilator.log; exit 1; }

.PHONY: sim-build sim-run sim-all sim-poppy

sim-build: $(SIM_VERILATOR)

sim-run: $(SIM_VERILATOR)
	$(SIM_VERILATOR) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_DIR)/$(TEST).log
	@grep -v '^- ' $(SIM_DIR)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

# every run, timed, then a summary; fails if any run fails
sim-all: $(SIM_VERILATOR)
	@status=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$test.log | tail -n 1); \
	  printf '%-14s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep -q '^BENCH PASS$$' $(SIM_DIR)/$$test.log || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# poppy, four-state
# ----------------------------------------------------------------------------

sim-poppy: $(SIM_DIR)/calella_rmc_tb.f
	poppy sim -f $(SIM_DIR)/calella_rmc_tb.f --top calella_rmc_tb --seed $(SIM_SEED) +define+RMC_SLICE_RTL_CHECKS \
	  --timescale 1ns/1ps +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) \
	  | tee $(SIM_DIR)/poppy_$(TEST).log
	@grep -v '^- ' $(SIM_DIR)/poppy_$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'
