# ==============================================================================
# config.mk : rmc_slice layout settings
# ==============================================================================

PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME         = rmc_slice
export DESIGN_NICKNAME     = rmc_slice
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/rmc_slice/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/rmc_slice.sdc
export FLOW_SDC_FILE        = $(SDC_FILE)
export FLOW_SCRIPTS_DIR     = $(FLOW_SCRIPTS)

export ASAP7_USE_VT        ?= LVT RVT SLVT
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 234.5 x 214.9 um: the routed cells and the 18 macros at 62% of the core.
# Nine 16.72 um macros and five 16.4 um columns across, two 84 um macro rows
# and a 45.8 um centre band up.
export DIE_AREA             = 0 0 234.468 214.92
export CORE_AREA            = 1.08 0.54 233.388 214.38

export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 0.54
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/slice_pdn.tcl

export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/slice_pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/root_gate.tcl
export ROOT_GATE_CLOCK      = clk

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_BITS               = clk 0-7
export SCAN_MAX_CHAIN_LENGTH         = 1000
export SCAN_SYNC_FIRST_STAGE         = sync[^.]*\.meta

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY        = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Spare gate clusters, after global placement so that they sit among the
# logic they may serve
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# SLVT, as at the top: the top's registers are balanced to this tree's
# latency, and trees of one Vt keep that balance from SS to FF.
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SRAM_CLOCK_BUFFER       = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export HOLD_SLACK_MARGIN       = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M5
export MAX_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_adjust.tcl
export LONG_NET_LAYERS       = M4-M6
export LONG_NET_SPAN         = 40

# Threshold recovery after the last repair. The repairs leave many SLVT
# cells on paths with slack to spare, and the slice's idle power is mostly
# leakage. It runs on the routed slice, so that the routes, and with them
# the timing of the port paths that the top's views carry, stay as the
# repairs left them. Recovered at global route, the slice was routed again
# and its views moved enough to reopen the top's port hold. Paths into the
# SRAM pins keep 30 ps more, as they lost that much from global to detailed
# routing on the first recovered layouts.
export POST_DETAIL_ROUTE_TCL       = $(FLOW_SCRIPTS)/power_recovery.tcl
export POWER_RECOVERY_ROUTED       = 1
export POWER_RECOVERY_SETUP_MARGIN = 20
export POWER_RECOVERY_MACRO_MARGIN = 50
export POWER_RECOVERY_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
