# ============================================================================
# checks.mk : own sign-off checks and their failure cases
# ============================================================================

CHECK_DIR     := build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
TIMER         ?= timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
LAYOUT_READER ?= timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_SIM     ?= timeout $(CHECK_TIMEOUT) poppy sim

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

KIT_DIR        = $(FLOW_HOME)/platforms/asap7
KIT_LIBERTY    = $(foreach vt,RVT LVT SLVT,\
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
KIT_RTL_MODELS = -v $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 -v $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 -v $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v -nospecify

SLICE_RESULTS ?= build/rmc_slice/results/asap7/rmc_slice/base
TOP_RESULTS   ?= build/calella_rmc/results/asap7/calella_rmc/base
SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TOP_NETLIST   ?= $(TOP_RESULTS)/6_final.v
SLICE_SPEF    ?= $(SLICE_RESULTS)/6_final.spef
TOP_SPEF      ?= $(TOP_RESULTS)/6_final.spef
SLICE_DEF     ?= $(SLICE_RESULTS)/6_final.def
TOP_DEF       ?= $(TOP_RESULTS)/6_final.def
SLICE_LEF     ?= $(SLICE_RESULTS)/rmc_slice.lef
TOP_SDC       ?= constraints/calella_rmc.sdc

check_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
CHECK_RTL   := $(call check_json,d["files"])
CHECK_BENCH := $(call check_json,d["bench"]["files"])
SRAM_MODELS := $(sort $(wildcard sim/fakeram*.v))

FLAT_INPUTS = TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
              TOP_SPEF=$(TOP_SPEF) SLICE_SPEF=$(SLICE_SPEF)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The slice outline is sized for 62% utilization of the routed slice. The
# top has no utilization target: its aspect and channels hold it.
SLICE_UTILIZATION = 61 63
MAX_SLVT_PCT      = 35
MIN_LATENCY_PS    = 530
MAX_LATENCY_PS    = 650
MAX_SKEW_PS       = 120
MAX_IDLE_PCT      = 15
MIN_ANNOTATED_PCT = 95

# Slew on clock paths, from the top's constraints (set_max_transition
# -clock_path); empty, and the flat scenes fail, if the SDC sets none
MAX_CLOCK_SLEW_PS = $(shell sed -n 's/^set_max_transition  *\([0-9.]*\)  *-clock_path .*/\1/p' $(TOP_SDC))

# Hold slack that every data input keeps with an ideal edge (no driving
# cell), the hold uncertainty included
MIN_INPUT_HOLD_PS = 5

# Share of a trunk's wire on its own layers. The drops to the clock pin and
# to the first cells must use lower layers, and they count against it.
MIN_TRUNK_PCT     = 90

CLOCK_LIMITS = MIN_LATENCY_PS=$(MIN_LATENCY_PS) MAX_LATENCY_PS=$(MAX_LATENCY_PS) MAX_SKEW_PS=$(MAX_SKEW_PS) \
               MIN_TRUNK_SHARE_PCT=$(MIN_TRUNK_PCT) \
               SLICE_TRUNK_LAYERS="M5 M6" TOP_TRUNK_LAYERS="M6 M7"
POWER_LIMITS = MAX_IDLE_RATIO_PCT=$(MAX_IDLE_PCT) MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT)

# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------

.PHONY: check-utilization check-vt
check-utilization:
	env CHECK_LEVEL=rmc_slice LEVEL_DEF=$(SLICE_DEF) \
	  MIN_UTILIZATION_PCT=$(word 1,$(SLICE_UTILIZATION)) MAX_UTILIZATION_PCT=$(word 2,$(SLICE_UTILIZATION)) \
	  $(LAYOUT_READER) scripts/utilization.tcl

check-vt:
	env CHECK_LEVEL=rmc_slice LEVEL_DEF=$(SLICE_DEF) MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	  $(LAYOUT_READER) scripts/vt_share.tcl
	env CHECK_LEVEL=calella_rmc LEVEL_DEF=$(TOP_DEF) BLOCK_LEFS=$(SLICE_LEF) MAX_SLVT_PCT=$(MAX_SLVT_PCT) \
	  $(LAYOUT_READER) scripts/vt_share.tcl

# ----------------------------------------------------------------------------
# Clock tree, flat over both levels at SS aged
# ----------------------------------------------------------------------------

.PHONY: check-clock-tree
check-clock-tree:
	env $(FLAT_INPUTS) $(CLOCK_LIMITS) CHECK_CORNER=SS SIGNOFF_MODE=func CHECK_SDC=$(TOP_SDC) \
	  SLICE_DEF=$(SLICE_DEF) TOP_DEF=$(TOP_DEF) \
	  $(TIMER) scripts/clock_tree.tcl

# ----------------------------------------------------------------------------
# Flat timing, one session for each mode and corner
# ----------------------------------------------------------------------------

# Each mode and corner once with the specified input drivers, and once with
# an ideal edge on the data inputs (scenes ending in -ideal).
FLAT_MODES  = $(foreach mode,func func_fresh shift shift_fresh,$(mode)-SS $(mode)-FF)
FLAT_SCENES = $(FLAT_MODES) $(addsuffix -ideal,$(FLAT_MODES))

# The scenes read each level's parasitics extracted afresh from its final
# DEF with the kit's rules, as sign-off extracts them. The flow's own SPEF
# gave the clock nets 7 to 8 % less capacitance and read input hold 1 to
# 6 ps high at FF.
PARASITICS_DIR = $(CHECK_DIR)/parasitics
RCX_RULES      = $(KIT_DIR)/rcx_patterns.rules
FLAT_SPEFS     = $(PARASITICS_DIR)/rmc_slice.spef $(PARASITICS_DIR)/calella_rmc.spef
FLAT_TIMING_INPUTS = TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
                     TOP_SPEF=$(PARASITICS_DIR)/calella_rmc.spef SLICE_SPEF=$(PARASITICS_DIR)/rmc_slice.spef

$(PARASITICS_DIR)/rmc_slice.spef: $(SLICE_DEF) scripts/level_parasitics.tcl
	@mkdir -p $(@D)
	env LEVEL_DEF=$< LEVEL_SPEF=$@ RCX_RULES=$(RCX_RULES) \
	  $(LAYOUT_READER) scripts/level_parasitics.tcl > $(@:.spef=.log) 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(@:.spef=.log); exit $$status

$(PARASITICS_DIR)/calella_rmc.spef: $(TOP_DEF) $(SLICE_LEF) scripts/level_parasitics.tcl
	@mkdir -p $(@D)
	env LEVEL_DEF=$< BLOCK_LEFS=$(SLICE_LEF) LEVEL_SPEF=$@ RCX_RULES=$(RCX_RULES) \
	  $(LAYOUT_READER) scripts/level_parasitics.tcl > $(@:.spef=.log) 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(@:.spef=.log); exit $$status

.PHONY: check-flat-timing $(addprefix check-flat-,$(FLAT_SCENES))
check-flat-timing: $(addprefix check-flat-,$(FLAT_SCENES))

$(addprefix check-flat-,$(FLAT_SCENES)): check-flat-%: $(FLAT_SPEFS)
	@mkdir -p $(CHECK_DIR)/flat
	env $(FLAT_TIMING_INPUTS) CHECK_SDC=$(TOP_SDC) \
	  SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  INPUT_EDGE=$(or $(word 3,$(subst -, ,$*)),driver) MIN_INPUT_HOLD_PS=$(MIN_INPUT_HOLD_PS) \
	  MAX_CLOCK_SLEW_PS=$(MAX_CLOCK_SLEW_PS) \
	  LIBRARY_COPIES=$(CHECK_DIR)/liberty \
	  $(TIMER) scripts/flat_timing.tcl > $(CHECK_DIR)/flat/$*.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(CHECK_DIR)/flat/$*.log; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views read back as chip integration reads them
# ----------------------------------------------------------------------------

# The functional modes at SS and FF, with the specified drivers and with an
# ideal edge on the data inputs. The views of 'make views' are read as they
# stand.
VIEW_DIR    ?= build/views
VIEW_SCENES  = $(foreach mode,func func_fresh,$(foreach corner,SS FF,$(mode)-$(corner) $(mode)-$(corner)-ideal))
view_corner  = $(if $(filter SS,$(2)),ss,ff)_$(if $(filter func_fresh,$(1)),fresh,aged)

.PHONY: check-views $(addprefix check-views-,$(VIEW_SCENES))
check-views: $(addprefix check-views-,$(VIEW_SCENES))

$(addprefix check-views-,$(VIEW_SCENES)): check-views-%:
	@mkdir -p $(CHECK_DIR)/views
	env VIEW_DIR=$(VIEW_DIR) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  VIEW_CORNER=$(call view_corner,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  INPUT_EDGE=$(or $(word 3,$(subst -, ,$*)),driver) LIBRARY_COPIES=$(CHECK_DIR)/views/liberty \
	  $(TIMER) scripts/views_timing.tcl > $(CHECK_DIR)/views/$*.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE views_(setup|hold)_slack|FIGURE views_input_hold_ps_[a-z_]+ |PASS|FAIL)' \
	  $(CHECK_DIR)/views/$*.log; exit $$status

# ----------------------------------------------------------------------------
# Idle and full-load power, from the bench on the final netlists
# ----------------------------------------------------------------------------

# The bench writes no files, so the simulator dumps the activity itself.
$(CHECK_DIR)/power/cell_models.v: scripts/cell_models.py
	python3 scripts/cell_models.py --output $@ --liberty $(KIT_LIBERTY)

$(CHECK_DIR)/power/%.vcd: $(CHECK_DIR)/power/cell_models.v $(TOP_NETLIST) $(SLICE_NETLIST) $(CHECK_BENCH)
	$(CHECK_SIM) $(CHECK_BENCH) $(TOP_NETLIST) $(SLICE_NETLIST) $(SRAM_MODELS) $< \
	  --top calella_rmc_tb --seed 1 +test=$* +period_ns=0.854 -vcd $@ > $(@:.vcd=.log) 2>&1 \
	  || { rm -f $@; tail -n 20 $(@:.vcd=.log); exit 1; }

.PHONY: check-power
check-power: $(CHECK_DIR)/power/idle.vcd $(CHECK_DIR)/power/workload.vcd
	env $(FLAT_INPUTS) $(POWER_LIMITS) CHECK_CORNER=TT SIGNOFF_MODE=func CHECK_SDC=$(TOP_SDC) \
	  ACTIVITY_SCOPE=calella_rmc_tb/dut \
	  IDLE_ACTIVITY=$(CHECK_DIR)/power/idle.vcd FULL_ACTIVITY=$(CHECK_DIR)/power/workload.vcd \
	  $(TIMER) scripts/power_ratio.tcl

# Power of each leaf instance of the top and of one slice, for the run
# records' tables by instance group, part of the clock tree and threshold
# class (scripts/power_groups.py sums them). Not a check: the figures that
# are judged are check-power's.
.PHONY: power-groups
power-groups: $(CHECK_DIR)/power/idle.vcd $(CHECK_DIR)/power/workload.vcd
	env $(FLAT_INPUTS) CHECK_CORNER=TT SIGNOFF_MODE=func CHECK_SDC=$(TOP_SDC) \
	  ACTIVITY_SCOPE=calella_rmc_tb/dut GROUPS_OUT=$(CHECK_DIR)/power/groups.tsv \
	  IDLE_ACTIVITY=$(CHECK_DIR)/power/idle.vcd FULL_ACTIVITY=$(CHECK_DIR)/power/workload.vcd \
	  $(TIMER) scripts/power_groups.tcl

# ----------------------------------------------------------------------------
# Static IR drop of the top, each slice's load spread over its width
# ----------------------------------------------------------------------------

# The sign-off command's IR check takes a slice's whole current at the middle
# of its supply stripes. This check cuts the stripes into pieces of one M7
# pitch, and takes the loads from the sign-off power report of the top.
TOP_POWER_REPORT ?= build/signoff/calella_rmc/power/instances.tsv
IR_LEFS  = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_2048x39.lef
MAX_IR_PCT = 1.5
IR_CHECK = env CHECK_LEFS="$(IR_LEFS)" TOP_DEF=$(TOP_DEF) SLICE_CUT_LEF=$(CHECK_DIR)/ir/rmc_slice_cut.lef \
             IR_POWER=$(CHECK_DIR)/ir/power.tsv IR_VOLTS=0.7 MAX_IR_PCT=$(MAX_IR_PCT)

.PHONY: check-ir-top check-ir-inputs
check-ir-inputs:
	@mkdir -p $(CHECK_DIR)/ir
	python3 scripts/top_ir_inputs.py --slice-lef $(SLICE_LEF) --config signoff/calella_rmc.toml \
	  --power $(TOP_POWER_REPORT) --out-lef $(CHECK_DIR)/ir/rmc_slice_cut.lef \
	  --out-sources $(CHECK_DIR)/ir/sources.txt --out-power $(CHECK_DIR)/ir/power.tsv

check-ir-top: check-ir-inputs
	$(IR_CHECK) IR_SOURCES=$(CHECK_DIR)/ir/sources.txt IR_WORK=$(CHECK_DIR)/ir \
	  $(LAYOUT_READER) scripts/top_ir.tcl > $(CHECK_DIR)/ir/top_ir.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|PASS|FAIL|top_ir)' $(CHECK_DIR)/ir/top_ir.log; exit $$status

# ----------------------------------------------------------------------------
# Four-state reset check on the RTL
# ----------------------------------------------------------------------------

.PHONY: check-reset
check-reset:
	$(CHECK_SIM) $(CHECK_RTL) $(SRAM_MODELS) $(KIT_RTL_MODELS) tests/reset_xcheck_tb.sv \
	  --top reset_xcheck_tb --seed 1

# ----------------------------------------------------------------------------
# Scan shift through every chain of both levels
# ----------------------------------------------------------------------------

# The four-state simulator by default, about 30 s for the top against an hour
# in Verilator (SCAN_SIM= empty); it also shows where an unknown value enters
# a chain.
SCAN_HOLD = scan_en=1 test_mode=1 rst_n=1
SCAN_SIM ?= poppy sim

.PHONY: check-scan check-scan-slice check-scan-top
check-scan: check-scan-slice check-scan-top

check-scan-slice:
	python3 scripts/scan_shift.py --top rmc_slice --netlist $(SLICE_NETLIST) \
	  --liberty $(KIT_LIBERTY) --model $(SRAM_MODELS) --clock clk --hold $(SCAN_HOLD) \
	  --simulator-command "$(SCAN_SIM)" --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) \
	  --work $(CHECK_DIR)/scan/rmc_slice

check-scan-top:
	python3 scripts/scan_shift.py --top calella_rmc --netlist $(TOP_NETLIST) $(SLICE_NETLIST) \
	  --liberty $(KIT_LIBERTY) --model $(SRAM_MODELS) --clock clk ring_clk \
	  --hold $(SCAN_HOLD) ring_rst_n=1 --simulator-command "$(SCAN_SIM)" --threads $(CHECK_THREADS) \
	  --timeout $(CHECK_TIMEOUT) --work $(CHECK_DIR)/scan/calella_rmc

.PHONY: checks
checks: check-utilization check-vt check-clock-tree check-flat-timing check-power check-reset check-scan \
        check-ir-top

# ----------------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------------

# Each check must fail on its bad input, with a FAIL line.
CASE_DIR  = tests/cases
CASE_OUT  = $(CHECK_DIR)/cases
CASE_FLAT = TOP_NETLIST=$(CASE_DIR)/flat/calella_rmc.v SLICE_NETLIST=$(CASE_DIR)/flat/rmc_slice.v \
            TOP_SPEF=$(CASE_DIR)/flat/calella_rmc.spef SLICE_SPEF=$(CASE_DIR)/flat/rmc_slice.spef \
            CHECK_SDC=$(CASE_DIR)/flat/case.sdc SIGNOFF_MODE=func LIBRARY_COPIES=$(CASE_OUT)/liberty \
            MAX_CLOCK_SLEW_PS=$(MAX_CLOCK_SLEW_PS)

# The stand-in's clock root drives its loads at 123.3 ps at SS, over the
# top's clock-path limit.

# The stand-in's top registers sit one buffer from the clock pin. The other
# clock limits are opened for the second clock case, so that the lower bound
# alone must fail it.
CASE_EARLY_ONLY = MAX_LATENCY_PS=100000 MAX_SKEW_PS=100000 MIN_TRUNK_SHARE_PCT=0

# The stand-in's input holds by 263.6 ps with an ideal edge, so the input
# hold case asks for more than that.
CASE_INPUT_HOLD_PS = 1000

define expect_failure
	@mkdir -p $(CASE_OUT)
	@if $(2) > $(CASE_OUT)/$(1).log 2>&1; then echo "$(1): passed its bad input"; exit 1; fi
	@grep -q 'FAIL' $(CASE_OUT)/$(1).log || { echo "$(1): failed without a FAIL line"; tail -n 5 $(CASE_OUT)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -m 1 'FAIL' $(CASE_OUT)/$(1).log)"
endef

.PHONY: check-cases
check-cases: $(CASE_OUT)/power/idle.vcd $(CASE_OUT)/power/workload.vcd check-ir-inputs signoff-verdict-case
	$(call expect_failure,utilization,env CHECK_LEVEL=rmc_slice LEVEL_DEF=$(CASE_DIR)/layout/dense_slvt.def \
	  MIN_UTILIZATION_PCT=$(word 1,$(SLICE_UTILIZATION)) MAX_UTILIZATION_PCT=$(word 2,$(SLICE_UTILIZATION)) \
	  $(LAYOUT_READER) scripts/utilization.tcl)
	$(call expect_failure,vt_share,env CHECK_LEVEL=rmc_slice LEVEL_DEF=$(CASE_DIR)/layout/dense_slvt.def \
	  MAX_SLVT_PCT=$(MAX_SLVT_PCT) $(LAYOUT_READER) scripts/vt_share.tcl)
	$(call expect_failure,clock_tree,env $(CASE_FLAT) $(CLOCK_LIMITS) CHECK_CORNER=SS \
	  SLICE_DEF=$(CASE_DIR)/flat/rmc_slice.def TOP_DEF=$(CASE_DIR)/flat/calella_rmc.def \
	  $(TIMER) scripts/clock_tree.tcl)
	$(call expect_failure,clock_tree_early,env $(CASE_FLAT) $(CLOCK_LIMITS) $(CASE_EARLY_ONLY) CHECK_CORNER=SS \
	  SLICE_DEF=$(CASE_DIR)/flat/rmc_slice.def TOP_DEF=$(CASE_DIR)/flat/calella_rmc.def \
	  $(TIMER) scripts/clock_tree.tcl)
	@grep -Eq '^FAIL clock_tree: insertion delay [0-9.]+ ps below $(MIN_LATENCY_PS) ps at [^ ;]+$$' \
	  $(CASE_OUT)/clock_tree_early.log || { echo "clock_tree_early: no FAIL line for the lower bound"; exit 1; }
	$(call expect_failure,flat_timing,env $(CASE_FLAT) CHECK_CORNER=FF $(TIMER) scripts/flat_timing.tcl)
	$(call expect_failure,flat_input_hold,env $(CASE_FLAT) CHECK_CORNER=FF INPUT_EDGE=ideal \
	  MIN_INPUT_HOLD_PS=$(CASE_INPUT_HOLD_PS) $(TIMER) scripts/flat_timing.tcl)
	@grep -Eq '^FAIL flat_timing: func_ff_ideal: input hold [0-9.]+ ps, below $(CASE_INPUT_HOLD_PS) ps$$' \
	  $(CASE_OUT)/flat_input_hold.log || { echo "flat_input_hold: no FAIL line for input hold"; exit 1; }
	$(call expect_failure,flat_clock_slew,env $(CASE_FLAT) CHECK_CORNER=SS $(TIMER) scripts/flat_timing.tcl)
	@grep -Eq '^FAIL flat_timing: func_ss: .*clock-path slew [0-9.]+ ps above $(MAX_CLOCK_SLEW_PS) ps at [^ ]+ \([0-9]+ pins\)' \
	  $(CASE_OUT)/flat_clock_slew.log || { echo "flat_clock_slew: no FAIL line for clock-path slew"; exit 1; }
	$(call expect_failure,power_ratio,env $(CASE_FLAT) $(POWER_LIMITS) CHECK_CORNER=TT \
	  ACTIVITY_SCOPE=flat_tb/dut IDLE_ACTIVITY=$(CASE_OUT)/power/idle.vcd \
	  FULL_ACTIVITY=$(CASE_OUT)/power/workload.vcd $(TIMER) scripts/power_ratio.tcl)
	$(call expect_failure,reset_xcheck,$(CHECK_SIM) tests/reset_xcheck_tb.sv \
	  $(CASE_DIR)/reset_xcheck/unknown_credit.sv --top reset_xcheck_tb --seed 1)
	$(call expect_failure,scan_shift,python3 scripts/scan_shift.py --top shift_top \
	  --netlist $(CASE_DIR)/scan_shift/broken_enable.v --liberty $(KIT_LIBERTY) \
	  --clock clk --hold scan_en=1 --work $(CASE_OUT)/scan_shift)
	$(call expect_failure,scan_shift_unchained,python3 scripts/scan_shift.py --top shift_top \
	  --netlist $(CASE_DIR)/scan_shift/unchained_flop.v --liberty $(KIT_LIBERTY) \
	  --clock clk --hold scan_en=1 --work $(CASE_OUT)/scan_shift_unchained)
	@grep -q '^FAIL scan_shift: 1 scan flops of shift_top are on no chain' $(CASE_OUT)/scan_shift_unchained.log \
	  || { echo "scan_shift_unchained: spare flop counted or design flop missed"; exit 1; }
	$(call expect_failure,top_ir,$(IR_CHECK) IR_SOURCES=$(CASE_DIR)/top_ir/one_bump.txt \
	  IR_WORK=$(CASE_OUT)/top_ir $(LAYOUT_READER) scripts/top_ir.tcl)
	$(call expect_failure,missing_input,env $(CASE_FLAT) CHECK_CORNER=SS SLICE_SPEF=$(CASE_OUT)/absent.spef \
	  $(TIMER) scripts/flat_timing.tcl)
	$(call expect_failure,level_parasitics,env LEVEL_DEF=$(CASE_DIR)/flat/unrouted.def \
	  LEVEL_SPEF=$(CASE_OUT)/unrouted.spef RCX_RULES=$(RCX_RULES) $(LAYOUT_READER) scripts/level_parasitics.tcl)
	@grep -q '^FAIL level_parasitics: 1 signal nets of rmc_slice have no wires' $(CASE_OUT)/level_parasitics.log \
	  || { echo "level_parasitics: the unrouted net was not found"; exit 1; }
	@[ ! -e $(CASE_OUT)/unrouted.spef ] || { echo "level_parasitics: wrote a SPEF for an unrouted net"; exit 1; }

$(CASE_OUT)/power/cell_models.v: scripts/cell_models.py
	python3 scripts/cell_models.py --output $@ --liberty $(KIT_LIBERTY)

$(CASE_OUT)/power/%.vcd: $(CASE_OUT)/power/cell_models.v $(CASE_DIR)/flat/flat_tb.sv
	$(CHECK_SIM) $(CASE_DIR)/flat/flat_tb.sv $(CASE_DIR)/flat/calella_rmc.v $(CASE_DIR)/flat/rmc_slice.v $< \
	  --top flat_tb --seed 1 +test=$* -vcd $@ > $(@:.vcd=.log) 2>&1 || { rm -f $@; exit 1; }
