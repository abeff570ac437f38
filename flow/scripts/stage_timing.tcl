# ==============================================================================
# stage_timing.tcl : setup slack of a stage at SS
# ==============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
