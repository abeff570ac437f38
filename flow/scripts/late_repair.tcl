# ==============================================================================
# late_repair.tcl : the top's steps after the global-route repair
# ==============================================================================

# Port hold comes first, so that later steps see the final port paths.
source [file join $::env(FLOW_SCRIPTS_DIR) late_port_hold.tcl]

# Threshold recovery last, on the final port paths
source [file join $::env(FLOW_SCRIPTS_DIR) power_recovery.tcl]
