# ==============================================================================
# handoff_views.tcl : one SDC or timing view, one corner a session
# ==============================================================================

# One corner a session: with several loaded, a fast view takes the slow
# clock-to-output and hides hold misses at the integrating level.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------
# The level's SDC applies the derates of its mode, as the sign-off runs read
# it. A timing view is read from a copy without set_driving_cell, because
# the clock port's driver would otherwise be counted into every arc.
set ::SIGNOFF_MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
set level $::env(VIEW_LEVEL)
set liberty [info exists ::env(VIEW_CORNER)]

set sdc $::env(VIEW_SDC)
if {$liberty} {
  set source [open $::env(VIEW_SDC)]
  set lines [split [read $source] "\n"]
  close $source

  set sdc $::env(VIEW_WORK)/${level}_$::env(VIEW_CORNER).sdc
  set copy [open $sdc w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $copy $line
    }
  }
  close $copy
}

source $::env(FLOW_SCRIPTS)/wire_rc.tcl
read_spef $::env(VIEW_SPEF)
read_sdc $sdc

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
if {!$liberty} {
  write_sdc -no_timestamp $::env(VIEW_DIR)/${level}_$::env(VIEW_MODE)_$::env(VIEW_SDC_CORNER).sdc
} else {
  # The integrating level's tree supplies the source latency
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Slack at this corner, for the log
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  write_timing_model -library_name ${level}_$::env(VIEW_CORNER) \
    $::env(VIEW_DIR)/${level}_$::env(VIEW_CORNER).lib
}
