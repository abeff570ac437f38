# ==============================================================================
# eco_input_hold.tcl : input hold delay from spare cells, metal only
# ==============================================================================

source $::env(FLOW_SCRIPTS)/eco_spares.tcl

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Work list and setup slack
# ------------------------------------------------------------------------------
# Both come from sign-off's timing of the start layout: the input paths
# under the target hold with an ideal edge at FF, and each endpoint's setup
# slack at SS.
proc read_rows { file_name } {
  set source [open $file_name]
  set rows [lmap line [split [string map {\\ {}} [read $source]] "\n"] {
    if { [llength $line] == 0 } {
      continue
    }
    set line
  }]
  close $source
  return $rows
}
set work [read_rows $::env(ECO_WORK_LIST)]
set setup_slack [dict create]
foreach row [read_rows $::env(ECO_SETUP_FILE)] {
  dict set setup_slack {*}$row
}
if { [dict size $setup_slack] == 0 } {
  error "eco: no setup slack in $::env(ECO_SETUP_FILE)"
}
if { [llength $work] == 0 } {
  error "eco: no input path in $::env(ECO_WORK_LIST)"
}

# Paths under the target take a spare where setup allows it; a path under
# the minimum must take one
set target [expr { $::env(ECO_HOLD_TARGET) }]
set minimum [expr { $::env(ECO_HOLD_MIN) }]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
global_route -start_incremental
set touched {}
set used 0
foreach row $work {
  lassign $row endpoint slack port
  if { ![dict exists $setup_slack $endpoint] } {
    error "eco: no setup slack at SS for $endpoint"
  }
  set spare [eco_take_spare $endpoint [expr { $target - $slack }] [dict get $setup_slack $endpoint]]
  if { $spare eq "" } {
    if { $slack < $minimum } {
      error "eco: no free spare fits $endpoint"
    }
    continue
  }
  lappend touched {*}[eco_insert_before $spare $endpoint]
  incr used
  puts [format "eco round %s: %-44s %7.2f ps  %-16s via %s" $::env(ECO_ROUND) $endpoint $slack $port $spare]
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/route_adjust.tcl
set touched [lsort -unique $touched]
foreach net_name $touched {
  set net [$block findNet $net_name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 0
puts "eco round $::env(ECO_ROUND): $used spares used, [llength $touched] nets rerouted"

write_db $::env(ECO_OUT_ODB)
write_def $::env(ECO_OUT_DEF)
