# ============================================================================
# eq.mk : eqcheck of each level's last netlist against its RTL
# ============================================================================

EQ_TOOL     ?= eqcheck
EQ_REF_TOOL ?= gatesyn ref
EQ_THREADS  ?= 4
EQ_WALL_S   ?= 2400
EQ_DIR      := build/equivalence
EQ_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

EQ_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(firstword $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))

rmc_slice_EQ_LIBS   = $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram_256x128.lib
rmc_slice_EQ_CLOCKS = clk
rmc_slice_EQ_JSON   = designs/rmc_slice.json
rmc_slice_EQ_BOXES  =
rmc_slice_EQ_EXTRA  =

# The top has two clocks, so the control rule is off: crossings are left to
# the sign-off crossing check.
calella_rmc_EQ_LIBS   = $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram7_2048x39.lib
calella_rmc_EQ_CLOCKS = clk, ring_clk
calella_rmc_EQ_JSON   = design.json
calella_rmc_EQ_BOXES  = --blackbox rmc_slice
calella_rmc_EQ_EXTRA  = control_rule: off

# Netlist to prove: the flow's last netlist, else the synthesized one
EQ_NETLIST ?= $(if $(wildcard $($(1)_RESULTS)/6_final.v),$($(1)_RESULTS)/6_final.v,build/synth/$(1)/synth.v)

# ----------------------------------------------------------------------------
# One job per level
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through a link, so
# the job runs in the real folder with its inputs one folder below.
define eq_level
.PHONY: equivalence-$(1)
equivalence-$(1): build/synth/$(1)/synth.v
	rm -rf $(EQ_DIR)/$(1)
	mkdir -p $(EQ_DIR)/$(1)/in
	$(EQ_REF_TOOL) --top $(1) $$(addprefix --lib ,$$($(1)_EQ_LIBS)) $$($(1)_EQ_BOXES) --remove-port scan_out \
	  -o $(EQ_DIR)/$(1)/in/ref.v $$(call design_files,$$($(1)_EQ_JSON)) > $(EQ_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 scripts/strip_ports.py --top $(1) --port scan_out $$(call EQ_NETLIST,$(1)) $(EQ_DIR)/$(1)/in/net.v
	cp -r build/synth/$(1)/stages $(EQ_DIR)/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$$(subst $$(eval) ,$$(comma) ,$$(strip $$($(1)_EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$($(1)_EQ_CLOCKS)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $$(if $$($(1)_EQ_EXTRA),echo "$$($(1)_EQ_EXTRA)";) \
	} > $(EQ_DIR)/$(1)/job.yaml
	cd "$$$$(realpath $(EQ_DIR)/$(1))" && $(EQ_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; grep "Verdict" run.log; \
	  echo "equivalence $(1): $$$$(basename $$(call EQ_NETLIST,$(1))) exit $$$$status"; exit $$$$status
endef

comma := ,
$(foreach level,rmc_slice calella_rmc,$(eval $(call eq_level,$(level))))

.PHONY: equivalence
equivalence: $(addprefix equivalence-,rmc_slice calella_rmc)

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# A mutant is a patch in tests/cases/mutants, applied to a copy of rtl/. Its
# synthesized netlist is proved equal to the design's own RTL, which shows
# that the change is seen at no port of the level.
# make equivalence-mutant MUTANT=nominate_reset LEVEL=calella_rmc
MUTANT      ?= nominate_reset
LEVEL       ?= calella_rmc
MUTANT_DIR   = build/mutants/$(MUTANT)-$(LEVEL)
MUTANT_SDC   = constraints/$(LEVEL).sdc
MUTANT_RTL   = $(patsubst rtl/%,$(MUTANT_DIR)/rtl/%,$(call design_files,$($(LEVEL)_EQ_JSON)))

.PHONY: equivalence-mutant
equivalence-mutant:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/synth $(MUTANT_DIR)/check/in
	cp -r rtl $(MUTANT_DIR)/rtl
	patch -p1 -d $(MUTANT_DIR) < tests/cases/mutants/$(MUTANT).patch
	SYNTH_THREADS=$(EQ_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(LEVEL) $(MUTANT_DIR)/synth $(MUTANT_SDC) \
	  $(MUTANT_RTL) > $(MUTANT_DIR)/synth/synth.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/synth/synth.log; exit 1; }
	$(EQ_REF_TOOL) --top $(LEVEL) $(addprefix --lib ,$($(LEVEL)_EQ_LIBS)) $($(LEVEL)_EQ_BOXES) --remove-port scan_out \
	  -o $(MUTANT_DIR)/check/in/ref.v $(call design_files,$($(LEVEL)_EQ_JSON)) > $(MUTANT_DIR)/check/ref.log 2>&1 \
	  || { tail -n 20 $(MUTANT_DIR)/check/ref.log; exit 1; }
	python3 scripts/strip_ports.py --top $(LEVEL) --port scan_out $(MUTANT_DIR)/synth/synth.v $(MUTANT_DIR)/check/in/net.v
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_DIR)/check/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(LEVEL)"; \
	  echo "verilog_design2_top: $(LEVEL)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $($(LEVEL)_EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$($(LEVEL)_EQ_CLOCKS)]"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $(if $($(LEVEL)_EQ_EXTRA),echo "$($(LEVEL)_EQ_EXTRA)";) \
	} > $(MUTANT_DIR)/check/job.yaml
	cd "$$(realpath $(MUTANT_DIR)/check)" && $(EQ_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log; \
	  echo "equivalence of mutant $(MUTANT) at $(LEVEL): exit $$status"; exit $$status
