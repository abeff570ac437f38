# ==============================================================================
# eco_input_hold.tcl : input hold delay from spare cells, metal only
# ==============================================================================

source $::env(FLOW_SCRIPTS)/eco_timing.tcl
source $::env(FLOW_SCRIPTS)/eco_spares.tcl

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]

# Hold slack of each input path with an ideal edge, in ps, with the hold
# uncertainty already in the slack. Paths under the target take a spare
# where setup allows it; a path under the minimum must take one.
set target [expr { $::env(ECO_HOLD_TARGET) }]
set minimum [expr { $::env(ECO_HOLD_MIN) }]
set max_rounds 3

# Setup slack at SS of each input path's endpoint, from a session of that
# corner on the base
set setup_slack [dict create]
set source [open $::env(ECO_SETUP_FILE)]
foreach line [split [read $source] "\n"] {
  if { [llength $line] == 2 } {
    dict set setup_slack {*}$line
  }
}
close $source
if { [dict size $setup_slack] == 0 } {
  error "eco: no setup slack in $::env(ECO_SETUP_FILE)"
}

# ------------------------------------------------------------------------------
# Routing settings of the base
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/route_adjust.tcl

# ------------------------------------------------------------------------------
# Rounds: time, take spares, route the changed nets, extract again
# ------------------------------------------------------------------------------
eco_extract $::env(ECO_WORK)/eco_round0.spef
eco_read_sdc func 1
set used_total {}
set touched_total {}
set skipped {}

for { set round 1 } { $round <= $max_rounds } { incr round } {
  set short {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $target] {
    set start [get_full_name [get_property $path startpoint]]
    if { $start in {clk ring_clk} || [get_full_name [get_property $path endpoint]] in $skipped } {
      continue
    }
    lappend short [list [get_full_name [get_property $path endpoint]] \
                     [expr { [get_property $path slack] }] $start]
  }
  puts "eco round $round: [llength $short] input paths under $target ps"
  if { [llength $short] == 0 } {
    break
  }

  global_route -start_incremental
  set touched {}
  foreach item $short {
    lassign $item endpoint slack port
    set need [expr { $target - $slack }]
    if { ![dict exists $setup_slack $endpoint] } {
      error "eco: no setup slack at SS for $endpoint"
    }
    set spare [eco_take_spare $endpoint $need [dict get $setup_slack $endpoint]]
    if { $spare eq "" && $slack < $minimum } {
      error "eco: no free spare fits $endpoint"
    }
    if { $spare eq "" } {
      lappend skipped $endpoint
      continue
    }
    lappend touched {*}[eco_insert_before $spare $endpoint]
    lappend used_total [list $spare $endpoint $port $slack]
    puts [format "eco round %d: %-44s %7.2f ps  %-16s via %s" $round $endpoint $slack $port $spare]
  }
  if { [llength $touched] == 0 } {
    break
  }
  set touched [lsort -unique $touched]
  foreach net_name $touched {
    set net [$block findNet $net_name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_WORK)/eco_route_drc.rpt -droute_end_iter 64 -verbose 0
  lappend touched_total {*}$touched

  eco_extract $::env(ECO_WORK)/eco_round$round.spef
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set short 0
foreach row [lsort -real -index 2 [eco_input_hold]] {
  lassign $row port endpoint slack
  if { $slack < $minimum } {
    incr short
  }
  puts [format "eco hold: %-20s %-48s %7.2f ps" $port $endpoint $slack]
}
puts "eco: [llength $used_total] spares used, [llength [lsort -unique $touched_total]] nets rerouted"
if { $short > 0 } {
  error "eco: $short inputs still under $minimum ps of hold"
}

write_db $::env(ECO_OUT_ODB)
