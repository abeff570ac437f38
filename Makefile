# ============================================================================
# Makefile : build, test, layout and sign-off of Calella-RMC
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

# The flow's home, which the synthesis script and the checks read from the
# environment; CI starts without it
export FLOW_HOME ?= /opt/orfs/flow

LEVELS      := rmc_slice calella_rmc
SIGNOFF     ?= signoff
SIGNOFF_J   ?= 4
RUN_DIR     := build/runs

.PHONY: all
all: bench synth

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/eq.mk
include tools/checks.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Bench in Verilator
# ----------------------------------------------------------------------------
.PHONY: bench
bench: sim-all

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
.PHONY: docs
docs:
	for file in doc/*.rst README.rst runs/*.rst; do \
	  [ -e "$$file" ] || continue; \
	  python3 -m docutils --halt=warning --report=warning "$$file" /dev/null || exit 1; \
	done

# ----------------------------------------------------------------------------
# Function: bench, mutants and coverage under the sign-off command
# ----------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function $(addprefix function-,$(LEVELS))
function: $(addprefix function-,$(LEVELS))

$(addprefix function-,$(LEVELS)): function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_J) --only $(FUNCTION_CHECKS) --out $(RUN_DIR)/$*-function

# ----------------------------------------------------------------------------
# Layout of both levels, early constraint check and floorplan targets
# ----------------------------------------------------------------------------
.PHONY: layout slice top
slice: rmc_slice-final
top: calella_rmc-final
layout: slice top

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: %-placed
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_J) --early build/$*/placed.def --out $(RUN_DIR)/$*-early

.PHONY: floorplan-check
floorplan-check: $(addsuffix -check,$(LEVELS))

# The floorplan check must fail on each level's placed layout once a design
# flop is taken off its chain, a spare input is untied, a spare leaves its
# cluster and the port clusters lose their delay cells. The spare flops must
# still count as spares.
FLOORPLAN_CASE = build/checks/cases/floorplan
floorplan_case_fails_rmc_slice   = scan_chains spares
floorplan_case_fails_calella_rmc = scan_chains spares hold_spares

.PHONY: floorplan-check-case $(addprefix floorplan-check-case-,$(LEVELS))
floorplan-check-case: $(addprefix floorplan-check-case-,$(LEVELS))

$(addprefix floorplan-check-case-,$(LEVELS)): floorplan-check-case-%: %-placed
	@mkdir -p $(FLOORPLAN_CASE)
	env CASE_LEFS="$($*_LEFS)" CASE_DEF=build/$*/placed.def CASE_OUTPUT=$(FLOORPLAN_CASE)/$*.def \
	  openroad -exit -no_init tests/cases/floorplan/break_layout.tcl > $(FLOORPLAN_CASE)/$*_break.log 2>&1 \
	  || { tail -n 20 $(FLOORPLAN_CASE)/$*_break.log; exit 1; }
	! $(MAKE) --no-print-directory $*-check CHECK_DEF=$(CURDIR)/$(FLOORPLAN_CASE)/$*.def \
	  > $(FLOORPLAN_CASE)/$*_check.log 2>&1
	grep -E '^FAIL  scan_chains .*, [0-9]+ spare flops 1 scan flops on no chain' $(FLOORPLAN_CASE)/$*_check.log
	for item in $(floorplan_case_fails_$*); do \
	  grep "^FAIL  $$item " $(FLOORPLAN_CASE)/$*_check.log || { echo "floorplan case $*: $$item passed"; exit 1; }; \
	done

# Router violations and negative slack that signoff/pending does not list
.PHONY: flow-gate $(addprefix flow-gate-,$(LEVELS))
flow-gate: $(addprefix flow-gate-,$(LEVELS))

$(addprefix flow-gate-,$(LEVELS)): flow-gate-%: %-final
	python3 scripts/flow_gate.py --level $* --pending signoff/pending \
	  --finish build/$*/reports/asap7/$*/base/6_finish.rpt \
	  --drc build/$*/reports/asap7/$*/base/5_route_drc.rpt \
	  --def build/$*/final.def --lefs "$($*_LEFS)"

# The gate must fail on a layout with a bad figure of each kind
GATE_CASE := tests/cases/flow_gate

.PHONY: flow-gate-case
flow-gate-case:
	! python3 scripts/flow_gate.py --level case --pending $(GATE_CASE)/pending \
	  --finish $(GATE_CASE)/bad_finish.rpt --drc $(GATE_CASE)/bad_drc.rpt --def $(GATE_CASE)/bad.def \
	  --lefs "$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef" > build/flow_gate_case.log
	for item in setup drc unrouted supply macros; do \
	  grep -q "^MISS flow-case-$$item$$" build/flow_gate_case.log || { echo "gate missed $$item"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's GDS, LEF, netlist and SPEF, its SDC in every sign-off mode and
# its timing views at every sign-off corner, in build/views/LEVEL
VIEW_DIR := build/views

.PHONY: views $(addprefix views-,$(LEVELS))
views: views-calella_rmc

views-rmc_slice: rmc_slice-final spares-rmc_slice
	$(MAKE) -f tools/pnr.mk rmc_slice-handoff HANDOFF_DIR=$(CURDIR)/$(VIEW_DIR)

# The top's timing views read the slice's, so both levels are written
views-calella_rmc: rmc_slice-final calella_rmc-final spares
	$(MAKE) -f tools/pnr.mk calella_rmc-handoff HANDOFF_DIR=$(CURDIR)/$(VIEW_DIR)

# ----------------------------------------------------------------------------
# Spare cells of each level
# ----------------------------------------------------------------------------
# 'make spares' lists each level's spares from its final DEF beside the
# hand-off views. The ECO scripts read the committed copies, flow/LEVEL/spares.txt,
# which 'make spares-copy' writes again from the release run.
.PHONY: spares spares-copy $(addprefix spares-,$(LEVELS))
spares: $(addprefix spares-,$(LEVELS))

$(addprefix spares-,$(LEVELS)): spares-%: %-final
	@mkdir -p $(VIEW_DIR)/$*
	python3 scripts/spare_list.py --level $* --def build/$*/final.def --source build/$*/final.def \
	  --output $(VIEW_DIR)/$*/$*_spares.txt

spares-copy: spares
	for level in $(LEVELS); do cp $(VIEW_DIR)/$$level/$${level}_spares.txt flow/$$level/spares.txt; done

# ----------------------------------------------------------------------------
# Supply feed points of both levels, from the top's grid
# ----------------------------------------------------------------------------
# The sign-off configurations read the committed files. 'make sources' writes
# them again after an outline or grid change, and sign-off stops while they
# differ from what the routed top gives.
SOURCE_DIR   := build/sources
SOURCE_FILES := rmc_slice_sources.toml calella_rmc_sources.toml

$(SOURCE_DIR)/rmc_slice_sources.toml: calella_rmc-final
	@mkdir -p $(@D)
	python3 scripts/slice_feed_points.py --def build/calella_rmc/final.def \
	  --lef $(rmc_slice_RESULTS)/rmc_slice.lef --output $@

$(SOURCE_DIR)/calella_rmc_sources.toml: calella_rmc-final
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py --def build/calella_rmc/final.def --output $@

.PHONY: sources sources-current
sources: $(addprefix $(SOURCE_DIR)/,$(SOURCE_FILES))
	cp $^ signoff/

sources-current: $(addprefix $(SOURCE_DIR)/,$(SOURCE_FILES))
	for file in $(SOURCE_FILES); do \
	  cmp -s $(SOURCE_DIR)/$$file signoff/$$file || { echo "signoff/$$file differs from the routed top: make sources"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Sign-off: every level from a clean build, then the project's own checks
# ----------------------------------------------------------------------------
# Each step runs in a make of its own and leaves PASS or FAIL in VERDICT_DIR,
# so a failing step never stops the others. signoff then prints one verdict
# line per step and fails if any step failed or left no verdict. With
# make -j, the own checks run beside the sign-off runs, which run one level
# at a time, and the top's IR check waits for the top's sign-off power report.
LAYOUT_CHECKS := check-utilization check-vt check-clock-tree check-flat-timing check-power \
                 check-reset check-scan

SIGNOFF_INPUTS := rmc_slice-final calella_rmc-final $(addprefix $(SOURCE_DIR)/,$(SOURCE_FILES))
SIGNOFF_STEPS  := $(addprefix signoff-,$(LEVELS)) $(LAYOUT_CHECKS) check-ir-top
VERDICT_DIR    := build/verdicts
VERDICTS        = $(addprefix verdict-,$(SIGNOFF_STEPS))

# make -n runs each step's make to list its commands, but writes no verdict.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff $(VERDICTS) $(addprefix signoff-,$(LEVELS))
signoff: $(VERDICTS)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  verdict=$$(cat $(VERDICT_DIR)/$$step 2>/dev/null); \
	  [ "$$verdict" = PASS ] || { failed=1; case "$$verdict" in FAIL|OPEN) ;; *) verdict="FAIL (no verdict)" ;; esac; }; \
	  echo "VERDICT $$step $$verdict"; \
	done; \
	exit $$failed

# A step's make takes the layouts and feed points as they were built (-o).
# Building them again would rewrite the slice's views while other steps read
# them.
# A sign-off step that ends OPEN leaves OPEN in STEP.word: the level is not
# signed off, so the step fails and its verdict reads OPEN.
$(VERDICTS): verdict-%:
	@rm -f $(VERDICT_DIR)/$* $(VERDICT_DIR)/$*.word
	@if $(MAKE) $* $(addprefix -o ,$(SIGNOFF_INPUTS)); then verdict=PASS; else verdict=FAIL; fi; \
	  [ $$verdict = PASS ] || [ ! -s $(VERDICT_DIR)/$*.word ] || verdict=$$(cat $(VERDICT_DIR)/$*.word); \
	  $(if $(DRY_RUN),:,mkdir -p $(VERDICT_DIR) && echo $$verdict > $(VERDICT_DIR)/$*)

# Step order. The slice's run needs only the slice's layout, so it goes
# beside the top's layout.
verdict-signoff-rmc_slice: rmc_slice-final
$(filter-out verdict-signoff-rmc_slice,$(VERDICTS)): $(SIGNOFF_INPUTS)
verdict-signoff-calella_rmc: verdict-signoff-rmc_slice
verdict-check-ir-top: verdict-signoff-calella_rmc

# Under make -j, the top's view step waits for the slice's layout, so that
# one make alone runs the slice's stages.
slice-views: | rmc_slice-final

# The slice's run reads the committed feed points beside the top's layout;
# the top's run waits until both files match the routed top.
# The sign-off command ends OPEN with success. Only its PASS signs a level
# off, so a step passes only on the verdict of the run's report.
signoff_verdict = verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	  build/signoff/$(1)/report.json) || { echo "no verdict in build/signoff/$(1)/report.json"; exit 1; }; \
	  mkdir -p $(VERDICT_DIR); echo $$verdict > $(VERDICT_DIR)/signoff-$(1).word; \
	  [ "$$verdict" = PASS ] || { echo "$(1): sign-off verdict $$verdict, not signed off"; exit 1; }

signoff-rmc_slice: rmc_slice-final
	$(SIGNOFF) run signoff/rmc_slice.toml -j $(SIGNOFF_J)
	@$(call signoff_verdict,rmc_slice)

signoff-calella_rmc: calella_rmc-final sources-current
	$(SIGNOFF) run signoff/calella_rmc.toml -j $(SIGNOFF_J)
	@$(call signoff_verdict,calella_rmc)

# The summary must fail when one step fails, and still print both verdicts.
VERDICT_CASE = $(CASE_OUT)/verdicts

.PHONY: signoff-verdict-case case-step-pass case-step-fail case-step-open
case-step-pass:
	true

case-step-fail:
	false

# Stands in for a sign-off run that ends OPEN.
case-step-open:
	mkdir -p $(VERDICT_DIR); echo OPEN > $(VERDICT_DIR)/case-step-open.word; false

signoff-verdict-case:
	rm -rf $(VERDICT_CASE)
	mkdir -p $(VERDICT_CASE); \
	  $(MAKE) signoff SIGNOFF_INPUTS= SIGNOFF_STEPS="case-step-pass case-step-fail case-step-open" VERDICT_DIR=$(VERDICT_CASE) \
	  > $(VERDICT_CASE)/signoff.log 2>&1; echo $$? > $(VERDICT_CASE)/signoff.status
	[ "$$(cat $(VERDICT_CASE)/signoff.status)" != 0 ] || { echo "signoff passed with a failing step"; exit 1; }
	grep -x 'VERDICT case-step-pass PASS' $(VERDICT_CASE)/signoff.log
	grep -x 'VERDICT case-step-fail FAIL' $(VERDICT_CASE)/signoff.log
	grep -x 'VERDICT case-step-open OPEN' $(VERDICT_CASE)/signoff.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci: docs flow-gate-case function early floorplan-check floorplan-check-case flow-gate equivalence
	@echo "CI PASS"
