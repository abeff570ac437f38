# ==============================================================================
# power_recovery.tcl : threshold voltage recovery after the last repair
# ==============================================================================

namespace eval power_recovery {}

set block [ord::get_db_block]
set setup_margin $::env(POWER_RECOVERY_SETUP_MARGIN)
set macro_margin $::env(POWER_RECOVERY_MACRO_MARGIN)
set hold_margin $::env(POWER_RECOVERY_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Slack before
# ------------------------------------------------------------------------------
# Paths into macro pins get a margin of their own. Detailed routing took up
# to 30 ps from them against the global routes, where other paths gained
# about 10 ps.
set macro_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_inputs {*}[get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"]
  }
}

proc power_recovery::worst_to { pins } {
  set slack inf
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 1] {
    set slack [expr { min($slack, [get_property $path slack]) }]
  }
  return $slack
}

# After detailed routing the swaps are timed on the extracted wires, and the
# routes stay as they are, since flavors share a footprint and pins.
set routed [expr { [info exists ::env(POWER_RECOVERY_ROUTED)] && $::env(POWER_RECOVERY_ROUTED) }]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) power_recovery.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -global_routing
}
# Slew guard
# Where POWER_RECOVERY_MAX_SLEW is set, swaps are held to that tighter slew
# limit, and the design's own limit is put back at the end, since the
# router's extraction reads less capacitance than sign-off's.
set slew_guard [info exists ::env(POWER_RECOVERY_MAX_SLEW)]
if { $slew_guard } {
  set_max_transition $::env(POWER_RECOVERY_MAX_SLEW) [current_design]
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set macro_before [power_recovery::worst_to $macro_inputs]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

# Floors sit half a picosecond under the slack in hand, since any swap moves
# pin capacitances and the slew on shared nets a little.
set setup_floor [expr { min($setup_before, $setup_margin) - 0.5 }]
set macro_floor [expr { min($macro_before, $macro_margin) - 0.5 }]
set hold_floor [expr { min($hold_before, $hold_margin) - 0.5 }]

# ------------------------------------------------------------------------------
# Cells that may change
# ------------------------------------------------------------------------------
# Cells that drive a clock net keep their masters, root gates included,
# because the top and the port budgets are balanced to this tree's latency.
# Cells on port paths keep theirs too. A slice's views then stay as the
# repairs left them, and the top's repair, which reads them, starts from
# the same timing. Spares, port buffers and port hold buffers are dont_touch.
proc power_recovery::higher_vt { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base vt] } {
    return ""
  }
  set higher [expr { $vt == "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R" }]
  set cells [get_lib_cells -quiet */$higher]
  if { [llength $cells] == 0 || [get_property [lindex $cells 0] dont_use] } {
    return ""
  }
  return $higher
}

proc power_recovery::output_slack { cell } {
  set slack inf
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if { [string is double -strict $pin_slack] } {
      set slack [expr { min($slack, $pin_slack) }]
    }
  }
  return $slack
}

# Takes back swaps of this pass on a path below its floor. On a late path
# the slowest swapped cells go first, until about a fifth of their delay
# covers the deficit. Where no cell of the path was swapped, the other
# loads of its nets go, whose input capacitance its drivers see.
proc power_recovery::take_back { path deficit late swapped_name frozen_name } {
  upvar $swapped_name swapped_now
  upvar $frozen_name frozen
  set on_path {}
  set side_loads {}
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![get_property $pin is_port] } {
      set cell [get_cells -of_objects $pin]
      if { [dict exists $swapped_now [get_full_name $cell]] } {
        lappend on_path [list $cell [expr { $arrival - $previous_arrival }]]
      }
      if { [get_property $pin direction] == "output" } {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          lappend side_loads [get_cells -of_objects $load]
        }
      }
    }
    set previous_arrival $arrival
  }

  set chosen {}
  if { $late } {
    set gain 0.0
    foreach entry [lsort -real -decreasing -index 1 $on_path] {
      if { $gain >= $deficit } {
        break
      }
      lappend chosen [lindex $entry 0]
      set gain [expr { $gain + 0.2 * [lindex $entry 1] }]
    }
  } else {
    set chosen [lmap entry $on_path {lindex $entry 0}]
  }
  if { [llength $chosen] == 0 } {
    set chosen $side_loads
  }

  set count 0
  foreach cell $chosen {
    set name [get_full_name $cell]
    if { [dict exists $swapped_now $name] } {
      replace_cell $cell [dict get $swapped_now $name]
      dict unset swapped_now $name
      dict set frozen $name 1
      incr count
    }
  }
  return $count
}

# Swapped cells that drive a net with a slew violation
proc power_recovery::slew_drivers { block } {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set names {}
  foreach line [split $report "\n"] {
    if { ![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      if { [$term isOutputSignal] } {
        lappend names [[$term getInst] getName]
      }
    }
  }
  return [lsort -unique $names]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -only_cells -flat] \
                [get_fanout -from $data_inputs -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

set movable {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if { [$inst isDoNotTouch] || [$inst isFixed] || [[$inst getMaster] isBlock]
       || [dict exists $port_cells [get_full_name $cell]] } {
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      set clock_driver 1
      break
    }
  }
  if { !$clock_driver } {
    lappend movable $cell
  }
}
puts "power recovery: [llength $movable] cells may change, [dict size $port_cells] on port paths kept"

# ------------------------------------------------------------------------------
# Swap passes
# ------------------------------------------------------------------------------
# Each pass moves every cell whose output slack exceeds the margin by the
# pass's guard one step up (SLVT to LVT, LVT to RVT), then takes the swaps
# back on every path that falls below the floor. A cell taken back stays.
# The guard falls from pass to pass because a long path can hold dozens
# of swapped cells.
set original [dict create]
set frozen [dict create]
foreach guard {120 70 40 20 12 8 4 2} {
  set swapped_now [dict create]
  foreach cell $movable {
    set name [get_full_name $cell]
    if { [dict exists $frozen $name] } {
      continue
    }
    set higher [power_recovery::higher_vt [get_property $cell ref_name]]
    if { $higher == "" || [power_recovery::output_slack $cell] < $setup_margin + $guard } {
      continue
    }
    if { ![dict exists $original $name] } {
      dict set original $name [list $cell [get_property $cell ref_name]]
    }
    dict set swapped_now $name [get_property $cell ref_name]
    replace_cell $cell $higher
  }
  set pass_swaps [dict size $swapped_now]

  # Take back swaps on paths below the floor
  set taken_back 0
  for { set round 0 } { $round < 100 } { incr round } {
    set reverted 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set deficit [expr { $setup_floor - [get_property $path slack] }]
      incr reverted [power_recovery::take_back $path $deficit 1 swapped_now frozen]
    }
    foreach path [find_timing_paths -path_delay max -to $macro_inputs -slack_max $macro_floor \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set deficit [expr { $macro_floor - [get_property $path slack] }]
      incr reverted [power_recovery::take_back $path $deficit 1 swapped_now frozen]
    }
    foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 \
                    -endpoint_path_count 1] {
      incr reverted [power_recovery::take_back $path 0 0 swapped_now frozen]
    }
    incr taken_back $reverted
    if { $reverted == 0 } {
      break
    }
  }

  # Take back swaps that drive a net past its slew limit
  for { set slew_round 0 } { $slew_round < 20 } { incr slew_round } {
    if { [sta::max_slew_violation_count] <= $slew_before } {
      break
    }
    set reverted 0
    foreach name [power_recovery::slew_drivers $block] {
      if { [dict exists $swapped_now $name] } {
        replace_cell [lindex [dict get $original $name] 0] [dict get $swapped_now $name]
        dict unset swapped_now $name
        dict set frozen $name 1
        incr reverted
      }
    }
    incr taken_back $reverted
    if { $reverted == 0 } {
      break
    }
  }

  # A pass that still leaves a path below the floor is taken back whole
  if { [worst_slack -max] < $setup_floor || [power_recovery::worst_to $macro_inputs] < $macro_floor
       || [worst_slack -min] < $hold_floor || [sta::max_slew_violation_count] > $slew_before } {
    dict for {name master} $swapped_now {
      replace_cell [lindex [dict get $original $name] 0] $master
      dict set frozen $name 1
      incr taken_back
    }
  }
  puts [format "power recovery: guard %3d ps, %5d swapped, %5d taken back in %d rounds, setup %.1f ps, hold %.1f ps" \
    $guard $pass_swaps $taken_back $round [worst_slack -max] [worst_slack -min]]
}

# ------------------------------------------------------------------------------
# Routes of the swapped cells
# ------------------------------------------------------------------------------
# Flavors share a footprint and pins, so placement stays legal. The
# incremental route only confirms the guides.
if { !$routed } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_power_recovery.rpt
}

# ------------------------------------------------------------------------------
# Slack after
# ------------------------------------------------------------------------------
if { !$routed } {
  estimate_parasitics -global_routing
}
set setup_after [worst_slack -max]
set macro_after [power_recovery::worst_to $macro_inputs]
set hold_after [worst_slack -min]
set slew_after [sta::max_slew_violation_count]
set capacitance_after [sta::max_capacitance_violation_count]
set changed 0
dict for {name entry} $original {
  lassign $entry cell master
  if { [get_property $cell ref_name] != $master } {
    incr changed
  }
}
puts [format "power recovery: %d cells to a higher threshold, setup %.1f to %.1f ps, into macros %.1f to %.1f ps,\
  hold %.1f to %.1f ps, slew and capacitance violations %d and %d" $changed $setup_before $setup_after \
  $macro_before $macro_after $hold_before $hold_after $slew_after $capacitance_after]

if { $setup_after < $setup_floor } {
  error [format "power recovery left setup slack %.1f ps, below %.1f ps" $setup_after $setup_floor]
}
if { $macro_after < $macro_floor } {
  error [format "power recovery left setup slack %.1f ps into macros, below %.1f ps" $macro_after $macro_floor]
}
if { $hold_after < $hold_floor } {
  error [format "power recovery left hold slack %.1f ps, below %.1f ps" $hold_after $hold_floor]
}
if { $slew_after > $slew_before || $capacitance_after > $capacitance_before } {
  error "power recovery raised the slew or capacitance violations from $slew_before and $capacitance_before\
    to $slew_after and $capacitance_after"
}

if { $slew_guard } {
  set_max_transition $::env(POWER_RECOVERY_DESIGN_SLEW) [current_design]
}
