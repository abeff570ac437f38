# ==============================================================================
# eco.mk : metal-only ECO of the top on its routed database
# ==============================================================================

# The base's RTL, scripts and database stay as they are. The ECO starts from
# the base's 6_final.odb, writes its own 6_1_fill.odb, and the flow's final
# report and GDS merge run on it as the variant "eco".
ECO_LEVEL    = calella_rmc_eco
ECO_WORK     = $(PROJECT_ROOT)/build/$(ECO_LEVEL)
ECO_RESULTS  = $(ECO_WORK)/results/asap7/calella_rmc/eco
ECO_CORES   ?= 8
ECO_TIMER   ?= openroad

# Hold slack of every input path with an ideal edge at FF, hold uncertainty
# in, as the flat timing over both levels reads it: the slack on the top
# alone, less the offset of the port budgets' reference register that the
# flat timing takes, measured on the layout of each round
# (flow/scripts/flat_reference.tcl, from the slice's register latencies).
# Every path must reach the minimum, and a path under the target takes a
# spare where its setup slack allows. The minimum is the specification's
# 5 ps and 0.2 ps for the estimate (PORT_HOLD_TRIM_TARGET in the top's
# config.mk); the target is 3 ps above it.
ECO_HOLD_TARGET ?= 8.2
ECO_HOLD_MIN    ?= 5.2
ECO_FLAT_WINDOW ?= 0.25
ECO_BLOCK_LATENCY = rmc_slice $(rmc_slice_RESULTS)/rmc_slice_latency_ff.txt
ECO_FLAT = ECO_BLOCK_LATENCY="$(ECO_BLOCK_LATENCY)" ECO_FLAT_WINDOW=$(ECO_FLAT_WINDOW)

ECO_SCRIPTS = $(PROJECT_ROOT)/flow/scripts/eco_input_hold.tcl \
              $(PROJECT_ROOT)/flow/scripts/eco_report.tcl \
              $(PROJECT_ROOT)/flow/scripts/eco_timing.tcl \
              $(PROJECT_ROOT)/flow/scripts/eco_spares.tcl \
              $(PROJECT_ROOT)/flow/scripts/route_layers.tcl \
              $(PROJECT_ROOT)/flow/scripts/route_adjust.tcl \
              $(PROJECT_ROOT)/flow/scripts/rc_extraction.tcl \
              $(PROJECT_ROOT)/flow/scripts/flat_reference.tcl

ECO_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
ECO_FAST_LIBS  = $(FF_LIBS) $(ECO_MACRO_LIBS) $(rmc_slice_RESULTS)/rmc_slice_fast.lib
ECO_SLOW_LIBS  = $(SS_LIBS) $(ECO_MACRO_LIBS) $(rmc_slice_RESULTS)/rmc_slice_slow.lib

# Everything the ECO stage reads, by content
ECO_INPUTS = $(calella_rmc_RESULTS)/6_final.odb $(calella_rmc_RESULTS)/6_final.def \
             $(calella_rmc_RESULTS)/6_final.sdc $(ECO_SCRIPTS) $(calella_rmc_SDC) \
             $(ECO_FAST_LIBS) $(ECO_SLOW_LIBS) $(calella_rmc_LEFS) $(lastword $(ECO_BLOCK_LATENCY))

ECO_ROUNDS = 1 2 3
ECO_ENV = ECO_SDC=$(calella_rmc_SDC) ECO_WORK=$(ECO_WORK)/work ECO_LEFS="$(calella_rmc_LEFS)" \
          ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_HOLD_MIN=$(ECO_HOLD_MIN) \
          RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
          FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts \
          MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 MAX_CLK_ROUTING_LAYER=M7 \
          LONG_NET_LAYERS=M4-M7 LONG_NET_SPAN=40

# Sign-off's timing of a DEF at one corner: log, corner, 1 for an ideal
# input edge, DEF, then further settings
define eco_timing
	env $(ECO_ENV) ECO_LIBS="$(if $(filter SS,$(2)),$(ECO_SLOW_LIBS),$(ECO_FAST_LIBS))" \
	  ECO_CORNER=$(2) ECO_IDEAL=$(3) ECO_DEF=$(4) $(5) \
	  timeout 1800 $(ECO_TIMER) -threads $(ECO_CORES) -exit -no_init -no_splash \
	  $(PROJECT_ROOT)/flow/scripts/eco_report.tcl > $(ECO_WORK)/logs/$(1).log 2>&1 \
	  || { grep -E '^(eco|\[ERROR|Error)' $(ECO_WORK)/logs/$(1).log | tail -n 20; exit 1; }
endef

# One round of the change in the router: round, start database
define eco_round
	env $(ECO_ENV) ECO_ROUND=$(1) ECO_START_ODB=$(2) \
	  ECO_WORK_LIST=$(ECO_WORK)/work/short_$(1).txt ECO_SETUP_FILE=$(ECO_WORK)/work/setup_$(1).txt \
	  ECO_OUT_ODB=$(ECO_WORK)/work/round_$(1).odb ECO_OUT_DEF=$(ECO_WORK)/work/round_$(1).def \
	  ECO_DRC_REPORT=$(ECO_WORK)/work/eco_route_drc.rpt \
	  timeout 1800 $(PNR_EXE) -threads $(ECO_CORES) -exit -no_init \
	  $(PROJECT_ROOT)/flow/scripts/eco_input_hold.tcl > $(ECO_WORK)/logs/eco_round_$(1).log 2>&1 \
	  || { grep -E '^(eco|\[ERROR|Error)' $(ECO_WORK)/logs/eco_round_$(1).log | tail -n 20; exit 1; }
endef

# The flow's final report and GDS merge on the ECO's database
ECO_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/calella_rmc/config.mk \
  WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(ECO_CORES) \
  SYNTH_NETLIST_FILES=$(calella_rmc_NETLIST) \
  SDC_FILE=$(calella_rmc_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)'

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
# Redone only when the content of an input differs from the last run's. The
# base's final DEF, which the frozen check compares with, is copied first.
# A base that holds every input path at the target leaves the round without
# a change, and its database goes on to the final steps as it is.
.PHONY: $(ECO_LEVEL)-route $(ECO_LEVEL)-finish $(ECO_LEVEL)-final
$(ECO_LEVEL)-route: calella_rmc-final
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/work $(ECO_WORK)/logs
	cat $(ECO_INPUTS) | sha1sum > $(ECO_WORK)/inputs.sha1.new
	echo "$(ECO_HOLD_TARGET) $(ECO_HOLD_MIN) $(ECO_FLAT_WINDOW) $(ECO_CORES)" | sha1sum >> $(ECO_WORK)/inputs.sha1.new
	if cmp -s $(ECO_WORK)/inputs.sha1.new $(ECO_WORK)/inputs.sha1 && [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  echo "eco: inputs unchanged"; \
	else \
	  rm -f $(ECO_WORK)/inputs.sha1 $(ECO_RESULTS)/6_* $(ECO_WORK)/work/* $(ECO_WORK)/logs/*.log; \
	  odb=$(calella_rmc_RESULTS)/6_final.odb; def=$(calella_rmc_RESULTS)/6_final.def; \
	  for round in $(ECO_ROUNDS); do \
	    $(call eco_timing,hold_ff_ideal_$$round,FF,1,$$def,$(ECO_FLAT) ECO_WORK_LIST=$(ECO_WORK)/work/short_$$round.txt) && \
	    { [ -s $(ECO_WORK)/work/short_$$round.txt ] || \
	      { echo "eco round $$round: no input path under $(ECO_HOLD_TARGET) ps, layout unchanged" \
	        > $(ECO_WORK)/logs/eco_round_$$round.log; break; }; } && \
	    $(call eco_timing,setup_ss_$$round,SS,0,$$def,ECO_SETUP_FILE=$(ECO_WORK)/work/setup_$$round.txt) && \
	    $(call eco_round,$$round,$$odb) && \
	    odb=$(ECO_WORK)/work/round_$$round.odb && def=$(ECO_WORK)/work/round_$$round.def || exit 1; \
	  done; \
	  cp $$odb $(ECO_RESULTS)/6_1_fill.odb && \
	  cp $(calella_rmc_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(call eco_timing,eco_setup_ss,SS,0,$$def,ECO_REQUIRE=1) && \
	  $(call eco_timing,eco_hold_ff,FF,0,$$def,ECO_REQUIRE=1) && \
	  $(call eco_timing,eco_hold_ff_ideal,FF,1,$$def,$(ECO_FLAT) ECO_REQUIRE=1) && \
	  mv $(ECO_WORK)/inputs.sha1.new $(ECO_WORK)/inputs.sha1; \
	fi
	grep -hE '^(eco|flat reference)' $(ECO_WORK)/logs/eco_round_*.log $(addprefix $(ECO_WORK)/logs/,$(addsuffix .log,eco_setup_ss eco_hold_ff eco_hold_ff_ideal))

$(ECO_LEVEL)-finish: $(ECO_LEVEL)-route
	[ -f $(ECO_RESULTS)/6_final.gds ] && [ $(ECO_RESULTS)/6_final.gds -nt $(ECO_RESULTS)/6_1_fill.odb ] || \
	  { $(ECO_FLOW) do-6_report && $(ECO_FLOW) do-gds; }

# Files that sign-off reads, copied only when their content changed
$(ECO_LEVEL)-final: $(ECO_LEVEL)-finish
	python3 $(PROJECT_ROOT)/scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds
	cmp -s $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def || cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def
	cmp -s $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds || cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds
