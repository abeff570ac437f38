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

# ----------------------------------------------------------------------------
# Counter carries, on the counter alone
# ----------------------------------------------------------------------------

COUNTER_DIR   := $(SIM_DIR)/counter
COUNTER_BENCH := $(COUNTER_DIR)/verilator/Vrmc_counter_tb

$(COUNTER_BENCH): rtl/rmc_counter.sv tb/rmc_counter_tb.sv
	@mkdir -p $(COUNTER_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --top-module rmc_counter_tb -Mdir $(COUNTER_DIR)/verilator $^ \
	  > $(COUNTER_DIR)/verilator.log 2>&1 || { grep -m 20 '%Error' $(COUNTER_DIR)/verilator.log; exit 1; }

.PHONY: sim-counter
sim-counter: $(COUNTER_BENCH)
	$(COUNTER_BENCH) > $(COUNTER_DIR)/counter.log 2>&1; \
	  last=$$(grep -v '^- ' $(COUNTER_DIR)/counter.log | tail -n 1); \
	  printf '%-14s %s\n' counter "$$last"; [ "$$last" = 'BENCH PASS' ]

# ----------------------------------------------------------------------------
# A bench run on a mutated copy of the RTL, which must fail
# ----------------------------------------------------------------------------
# make bench-mutant MUTANT=entry_release MUTANT_TEST=backpressure applies
# tests/cases/mutants/MUTANT.patch to a copy of rtl/ and runs one bench run on
# it. MUTANT_TEST=counter runs the counter's own bench instead. The target
# passes only when the run ends in BENCH FAIL or a failed assertion, and
# prints the first failing line.
MUTANT_TEST      ?= core_reset
MUTANT_BENCH_DIR  = build/mutants/bench-$(MUTANT)
MUTANT_FILES      = $(patsubst rtl/%,$(MUTANT_BENCH_DIR)/rtl/%,$(SIM_RTL)) $(SIM_EXTRA) $(SIM_MACROS) $(SIM_BENCH)

.PHONY: bench-mutant
bench-mutant:
	rm -rf $(MUTANT_BENCH_DIR)
	mkdir -p $(MUTANT_BENCH_DIR)
	cp -r rtl $(MUTANT_BENCH_DIR)/rtl
	patch -p1 -d $(MUTANT_BENCH_DIR) < tests/cases/mutants/$(MUTANT).patch
ifeq ($(MUTANT_TEST),counter)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --top-module rmc_counter_tb -Mdir $(MUTANT_BENCH_DIR)/verilator \
	  $(MUTANT_BENCH_DIR)/rtl/rmc_counter.sv tb/rmc_counter_tb.sv \
	  > $(MUTANT_BENCH_DIR)/verilator.log 2>&1 || { grep -m 20 '%Error' $(MUTANT_BENCH_DIR)/verilator.log; exit 1; }
	-$(MUTANT_BENCH_DIR)/verilator/Vrmc_counter_tb > $(MUTANT_BENCH_DIR)/run.log 2>&1
else
	printf '%s\n' $(MUTANT_FILES) > $(MUTANT_BENCH_DIR)/bench.f
	printf -- '-v %s\n' $(SIM_KIT_CELLS) >> $(MUTANT_BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) +define+RMC_SLICE_RTL_CHECKS \
	  --top-module calella_rmc_tb -Mdir $(MUTANT_BENCH_DIR)/verilator -f $(MUTANT_BENCH_DIR)/bench.f \
	  > $(MUTANT_BENCH_DIR)/verilator.log 2>&1 || { grep -m 20 '%Error' $(MUTANT_BENCH_DIR)/verilator.log; exit 1; }
	-$(MUTANT_BENCH_DIR)/verilator/Vcalella_rmc_tb +test=$(MUTANT_TEST) +period_ns=$(SIM_PERIOD_NS) \
	  > $(MUTANT_BENCH_DIR)/run.log 2>&1
endif
	@line=$$(grep -m 1 -E 'BENCH FAIL|Assertion failed' $(MUTANT_BENCH_DIR)/run.log); \
	  if [ -n "$$line" ]; then echo "mutant $(MUTANT) caught: $$line"; \
	  else echo "mutant $(MUTANT) survived $(MUTANT_TEST)"; exit 1; fi
