# ==============================================================================
# top_pre_place.tcl : the top's steps ahead of global placement
# ==============================================================================

# Port register fences first, then the root clock gates fixed at the spine
# branch, which keep clear of the fences.
source [file join $::env(FLOW_SCRIPTS_DIR) io_registers.tcl]
source [file join $::env(FLOW_SCRIPTS_DIR) top_root_gates.tcl]
