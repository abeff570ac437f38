# ==============================================================================
# config.mk : calella_rmc layout settings
# ==============================================================================

PROJECT_ROOT := $(or $(PROJECT_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/rmc_slice/results/asap7/rmc_slice/base

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME         = calella_rmc
export DESIGN_NICKNAME     = calella_rmc
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/calella_rmc/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/calella_rmc.sdc
export FLOW_SDC_FILE        = $(SDC_FILE)
export FLOW_SCRIPTS_DIR     = $(FLOW_SCRIPTS)

export ASAP7_USE_VT        ?= LVT RVT SLVT
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                              $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                              $(SLICE_VIEWS)/rmc_slice.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_GDS       = $(SLICE_VIEWS)/6_final.gds

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Each slice view is written in a session of its own corner.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rmc_slice_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/rmc_slice_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Two slice columns (234.47 um) with an 80 um spine between them, and two
# slice rows (214.92 um) with a 12 um channel.
export DIE_AREA             = 0 0 551.124 442.80
export CORE_AREA            = 1.08 0.54 550.044 442.26

export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO     = 1 1
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 0.54
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/top_pdn.tcl

export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_pre_place.tcl
# Scripts that the hooks above source, so that a change to them redoes the stage
export PLACE_HOOK_FILES      = $(FLOW_SCRIPTS)/io_registers.tcl $(FLOW_SCRIPTS)/top_root_gates.tcl
export ROOT_GATE_CELL        = ICGx8DC_ASAP7_75t_R
export PRE_RESIZE_TCL        = $(FLOW_SCRIPTS)/fence_port_cells.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Bits 0 to 31 belong to the slices and pass straight through.
export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_BITS               = clk 32-38 ring_clk 39-39
export SCAN_MAX_CHAIN_LENGTH         = 1000
export SCAN_SYNC_FIRST_STAGE         = sync[^.]*\.meta

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The top's logic lives in the spine and two narrow channels. A low target
# density spreads the port logic that gathers at the east fence, which
# overflowed global routing at 0.55.
export PLACE_DENSITY        = 0.40

# Spare gate clusters, after global placement so that they sit among the
# logic they may serve
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The slice pins take the trunk's latency plus the slice's own 300 ps, and the
# top's registers are balanced to that, so the trunk is built from SLVT
# buffers to keep the insertion under 650 ps. The skew bound keeps the tree
# from spending skew on timing.
export CTS_ARGS                = -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} -max_skew 80
export SRAM_CLOCK_BUFFER       = BUFx12_ASAP7_75t_SL

# The root gates at the spine branch left the slices' earliest registers at
# 512 ps of insertion, against the 530 ps lower bound. A buffer at the root
# moves every register up alike, about 40 ps at SS; two put the latest at
# 657 ps.
export CLOCK_ROOT_PORT         = clk
export CLOCK_ROOT_TRIM         = BUFx4_ASAP7_75t_R
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_HOOK_FILES          = $(FLOW_SCRIPTS)/port_buffers.tcl $(FLOW_SCRIPTS)/root_trim.tcl \
                                 $(FLOW_SCRIPTS)/cts_finish.tcl $(FLOW_SCRIPTS)/port_hold.tcl \
                                 $(FLOW_SCRIPTS)/clock_slew.tcl
# Clock-net loads over the SDC's 60 ps clock-path limit (clock_slew.tcl).
# The placement estimate reads routed clock pins 9 to 16 % low: the three
# loads that read 53.2 to 53.8 ps estimated read 58.7 to 61.6 ps routed,
# and those that read up to 51.9 ps estimated read at most 54.8 ps routed.
# Loads over 52 ps estimated get buffers of their own.
export CLOCK_SLEW_TARGET       = 52
export CLOCK_SLEW_REACH        = 60
export CLOCK_SLEW_GROUP        = 20
export CLOCK_SLEW_BUFFER       = BUFx4_ASAP7_75t_SL
# Port hold buffers are SLVT. A port path's setup at SS and its hold with an
# ideal edge at FF leave a narrow window on rtx_ready, since the derates
# count on the reference register's and the capture register's whole clock
# paths. On the routed top, a BUFx2 in RVT cost 26 ps of setup at SS for
# 12 ps of hold at FF, one in SLVT 16 ps for 9 ps: four RVT buffers left
# rtx_valid at -6.9 ps of setup and +12.7 ps of hold, and the same four in
# SLVT +32.9 ps and +1.1 ps, as sign-off times it.
export PORT_HOLD_BUFFER        = BUFx2_ASAP7_75t_SL
# Hold slack that port paths keep after the tree. The setup repair at global
# route took 32 ps of it back on rtx_ready in release 1.1.
export PORT_HOLD_MARGIN        = 35
export HOLD_SLACK_MARGIN       = 15

# Flat timing across the levels put the rtx_ready port 6 ps worse than the
# flow's own report, where the mean clock arrival takes in the slices. With
# the input port buffers kept from repair, 20 and 30 ps left a slice's
# scan_out path or a port's hold short; 35 ps closed every path.
export SETUP_SLACK_MARGIN      = 35

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7
export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_adjust.tcl
export LONG_NET_LAYERS       = M4-M7
export LONG_NET_SPAN         = 40

# Port hold again after the global-route repair, which took up to 32 ps of
# the tree step's margin. The margin is timed with the driver on the
# global-route estimate, which read the event inputs 24 to 27 ps above
# sign-off's timing with an ideal edge: 17, 20 and 25 ps left evt_data[83]
# at 5.4 ps there, and the flat timing reads 1.5 ps below sign-off. A
# buffer that leaves its endpoint under the setup floor at SS is taken out
# again, so rtx_ready keeps what its setup slack allows. At a floor of 10 ps
# the buffer at count_retransmit (setup 9.5 ps with it) was taken out and
# left its ideal-edge hold at 1.2 ps, which no spare in reach could mend.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/late_port_hold.tcl
export LATE_PORT_HOLD_MARGIN = 35
export LATE_PORT_SETUP_FLOOR = 9
# Behind rtx_output's clock gate the global-route estimate read the port
# paths' setup 27 to 29 ps better than the routed layout's extraction on
# two routed tops (rtx_valid 21.1 and 10.2 ps against -6.9 and -18.6 ps as
# sign-off times it, skid_valid 13.8 against -13.6, the gates' enables 31.2
# against 4.3), since it puts that branch's clock late against the port
# budgets' reference register. Behind the ring registers' gate it read the
# same (count_retransmit 28.2 against 28.7 ps). Those endpoints' floor takes
# the difference.
export LATE_PORT_SLOW_GATES     = u_rtx_output.u_clock_gate.u_gate
export LATE_PORT_SLOW_ALLOWANCE = 28

# Threshold recovery on the routed top, as in the slice, with the setup
# margin above and 30 ps more into SRAM and slice pins. Run at global route
# after the port hold, it left the routed top 2.6 ps short of setup, since
# detailed routing took back more than the floor kept.
export POST_DETAIL_ROUTE_TCL       = $(FLOW_SCRIPTS)/top_post_route.tcl
export ROUTE_HOOK_FILES            = $(FLOW_SCRIPTS)/power_recovery.tcl $(FLOW_SCRIPTS)/port_hold_trim.tcl \
                                     $(FLOW_SCRIPTS)/eco_report.tcl $(FLOW_SCRIPTS)/eco_timing.tcl \
                                     $(FLOW_SCRIPTS)/rc_extraction.tcl $(FLOW_SCRIPTS)/flat_reference.tcl \
                                     $(SLICE_VIEWS)/rmc_slice_latency_ff.txt
export POWER_RECOVERY_ROUTED       = 1
export POWER_RECOVERY_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export POWER_RECOVERY_MACRO_MARGIN = 65
export POWER_RECOVERY_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
# The router's extraction read 21.6 fF and 109.7 ps at the end of a 93 um
# spine net whose buffers the recovery had moved from SLVT to LVT and RVT,
# where sign-off's read 23.5 fF and 123.2 ps against the SDC's 120. The
# recovery holds slew to 105 ps, 12 % under the limit.
export POWER_RECOVERY_MAX_SLEW     = 105
export POWER_RECOVERY_DESIGN_SLEW  = 120

# Input hold trim on the routed top (port_hold_trim.tcl), timed with an
# ideal input edge at FF as the flat timing over both levels reads it. Its
# port budgets count from the register nearest the mean clock arrival over
# the slices' registers as well, which lies earlier than the top's own
# reference by an amount that follows the layout: 5.0 ps on release 1.4's,
# 8.8 ps on release 1.6's, where a clock-path slew buffer moved the top's
# mean later. A fixed allowance of 6 ps for it left 3.6 ps at rtx_ready
# there. The trim measures the offset on the layout of each round instead
# (flat_reference.tcl), from the slice's register latencies at FF
# (rmc_slice_latency_ff.txt, written with the slice's views), and bounds it
# by the earliest register within 0.25 ps of the mean.
#
# The target is the specification's 5 ps, 0.2 ps for the estimate, which
# read each slice register up to 0.16 ps late against the flat timing, and
# 1 ps of margin; the ECO's minimum lies 1 ps under it (tools/eco.mk). The
# rtx_ready paths keep 20 to 35 ps of setup at SS, so the trim moves their
# own cells one threshold up at a time (about 1.5 ps of hold for 5 ps of
# setup each) and keeps 8 ps of setup.
export PORT_HOLD_TRIM_TARGET       = 6.2
export PORT_HOLD_TRIM_BLOCK_LATENCY = rmc_slice $(SLICE_VIEWS)/rmc_slice_latency_ff.txt
export PORT_HOLD_TRIM_FLAT_WINDOW  = 0.25
export PORT_HOLD_TRIM_SETUP_FLOOR  = 8
export PORT_HOLD_TRIM_ROUNDS       = 4
export PORT_HOLD_TRIM_TIMER        = openroad

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_rc.tcl
