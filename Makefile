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
include tools/eco.mk
include tools/eq.mk
include tools/checks.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Bench in Verilator
# ----------------------------------------------------------------------------
.PHONY: bench
bench: sim-all sim-counter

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
.PHONY: layout slice top eco
slice: rmc_slice-final
top: calella_rmc-final
eco: calella_rmc_eco-final
layout: slice top eco

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: %-placed
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_J) --early build/$*/placed.def --out $(RUN_DIR)/$*-early

# The ECO places nothing, so its constraints are held on its routed DEF
.PHONY: early-calella_rmc_eco
early: early-calella_rmc_eco
early-calella_rmc_eco: calella_rmc_eco-final
	$(SIGNOFF) run signoff/calella_rmc_eco.toml -j $(SIGNOFF_J) --early build/calella_rmc_eco/final.def \
	  --out $(RUN_DIR)/calella_rmc_eco-early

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

# The ECO's router report is that of its last round. An ECO that left the
# base unchanged routed nothing, and its layout, equal to the base's DEF,
# carries the base's router report; a missing report fails otherwise.
ECO_DRC_REPORT = build/calella_rmc_eco/work/eco_route_drc.rpt
.PHONY: flow-gate-calella_rmc_eco
flow-gate: flow-gate-calella_rmc_eco
flow-gate-calella_rmc_eco: calella_rmc_eco-final
	drc=$(ECO_DRC_REPORT); \
	if [ ! -e $$drc ] && cmp -s build/calella_rmc_eco/final.def build/calella_rmc/final.def; then \
	  drc=build/calella_rmc/reports/asap7/calella_rmc/base/5_route_drc.rpt; echo "ECO left the base unchanged: its router report is the base's"; \
	fi; \
	python3 scripts/flow_gate.py --level calella_rmc_eco --pending signoff/pending \
	  --finish build/calella_rmc_eco/reports/asap7/calella_rmc/eco/6_finish.rpt \
	  --drc $$drc \
	  --def build/calella_rmc_eco/final.def --lefs "$(calella_rmc_LEFS)"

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

# The top's timing views read the slice's, so both levels are written. The
# top's views are those of its ECO layout.
views-calella_rmc: rmc_slice-final calella_rmc_eco-final spares
	$(MAKE) -f tools/pnr.mk calella_rmc-handoff HANDOFF_DIR=$(CURDIR)/$(VIEW_DIR) \
	  HANDOFF_FROM_calella_rmc=$(ECO_RESULTS)

# ----------------------------------------------------------------------------
# Pictures of the final layouts
# ----------------------------------------------------------------------------
# Each picture is drawn from the final layouts in build as they stand, and a
# missing layout stops the target rather than starting a run. A release draws
# them after its own run and copies them into runs/pictures.
PICTURE_BUILD  ?= build
PICTURE_DIR    ?= $(PICTURE_BUILD)/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_WIDTH  := 800
PICTURES       := slice.png top.png slice_units.png top_units.png top_clock.png

# M3 over the cell rows, which shows where the logic sits between the SRAMs
PICTURE_LAYERS := 30/0=1B4F72,1/0=AED6F1

picture_inputs = $(PICTURE_BUILD)/$(1)/final.def $($(1)_LEFS) scripts/picture_common.py

.PHONY: pictures
pictures: $(addprefix $(PICTURE_DIR)/,$(PICTURES))

$(PICTURE_DIR)/slice.png: $(PICTURE_BUILD)/rmc_slice/final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/gds_picture.py $< $@ $(PICTURE_WIDTH) $(PICTURE_LAYERS)

$(PICTURE_DIR)/top.png: $(PICTURE_BUILD)/calella_rmc/final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/gds_picture.py $< $@ $(PICTURE_WIDTH) $(PICTURE_LAYERS)

$(PICTURE_DIR)/slice_units.png: $(call picture_inputs,rmc_slice) scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/unit_picture.py --level rmc_slice --def $< \
	  --lefs "$(rmc_slice_LEFS)" --output $@ --width $(PICTURE_WIDTH)

$(PICTURE_DIR)/top_units.png: $(call picture_inputs,calella_rmc) scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/unit_picture.py --level calella_rmc --def $< \
	  --lefs "$(calella_rmc_LEFS)" --output $@ --width $(PICTURE_WIDTH)

$(PICTURE_DIR)/top_clock.png: $(call picture_inputs,calella_rmc) scripts/clock_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/clock_picture.py --def $< \
	  --lefs "$(calella_rmc_LEFS)" --output $@ --width $(PICTURE_WIDTH)

# The pictures must refuse a missing layout, a unit without cells, a level
# whose cells mostly fall in no unit, a root gate off the clock tree and a
# slice clocked past the root gates.
PICTURE_CASE     := tests/cases/pictures
PICTURE_CASE_OUT := build/picture_case
picture_case_lefs = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PICTURE_CASE)/slice_block.lef

# Case name, script and its arguments, and the words that its failure prints
define picture_case
	! $(PICTURE_PYTHON) scripts/$(2) --lefs "$(picture_case_lefs)" --output $(PICTURE_CASE_OUT)/$(1).png \
	  > $(PICTURE_CASE_OUT)/$(1).log 2>&1
	grep -q "^PICTURE FAIL: .*$(3)" $(PICTURE_CASE_OUT)/$(1).log || { cat $(PICTURE_CASE_OUT)/$(1).log; exit 1; }
	[ ! -e $(PICTURE_CASE_OUT)/$(1).png ]
endef

.PHONY: pictures-case
pictures-case:
	rm -rf $(PICTURE_CASE_OUT)
	mkdir -p $(PICTURE_CASE_OUT)
	$(call picture_case,missing_def,unit_picture.py --level rmc_slice --def $(PICTURE_CASE)/absent.def,missing input)
	$(call picture_case,empty_unit,unit_picture.py --level rmc_slice --def $(PICTURE_CASE)/empty_unit.def,no cell in unit u_clear)
	$(call picture_case,stray_cells,unit_picture.py --level rmc_slice --def $(PICTURE_CASE)/stray_cells.def,12 of 21 cells are in no unit)
	$(call picture_case,off_tree_gate,clock_picture.py --def $(PICTURE_CASE)/off_tree_gate.def,u_output_gate.u_gate is not on the tree)
	$(call picture_case,ungated_slice,clock_picture.py --def $(PICTURE_CASE)/ungated_slice.def,slice u_slice0 takes the clock from no root gate)
	! $(MAKE) --no-print-directory pictures PICTURE_BUILD=$(PICTURE_CASE_OUT)/build \
	  PICTURE_DIR=$(PICTURE_CASE_OUT)/pictures > $(PICTURE_CASE_OUT)/make.log 2>&1
	grep -q "No rule to make target '$(PICTURE_CASE_OUT)/build/" $(PICTURE_CASE_OUT)/make.log

# ----------------------------------------------------------------------------
# Spare cells of each level
# ----------------------------------------------------------------------------
# 'make spares' lists each level's spares from its final DEF beside the
# hand-off views, the top's from its ECO layout with the spares it used.
# flow/LEVEL/spares.txt keeps a copy of the release's lists, which
# 'make spares-copy' writes again from the release run.
.PHONY: spares spares-copy $(addprefix spares-,$(LEVELS))
spares: $(addprefix spares-,$(LEVELS))

spares_def_rmc_slice   = build/rmc_slice/final.def
spares_def_calella_rmc = build/calella_rmc_eco/final.def

spares-rmc_slice: rmc_slice-final
spares-calella_rmc: calella_rmc_eco-final
$(addprefix spares-,$(LEVELS)): spares-%:
	@mkdir -p $(VIEW_DIR)/$*
	python3 scripts/spare_list.py --level $* --def $(spares_def_$*) --source $(spares_def_$*) \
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
# make -j, the own checks run beside the sign-off runs, the base top's and
# the ECO's runs go side by side once the slice's has ended, and each IR
# check of the top waits for the power report of its layout's sign-off run.
LAYOUT_CHECKS := check-utilization check-vt check-clock-tree check-flat-timing-base check-power \
                 check-reset check-scan check-flat-timing-eco

SIGNOFF_INPUTS := rmc_slice-final calella_rmc-final calella_rmc_eco-final \
                  $(addprefix $(SOURCE_DIR)/,$(SOURCE_FILES))
SIGNOFF_STEPS  := $(addprefix signoff-,$(LEVELS) calella_rmc_eco) $(LAYOUT_CHECKS) check-ir-top check-ir-eco
VERDICT_DIR    := build/verdicts
VERDICTS        = $(addprefix verdict-,$(SIGNOFF_STEPS))

# make -n runs each step's make to list its commands, but writes no verdict.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff $(VERDICTS) $(addprefix signoff-,$(LEVELS))
signoff: $(VERDICTS)
	-@sha1sum $(JUDGED_FILES) > $(JUDGED_SUMS)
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
verdict-signoff-calella_rmc_eco: verdict-signoff-rmc_slice
verdict-check-ir-top: verdict-signoff-calella_rmc
verdict-check-ir-eco: verdict-signoff-calella_rmc_eco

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

signoff-calella_rmc_eco: calella_rmc_eco-final sources-current
	$(SIGNOFF) run signoff/calella_rmc_eco.toml -j $(SIGNOFF_J)
	@$(call signoff_verdict,calella_rmc_eco)

# The main figures of every level, from one whole sign-off run a level on
# the release's final inputs, go into runs/signoff.csv before the design
# commit. The release's own run then compares with them, and never records.
# A level that ends OPEN or FAIL still records, and the next level runs; the
# target fails at the end if any run did not pass, so its verdicts show.
.PHONY: record
record: $(SIGNOFF_INPUTS) sources-current
	status=0; for level in rmc_slice calella_rmc calella_rmc_eco; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_J) --record || status=1; \
	done; exit $$status

# The project's own checks of the ECO layout, in a folder of their own
ECO_CHECKS = TOP_RESULTS=$(ECO_RESULTS) CHECK_DIR=build/checks/eco

# The flat scenes of a layout run one after another (FLAT_JOBS) in the one
# job slot of their step. Under make signoff, a make of sixteen scenes that
# shared the job slots waited on them and took each slot that another step
# gave back, so that the top's sign-off run, ready when the slice's ended,
# waited over an hour for a slot (runs/21_release_1_3.rst).
FLAT_JOBS ?= 1

.PHONY: check-flat-timing-eco check-ir-eco
check-flat-timing-eco: calella_rmc_eco-final
	$(MAKE) -j$(FLAT_JOBS) check-flat-timing $(ECO_CHECKS)

# The base repairs its own input hold, so it is held to every scene, the
# ideal edge included, as the ECO layout is.
.PHONY: check-flat-timing-base
check-flat-timing-base: calella_rmc-final
	$(MAKE) -j$(FLAT_JOBS) check-flat-timing

check-ir-eco: calella_rmc_eco-final
	$(MAKE) check-ir-top $(ECO_CHECKS) TOP_POWER_REPORT=build/signoff/calella_rmc_eco/power/instances.tsv

# Sign-off's frozen check refuses an ECO layout that equals its start, which
# the ECO stage gives when the base needs no change (signoff/pending). That
# case is judged here, by the files that sign-off reads. A changed layout
# fails here, since sign-off's frozen check then judges it and the pending
# row must go.
ECO_BASE_FILES  ?= build/calella_rmc/final.def build/calella_rmc/final.gds $(calella_rmc_RESULTS)/6_final.v
ECO_FINAL_FILES ?= build/calella_rmc_eco/final.def build/calella_rmc_eco/final.gds $(ECO_RESULTS)/6_final.v

# Files that the sign-off runs judge. make signoff writes their checksums
# when its steps are done; make check-judged, run after make views, make
# model and make pictures, fails if any of them changed since, so that no
# later step rewrites what the runs judged.
JUDGED_FILES = $(foreach level,rmc_slice calella_rmc,build/synth/$(level)/synth.v) \
               $(foreach level,rmc_slice calella_rmc calella_rmc_eco,build/$(level)/final.def build/$(level)/final.gds) \
               $(addprefix $(rmc_slice_RESULTS)/rmc_slice,.lef _slow.lib _typical.lib _fast.lib)
JUDGED_SUMS ?= $(VERDICT_DIR)/judged.sha1

.PHONY: check-judged check-judged-case
check-judged:
	@[ -s $(JUDGED_SUMS) ] || { echo "FAIL judged: no checksums in $(JUDGED_SUMS); run make signoff first"; exit 1; }
	@sha1sum --quiet -c $(JUDGED_SUMS) || { echo "FAIL judged: a file that sign-off judged changed after its run"; exit 1; }
	@echo "PASS judged: $$(wc -l < $(JUDGED_SUMS)) files as the sign-off runs judged them"

# The check must fail on a changed checksum and on a missing list
check-judged-case:
	@mkdir -p $(CASE_OUT)/judged
	printf '%040d  Makefile\n' 0 > $(CASE_OUT)/judged/changed.sha1
	! $(MAKE) --no-print-directory check-judged JUDGED_SUMS=$(CASE_OUT)/judged/changed.sha1 > $(CASE_OUT)/judged/changed.log 2>&1
	grep -q '^FAIL judged: a file' $(CASE_OUT)/judged/changed.log
	! $(MAKE) --no-print-directory check-judged JUDGED_SUMS=$(CASE_OUT)/judged/missing.sha1 > $(CASE_OUT)/judged/missing.log 2>&1
	grep -q '^FAIL judged: no checksums' $(CASE_OUT)/judged/missing.log
	sha1sum Makefile > $(CASE_OUT)/judged/same.sha1
	$(MAKE) --no-print-directory check-judged JUDGED_SUMS=$(CASE_OUT)/judged/same.sha1 | grep -q '^PASS judged'

# An ECO that leaves the base unchanged, which the frozen check refuses to
# judge, is held to the base byte for byte. Neither make signoff nor CI runs
# it while the ECO changes the layout.
.PHONY: check-eco-unchanged check-eco-unchanged-case
check-eco-unchanged: calella_rmc_eco-final
	@set -- $(ECO_FINAL_FILES); for base in $(ECO_BASE_FILES); do \
	  cmp -s $$base $$1 || { echo "FAIL eco_unchanged: $$1 differs from $$base"; exit 1; }; shift; \
	done
	@echo "PASS eco_unchanged: the ECO layout's DEF, GDS and netlist equal the base's"

# The check must fail on the ECO's own files with one cell moved
ECO_OWN_FILES = build/calella_rmc_eco/final.gds $(ECO_RESULTS)/6_final.v

check-eco-unchanged-case: calella_rmc_eco-final
	@mkdir -p $(CASE_OUT)
	sed '0,/ PLACED ( \([0-9]*\) / s// PLACED ( 1\1 /' build/calella_rmc_eco/final.def > $(CASE_OUT)/eco_moved.def
	! cmp -s build/calella_rmc_eco/final.def $(CASE_OUT)/eco_moved.def
	! $(MAKE) --no-print-directory check-eco-unchanged -o calella_rmc_eco-final \
	  ECO_BASE_FILES="build/calella_rmc_eco/final.def $(ECO_OWN_FILES)" \
	  ECO_FINAL_FILES="$(CASE_OUT)/eco_moved.def $(ECO_OWN_FILES)" \
	  > $(CASE_OUT)/eco_unchanged.log 2>&1
	grep -q '^FAIL eco_unchanged: .*eco_moved.def differs' $(CASE_OUT)/eco_unchanged.log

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
# Equivalence of the ECO's netlist with the RTL
# ----------------------------------------------------------------------------
.PHONY: equivalence-eco
equivalence-eco: calella_rmc_eco-final
	$(MAKE) equivalence-calella_rmc EQ_DIR=build/equivalence/eco EQ_NETLIST=$(ECO_RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci: docs flow-gate-case pictures-case function sim-counter early floorplan-check floorplan-check-case \
    flow-gate equivalence equivalence-eco check-judged-case
	@echo "CI PASS"
