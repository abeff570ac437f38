# ==============================================================================
# block_views.tcl : abstract and one corner's timing view of a block
# ==============================================================================

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The SDC leaves out the input drivers under SDC_FOR_VIEWS, since the clock
# port's driver would be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
if { [info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The top's tree supplies the source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$::env(VIEW_CORNER).lib

if { $::env(VIEW_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef
}
