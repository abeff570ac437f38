# ==============================================================================
# top_post_route.tcl : the top's steps after detailed routing
# ==============================================================================

# Threshold recovery first, then the input hold trim, which moves cells on
# port paths only, where the recovery moves none.
source [file join $::env(FLOW_SCRIPTS_DIR) power_recovery.tcl]
source [file join $::env(FLOW_SCRIPTS_DIR) port_hold_trim.tcl]
