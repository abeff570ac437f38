# ==============================================================================
# port_hold.tcl : hold delay at the loads of input-port paths
# ==============================================================================

# An input port with a zero hold budget reaches some registers through a few
# gates. The flow's hold repair puts its delay on the port's own net, which
# every load of the port shares, and stops there when the port's longer
# paths run out of setup slack. This step puts the delay in front of each
# register data pin that still misses hold from a port, where it lengthens
# that path alone, and keeps those buffers from later repair.
set margin [expr { $::env(PORT_HOLD_MARGIN) }]
set buffer_cell $::env(PORT_HOLD_BUFFER)
set inserted 0
estimate_parasitics -placement
for { set round 0 } { $round < 4 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 500 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    # Output ports and macro pins keep their paths as they are
    if { [catch { get_cells -of_objects $pin } inst] || [llength $inst] != 1
         || ![string match *_ASAP7_75t_* [get_property $inst ref_name]] } {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  set pins [lsort -unique $pins]
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin_name $pins {
    puts "port hold: $pin_name"
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
                  -buffer_name port_hold -net_name port_hold]
    set_dont_touch $buffer
    incr inserted
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "port hold: $inserted buffers at register data pins"
