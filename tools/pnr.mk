# ==============================================================================
# pnr.mk : layout of both levels with laypnr
# ==============================================================================

# The project's Makefile includes this file for the level targets. The flow's
# own make also reads it (second -f), and then only the stage dependencies
# at the end apply.

ifeq ($(RESULTS_DIR),)

PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..))
FLOW_HOME    ?= /opt/orfs/flow
PNR_EXE      ?= /usr/local/bin/laypnr
PICTURE_EXE  ?= openroad
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS with '=', so only the command line wins.
# DFFHQx4 has no scan twin, and the scan flops and clock gates must stay
# sizeable.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

SS_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*)
FF_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2[12]*.lib*)
TT_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2[12]*.lib*)

CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
rmc_slice_NETLIST   ?= $(PROJECT_ROOT)/build/synth/rmc_slice/synth.v
rmc_slice_SDC       ?= $(PROJECT_ROOT)/constraints/rmc_slice.sdc
rmc_slice_CORES     ?= 8
rmc_slice_LEFS       = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
rmc_slice_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

calella_rmc_NETLIST ?= $(PROJECT_ROOT)/build/synth/calella_rmc/synth.v
calella_rmc_SDC     ?= $(PROJECT_ROOT)/constraints/calella_rmc.sdc
calella_rmc_CORES   ?= 8
calella_rmc_LEFS     = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                       $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                       $(PROJECT_ROOT)/build/rmc_slice/results/asap7/rmc_slice/base/rmc_slice.lef
calella_rmc_DETAIL_AREA = 200 140 380 300
calella_rmc_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                       $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                       $(PROJECT_ROOT)/build/rmc_slice/results/asap7/rmc_slice/base/rmc_slice_slow.lib

PNR_STAGES = floorplan place cts grt route finish

# Stage name, database and DEF of each stage
floorplan_DB = 2_floorplan
place_DB     = 3_place
cts_DB       = 4_cts
grt_DB       = 5_1_grt
route_DB     = 5_route
finish_DB    = 6_final

define pnr_level
$(1)_WORK    = $(PROJECT_ROOT)/build/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base

# The flow starts from the netlist and SDC copied in here, and they are
# copied only when their content differs, so a fresh clone and a checkout
# redo the same stages. They are given to make as old (-o), so a new copy
# clears the flow's first database instead.
.PHONY: $(1)-inputs
$(1)-inputs: $$($(1)_NETLIST) $$($(1)_SDC)
	mkdir -p $$($(1)_RESULTS)
	cmp -s $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v || \
	  { cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v; rm -f $$($(1)_RESULTS)/1_synth.odb; }
	cmp -s $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc || \
	  { cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; rm -f $$($(1)_RESULTS)/1_synth.odb; }

# The flow's own rules follow the dates of some hooks and views. These are
# given as old, and their content stamps (below) decide instead.
$(1)_TRACKED = $(wildcard $(PROJECT_ROOT)/flow/scripts/*.tcl) $(PROJECT_ROOT)/flow/$(1)/config.mk \
  $$($(1)_VIEWS_READ)

# The flow's stages run one at a time: its rules give some files as side
# effects, which a parallel make looks for too early.
$(1)_FLOW = $$(MAKE) -j1 -C $(FLOW_HOME) -f Makefile -f $(PROJECT_ROOT)/tools/pnr.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$$($(1)_WORK) \
  FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$$($(1)_CORES) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) \
  SDC_FILE=$$($(1)_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o check-klayout \
  -o $$($(1)_RESULTS)/1_2_yosys.v \
  -o $$($(1)_RESULTS)/1_2_yosys.sdc \
  $$(foreach file,$$($(1)_TRACKED),-o $$(file))

# One target a stage, each followed by a DEF of its database
$(1)-floorplan: $(1)-inputs
$(1)-place: $(1)-floorplan
$(1)-cts: $(1)-place
$(1)-grt: $(1)-cts
$(1)-route: $(1)-grt
$(1)-finish: $(1)-route
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(1),$(stage))))

# Files that sign-off reads, copied only when their content changed
.PHONY: $(1)-final
$(1)-final: $(1)-finish
	python3 $(PROJECT_ROOT)/scripts/gds_dates.py $$($(1)_RESULTS)/6_final.gds
	cmp -s $$($(1)_RESULTS)/6_final.def $$($(1)_WORK)/final.def || cp $$($(1)_RESULTS)/6_final.def $$($(1)_WORK)/final.def
	cmp -s $$($(1)_RESULTS)/6_final.gds $$($(1)_WORK)/final.gds || cp $$($(1)_RESULTS)/6_final.gds $$($(1)_WORK)/final.gds

# DEF for the early sign-off run
.PHONY: $(1)-placed
$(1)-placed: $(1)-place
	cp $$($(1)_RESULTS)/3_place.def $$($(1)_WORK)/placed.def

# Pictures of the floorplan and the placement, and of the channels and spine
# at the top, where cells are too small to show on the whole die
.PHONY: $(1)-pictures
$(1)-pictures: $(1)-place
	mkdir -p $$($(1)_WORK)/pictures
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$$($(1)_LEFS)" \
	  PICTURE_DEF=$$($(1)_RESULTS)/2_floorplan.def \
	  PICTURE_FILE=$$($(1)_WORK)/pictures/floorplan.png \
	  $(PICTURE_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/save_picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$$($(1)_LEFS)" \
	  PICTURE_DEF=$$($(1)_RESULTS)/3_place.def \
	  PICTURE_FILE=$$($(1)_WORK)/pictures/placement.png \
	  $(PICTURE_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/save_picture.tcl
	$$(if $$($(1)_DETAIL_AREA),env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$$($(1)_LEFS)" \
	  PICTURE_DEF=$$($(1)_RESULTS)/3_place.def PICTURE_AREA="$$($(1)_DETAIL_AREA)" \
	  PICTURE_FILE=$$($(1)_WORK)/pictures/placement_detail.png \
	  $(PICTURE_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/save_picture.tcl)

# Setup slack of a stage at SS, after placement unless TIMING_STAGE says
TIMING_STAGE ?= 3_place
.PHONY: $(1)-timing
$(1)-timing:
	env TIMING_LIBS="$(SS_LIBS) $$($(1)_MACRO_LIBS)" \
	  TIMING_ODB=$$($(1)_RESULTS)/$$(TIMING_STAGE).odb TIMING_SDC=$$($(1)_RESULTS)/$$(TIMING_STAGE).sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts \
	  $(PNR_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/stage_timing.tcl \
	  > $$($(1)_WORK)/$$(TIMING_STAGE)_timing_ss.rpt
	grep -E "^(worst slack|tns)" $$($(1)_WORK)/$$(TIMING_STAGE)_timing_ss.rpt

# Abstract and timing views for the top, one corner a session. VIEW_STAGE
# selects an earlier database for early work at the top.
VIEW_STAGE ?= 6_final
VIEW_CORNERS ?= slow fast typical
$(1)_VIEW_NEW = $$($(1)_WORK)/views_new
.PHONY: $(1)-views
$(1)-views:
	rm -rf $$($(1)_VIEW_NEW)
	mkdir -p $$($(1)_VIEW_NEW)
	for corner in $$(VIEW_CORNERS); do \
	  env VIEW_CORNER=$$$$corner VIEW_DESIGN=$(1) VIEW_DIR=$$($(1)_VIEW_NEW) \
	    VIEW_LIBS="$$$$(case $$$$corner in slow) echo $(SS_LIBS);; fast) echo $(FF_LIBS);; *) echo $(TT_LIBS);; esac) $$($(1)_MACRO_LIBS)" \
	    VIEW_ODB=$$($(1)_RESULTS)/$$(VIEW_STAGE).odb VIEW_SPEF=$$($(1)_RESULTS)/$$(VIEW_STAGE).spef \
	    VIEW_SDC=$$($(1)_SDC) SDC_FOR_VIEWS=1 \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts \
	    $(PNR_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/block_views.tcl || exit 1; \
	done
	for view in $$($(1)_VIEW_NEW)/*; do \
	  cmp -s $$$$view $$($(1)_RESULTS)/$$$$(basename $$$$view) || cp $$$$view $$($(1)_RESULTS)/; \
	done

# Floorplan and scan targets on the placed DEF
.PHONY: $(1)-check
$(1)-check:
	env CHECK_LEFS="$$($(1)_LEFS)" CHECK_DEF=$$(or $$(CHECK_DEF),$$($(1)_WORK)/placed.def) \
	  CHECK_LEVEL=$(1) CHECK_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  $(PICTURE_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/check_floorplan.tcl

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_WORK)/results $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects
endef

# The DEF is written only when the stage's database is newer, so that an
# unchanged run leaves it, and the GDS merge that reads the final one, alone.
define pnr_stage
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$($(1)_FLOW) $(2)
	[ $$($(1)_RESULTS)/$$($(2)_DB).def -nt $$($(1)_RESULTS)/$$($(2)_DB).odb ] || \
	  env STAGE_ODB=$$($(1)_RESULTS)/$$($(2)_DB).odb STAGE_DEF=$$($(1)_RESULTS)/$$($(2)_DB).def \
	  $(PNR_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/write_stage_def.tcl
endef

$(foreach level,rmc_slice calella_rmc,$(eval $(call pnr_level,$(level))))

# The top reads the slice's abstract and its timing views. They are written
# afresh from the slice's final database on every call, beside the copies
# that sign-off reads, and copied over them only where their content
# changed. The top's stages are redone likewise (stamps below).
SLICE_VIEWS = $(rmc_slice_RESULTS)/rmc_slice.lef \
              $(rmc_slice_RESULTS)/rmc_slice_slow.lib \
              $(rmc_slice_RESULTS)/rmc_slice_fast.lib \
              $(rmc_slice_RESULTS)/rmc_slice_typical.lib \
              $(SLICE_LATENCY)
calella_rmc_VIEWS_READ = $(SLICE_VIEWS)
calella_rmc-inputs: slice-views

.PHONY: slice-views
slice-views:
	test -f $(rmc_slice_RESULTS)/6_final.odb || $(MAKE) -f $(PROJECT_ROOT)/tools/pnr.mk rmc_slice-finish
	$(MAKE) -f $(PROJECT_ROOT)/tools/pnr.mk rmc_slice-views
	$(MAKE) -f $(PROJECT_ROOT)/tools/pnr.mk slice-latency

# Clock latency of every slice register at FF, by the transition at the
# slice's clock pin (flow/scripts/block_latency.tcl). The top's input hold
# trim and its ECO place the slices' registers with it, to find the port
# budgets' reference as the flat timing over both levels finds it. Written
# again only when the content of an input changed. It runs in OpenROAD, as
# the ECO's timing does: the router's build lacks the analysis type and
# guesses the layers' resistance where the pattern rules give it.
SLICE_LATENCY_TIMER ?= openroad
SLICE_LATENCY = $(rmc_slice_RESULTS)/rmc_slice_latency_ff.txt
SLICE_LATENCY_INPUTS = $(rmc_slice_RESULTS)/6_final.def $(rmc_slice_SDC) \
                       $(PROJECT_ROOT)/flow/scripts/block_latency.tcl \
                       $(PROJECT_ROOT)/flow/scripts/rc_extraction.tcl \
                       $(FF_LIBS) $(rmc_slice_MACRO_LIBS) $(rmc_slice_LEFS)
.PHONY: slice-latency
slice-latency:
	cat $(SLICE_LATENCY_INPUTS) | sha1sum > $(SLICE_LATENCY).inputs.new
	if cmp -s $(SLICE_LATENCY).inputs.new $(SLICE_LATENCY).inputs && [ -s $(SLICE_LATENCY) ]; then \
	  echo "slice latency: inputs unchanged"; \
	else \
	  env LATENCY_LIBS="$(FF_LIBS) $(rmc_slice_MACRO_LIBS)" LATENCY_LEFS="$(rmc_slice_LEFS)" \
	    LATENCY_DEF=$(rmc_slice_RESULTS)/6_final.def LATENCY_SDC=$(rmc_slice_SDC) \
	    LATENCY_OUT=$(SLICE_LATENCY).new LATENCY_CLOCK_PORT=clk LATENCY_SLEWS="10 25 40 55 70" \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts \
	    timeout 1800 $(SLICE_LATENCY_TIMER) -threads 4 -exit -no_init -no_splash \
	    $(PROJECT_ROOT)/flow/scripts/block_latency.tcl \
	    > $(rmc_slice_WORK)/slice_latency.log 2>&1 \
	    || { grep -E '^(block latency|\[ERROR|Error)' $(rmc_slice_WORK)/slice_latency.log | tail -n 20; exit 1; }; \
	  grep -E '^block latency' $(rmc_slice_WORK)/slice_latency.log; \
	  cmp -s $(SLICE_LATENCY).new $(SLICE_LATENCY) || cp $(SLICE_LATENCY).new $(SLICE_LATENCY); \
	  mv $(SLICE_LATENCY).inputs.new $(SLICE_LATENCY).inputs; \
	fi

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each level's views come from its final database, one corner or mode a
# session. HANDOFF_FROM_<level> may name another folder that holds copies
# of the final files.
HANDOFF_DIR  ?= $(PROJECT_ROOT)/build/views
HANDOFF_WORK ?= $(PROJECT_ROOT)/build/handoff

HANDOFF_CORNERS = ss_aged ss_fresh ff_aged ff_fresh tt_aged
HANDOFF_MODES   = func func_fresh shift shift_fresh

ss_aged_LIBS   = $(SS_LIBS)
ss_aged_MODE   = func
ss_fresh_LIBS  = $(SS_LIBS)
ss_fresh_MODE  = func_fresh
ff_aged_LIBS   = $(FF_LIBS)
ff_aged_MODE   = func
ff_fresh_LIBS  = $(FF_LIBS)
ff_fresh_MODE  = func_fresh
tt_aged_LIBS   = $(TT_LIBS)
tt_aged_MODE   = func

# Each mode's SDC is written once for every corner of its own aging, in a
# session of that corner, so that its port budgets count from the reference
# register chosen there. One SDC written at SS read input hold 2 to 4 ps
# high at FF.
func_CORNERS        = ss_aged ff_aged tt_aged
func_fresh_CORNERS  = ss_fresh ff_fresh
shift_CORNERS       = ss_aged ff_aged tt_aged
shift_fresh_CORNERS = ss_fresh ff_fresh

# Macro views of a level at one corner
rmc_slice_handoff_libs   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
calella_rmc_handoff_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                           $(HANDOFF_DIR)/rmc_slice/rmc_slice_$(1).lib

# One session: level, corner, mode, and 1 for a timing view or 0 for the SDC
define handoff_session
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	env VIEW_LEVEL=$(1) VIEW_MODE=$(3) $(if $(filter 1,$(4)),VIEW_CORNER=$(2),VIEW_SDC_CORNER=$(firstword $(subst _, ,$(2)))) \
	  VIEW_LIBS="$($(2)_LIBS) $(call $(1)_handoff_libs,$(2))" \
	  VIEW_ODB=$(HANDOFF_FROM_$(1))/6_final.odb VIEW_SPEF=$(HANDOFF_FROM_$(1))/6_final.spef \
	  VIEW_SDC=$($(1)_SDC) VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_WORK=$(HANDOFF_WORK)/$(1) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(PROJECT_ROOT)/flow/scripts \
	  $(PNR_EXE) -threads 4 -exit -no_init $(PROJECT_ROOT)/flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_WORK)/$(1)/$(if $(filter 1,$(4)),$(2),$(3)_$(2)).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(if $(filter 1,$(4)),$(2),$(3)_$(2)).log; exit 1; }
endef

define handoff_level
HANDOFF_FROM_$(1) ?= $$($(1)_RESULTS)

$(1)_HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$($(mode)_CORNERS),$(1)-handoff-$(mode)-$(corner)))

$(foreach corner,$(HANDOFF_CORNERS),$(1)-handoff-$(corner)) $$($(1)_HANDOFF_SDCS): $(2)

$(foreach corner,$(HANDOFF_CORNERS),
.PHONY: $(1)-handoff-$(corner)
$(1)-handoff-$(corner):
	$$(call handoff_session,$(1),$(corner),$($(corner)_MODE),1)
)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$($(mode)_CORNERS),
.PHONY: $(1)-handoff-$(mode)-$(corner)
$(1)-handoff-$(mode)-$(corner):
	$$(call handoff_session,$(1),$(corner),$(mode),0)
))

.PHONY: $(1)-handoff
$(1)-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(1)-handoff-$(corner)) $$($(1)_HANDOFF_SDCS)
	env VIEW_LEVEL=$(1) VIEW_ODB=$$(HANDOFF_FROM_$(1))/6_final.odb VIEW_DIR=$(HANDOFF_DIR)/$(1) \
	  $(PNR_EXE) -exit -no_init $(PROJECT_ROOT)/flow/scripts/handoff_abstract.tcl \
	  > $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }
	cp $$(HANDOFF_FROM_$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $$(HANDOFF_FROM_$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $$(HANDOFF_FROM_$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
endef

# The top's sessions read the slice's own timing views
$(eval $(call handoff_level,rmc_slice,))
$(eval $(call handoff_level,calella_rmc,rmc_slice-handoff))

else

# ------------------------------------------------------------------------------
# Stage dependencies inside the flow
# ------------------------------------------------------------------------------
# Hooks, settings and views that the flow's own rules don't list, so that a
# change restarts the run from the stage that reads it. Each file stands
# behind a stamp of its content, which is rewritten only when the content
# differs, so a checkout that leaves a file as it was redoes nothing.
STAMP_DIR = $(OBJECTS_DIR)/stamps
stamps = $(foreach file,$(1),$(STAMP_DIR)/$(subst /,_,$(file)).sha1)

define content_stamp
$(STAMP_DIR)/$(subst /,_,$(1)).sha1: stamp-check
	@mkdir -p $$(dir $$@)
	@sha1sum < $(1) | cmp -s - $$@ || sha1sum < $(1) > $$@
endef

STAGE_1_FILES = $(DESIGN_CONFIG) $(ADDITIONAL_LEFS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
STAGE_2_1_FILES = $(POST_FLOORPLAN_TCL) $(FASTROUTE_TCL) $(LAYER_PARASITICS_FILE) $(IO_CONSTRAINTS)
STAGE_2_2_FILES = $(MACRO_PLACEMENT_TCL) $(FLOW_SCRIPTS_DIR)/macro_place_in_core.tcl
STAGE_2_3_FILES = $(TAPCELL_TCL)
STAGE_2_4_FILES = $(PDN_TCL)
STAGE_3_1_FILES = $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
STAGE_3_3_FILES = $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(PLACE_HOOK_FILES)
STAGE_3_4_FILES = $(PRE_RESIZE_TCL)
STAGE_4_1_FILES = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(dir $(POST_CTS_TCL))clock_head.tcl $(FLOW_SDC_FILE) $(CTS_HOOK_FILES)
STAGE_5_1_FILES = $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(GRT_HOOK_FILES)
STAGE_5_2_FILES = $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(ROUTE_HOOK_FILES)
STAGE_6_FILES   = $(PRE_FINAL_REPORT_TCL)

$(RESULTS_DIR)/1_synth.odb: $(call stamps,$(STAGE_1_FILES))
$(RESULTS_DIR)/2_1_floorplan.odb: $(call stamps,$(STAGE_2_1_FILES))
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(call stamps,$(STAGE_2_2_FILES))
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(call stamps,$(STAGE_2_3_FILES))
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(call stamps,$(STAGE_2_4_FILES))
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(call stamps,$(STAGE_3_1_FILES))
$(RESULTS_DIR)/3_3_place_gp.odb: $(call stamps,$(STAGE_3_3_FILES))
$(RESULTS_DIR)/3_4_place_resized.odb: $(call stamps,$(STAGE_3_4_FILES))
$(RESULTS_DIR)/4_1_cts.odb: $(call stamps,$(STAGE_4_1_FILES))
$(RESULTS_DIR)/5_1_grt.odb: $(call stamps,$(STAGE_5_1_FILES))
$(RESULTS_DIR)/5_2_route.odb: $(call stamps,$(STAGE_5_2_FILES))
$(LOG_DIR)/6_report.log: $(call stamps,$(STAGE_6_FILES))

STAMPED_FILES = $(sort $(STAGE_1_FILES) $(STAGE_2_1_FILES) $(STAGE_2_2_FILES) $(STAGE_2_3_FILES) \
  $(STAGE_2_4_FILES) $(STAGE_3_1_FILES) $(STAGE_3_3_FILES) $(STAGE_3_4_FILES) $(STAGE_4_1_FILES) $(STAGE_5_1_FILES) \
  $(STAGE_5_2_FILES) $(STAGE_6_FILES))
$(foreach file,$(STAMPED_FILES),$(eval $(call content_stamp,$(file))))

# Never a file: the stamps check their content on every call
stamp-check:

endif
