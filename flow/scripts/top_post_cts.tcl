# ==============================================================================
# top_post_cts.tcl : the top's steps after the clock tree
# ==============================================================================

# The port buffers are kept from repair first, then the root trim, so that
# the SRAM clocks and the repair that follow see the final insertion delay,
# then the hold delay at the loads of the input ports.
source [file join $::env(FLOW_SCRIPTS_DIR) port_buffers.tcl]
source [file join $::env(FLOW_SCRIPTS_DIR) root_trim.tcl]
source [file join $::env(FLOW_SCRIPTS_DIR) cts_finish.tcl]
source [file join $::env(FLOW_SCRIPTS_DIR) port_hold.tcl]
