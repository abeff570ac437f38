# ==============================================================================
# eco_timing.tcl : ECO timing set up as sign-off reads it
# ==============================================================================

# These sessions run in openroad on a DEF. The router's own extraction gave
# the clock nets 7 to 8 % less capacitance than sign-off's, which read
# 3.6 ps more hold at rtx_ready, so the ECO times with sign-off's extractor.
# One corner a session: the port budgets take the mean clock arrival at the
# port registers, and with two corners loaded the fast corner's hold took
# the slow corner's arrival.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/rc_extraction.tcl
set spef [file join $::env(ECO_WORK) eco_[pid].spef]
extract_as_signoff $spef
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------
# With an ideal edge, the SDC's BUFx2 driver stays on the clock ports only.
# The SDC is sourced on the extracted layout, so that the port budgets take
# their reference register at this corner, and the SPEF is read again after.
if { $::env(ECO_IDEAL) } {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell { args } {
    set ports [lmap port [get_ports [lindex $args end]] {
      if { [get_full_name $port] ni {clk ring_clk} } {
        continue
      }
      set port
    }]
    if { [llength $ports] } {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
file delete $spef
