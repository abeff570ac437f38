# ==============================================================================
# late_port_hold.tcl : input-port hold after the last setup repair
# ==============================================================================

# The setup repair at global route takes back hold that the tree step gave
# the port paths: it removes hold buffers from port nets and sizes their
# gates up. This step runs after it and puts a buffer in front of each
# register pin that a port reaches with less than the margin, as the flow
# times it with the driver. A buffer that leaves its endpoint under its
# setup floor is taken out again, and that pin is left as it is.
set margin [expr { $::env(LATE_PORT_HOLD_MARGIN) }]
set buffer_cell $::env(PORT_HOLD_BUFFER)

proc late_port_hold_pins { margin } {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    # Output ports and macro pins keep their paths as they are
    if { [catch { get_cells -of_objects $pin } inst] || [llength $inst] != 1
         || ![string match *_ASAP7_75t_* [get_property $inst ref_name]] } {
      continue
    }
    dict set pins [get_full_name $pin] [get_property $path slack]
  }
  return $pins
}

# The pin's own slack is taken, because the first path that
# find_timing_paths returns for a pin can come from a reset's max_delay group.
proc late_setup_slack { pin_name } {
  return [get_property [get_pins $pin_name] slack_max]
}

# The first clock gate upstream of an endpoint's clock pin, through the
# tree's buffers and inverters, or an empty string.
proc late_port_clock_gate { pin_name } {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 32 && $iterm != "NULL" } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set driver_inst [$driver getInst]
    if { [string match ICG* [[$driver_inst getMaster] getName]] } {
      return [$driver_inst getName]
    }
    set iterm [$driver_inst findITerm A]
  }
  return ""
}

# Setup floor of an endpoint. Behind the gates in LATE_PORT_SLOW_GATES the
# global-route estimate puts the capture clock later against the port
# budgets' reference register than the routed layout's extraction does, so
# the floor there takes LATE_PORT_SLOW_ALLOWANCE more.
proc late_setup_floor { pin_name } {
  set floor [expr { $::env(LATE_PORT_SETUP_FLOOR) }]
  if { [info exists ::env(LATE_PORT_SLOW_GATES)]
       && [late_port_clock_gate $pin_name] in $::env(LATE_PORT_SLOW_GATES) } {
    set floor [expr { $floor + $::env(LATE_PORT_SLOW_ALLOWANCE) }]
  }
  return $floor
}

proc late_worst_input_hold {} {
  set slacks [lmap path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1] {
    get_property $path slack
  }]
  return [tcl::mathfunc::min {*}$slacks]
}

estimate_parasitics -global_routing
puts [format "late port hold: worst input hold %.1f ps before" [late_worst_input_hold]]

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
set inserted 0
set removed 0
set no_room {}
for { set round 0 } { $round < 4 } { incr round } {
  set short [late_port_hold_pins $margin]
  foreach pin_name $no_room {
    dict unset short $pin_name
  }
  if { [dict size $short] == 0 } {
    break
  }

  global_route -start_incremental
  set buffers [dict create]
  dict for {pin_name slack} $short {
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
                  -buffer_name late_hold -net_name late_hold]
    set_dont_touch $buffer
    dict set buffers $pin_name $buffer
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Setup floor
  set undo {}
  dict for {pin_name buffer} $buffers {
    set setup [late_setup_slack $pin_name]
    if { $setup < [late_setup_floor $pin_name] } {
      lappend undo $buffer
      lappend no_room $pin_name
      puts [format "late port hold: %s left, setup %.1f ps with a buffer" $pin_name $setup]
    } else {
      puts [format "late port hold: %s from %.1f ps, setup %.1f ps" $pin_name [dict get $short $pin_name] $setup]
      incr inserted
    }
  }
  if { [llength $undo] > 0 } {
    global_route -start_incremental
    foreach buffer $undo {
      unset_dont_touch $buffer
    }
    remove_buffers $undo
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr removed [llength $undo]
  }
}

puts [format "late port hold: %d buffers kept, %d taken out, worst input hold %.1f ps after" \
        $inserted $removed [late_worst_input_hold]]
