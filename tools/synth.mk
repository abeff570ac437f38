# ============================================================================
# synth.mk : gatesyn synthesis of the slice and the top
# ============================================================================

SYNTH_TOOL    ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_VT      ?= LVT RVT SLVT
SYNTH_DIR     := build/synth

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SLICE_RTL := $(call design_files,designs/rmc_slice.json)
TOP_RTL   := $(call design_files,design.json)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# LEVEL, SDC, RTL files
define synth_level
$(SYNTH_DIR)/$(1)/synth.v: tools/synth.tcl $(2) $(3)
	@mkdir -p $$(@D)
	SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl $(1) $$(@D) $(2) $(3) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 40 $$(@D)/synth.log; exit 1; }
	cp $(2) $$(@D)/synth.sdc

# The layout rules name the netlist by its absolute path
$(CURDIR)/$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/synth.v ;
endef

$(eval $(call synth_level,rmc_slice,constraints/rmc_slice.sdc,$(SLICE_RTL)))
$(eval $(call synth_level,calella_rmc,constraints/calella_rmc.sdc,$(TOP_RTL)))

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/rmc_slice/synth.v
synth-top: $(SYNTH_DIR)/calella_rmc/synth.v
