# ==============================================================================
# block_latency.tcl : clock latency of every register of a block, by input slew
# ==============================================================================

# The top's port budgets count from the register nearest the mean clock
# arrival (the constraints' at_mean_arrival). On the top alone a slice is a
# timing view, so the mean is over the top's registers; timed flat over
# both levels, the slices' registers count too, and the reference lies
# elsewhere. The top's input hold timing (flat_reference.tcl) places the
# slices' registers at the arrival on each slice's clock pin plus the
# latencies that this session writes, read from the block's final DEF with
# sign-off's extraction, at one corner, in the functional mode.
#
# Latency runs from the clock port to each register's clock pin, early and
# late, for each of several transitions at the port, since the top's tree
# reaches the slices with its own slew. Output (LATENCY_OUT), in ps:
#   port PORT
#   slews S1 S2 ...
#   PIN EARLY1 LATE1 EARLY2 LATE2 ...

foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LATENCY_LEFS) {
  read_lef $lef
}
read_def $::env(LATENCY_DEF)

source $::env(FLOW_SCRIPTS)/rc_extraction.tcl
set spef [file join [file dirname $::env(LATENCY_OUT)] latency_[pid].spef]
extract_as_signoff $spef
read_spef $spef

# The port drivers are left out (the views' setting), so that the clock
# port takes each transition as it is set.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::env(SDC_FOR_VIEWS) 1
source $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef
file delete $spef

set port_name $::env(LATENCY_CLOCK_PORT)
set port [get_ports $port_name]
set clock_names [lmap clock [all_clocks] {
  if { $port_name ni [lmap source [get_property $clock sources] { get_full_name $source }] } {
    continue
  }
  get_name $clock
}]
if { [llength $clock_names] != 1 } {
  error "block latency: port $port_name carries [llength $clock_names] clocks"
}
set clock_name [lindex $clock_names 0]
set slews $::env(LATENCY_SLEWS)

# Register clock pins as the flat timing counts them, the SRAMs' included:
# the constraints leave out macros only where the timer knows the layout,
# and the flat timing runs without it. Clock gates are no sinks of the tree.
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if { $edge eq "" } {
    continue
  }
  lappend registers [list $pin $vertex $edge]
}
if { [llength $registers] == 0 } {
  error "block latency: no register on $clock_name"
}

namespace eval block_latency {}
proc block_latency::arrival { vertex edge side clock } {
  set time ""
  dict for { key value } [::clock_arrival::edges $vertex $edge $side] {
    lassign $key name corner mark
    if { $name eq $clock && $mark eq $edge } {
      set time [expr { $value * 1e12 }]
    }
  }
  return $time
}

set table [dict create]
foreach slew $slews {
  set_input_transition $slew $port
  sta::worst_slack_cmd max
  set count 0
  foreach row $registers {
    lassign $row pin vertex edge
    set early [block_latency::arrival $vertex $edge min $clock_name]
    set late [block_latency::arrival $vertex $edge max $clock_name]
    if { $early eq "" || $late eq "" } {
      continue
    }
    dict lappend table [get_full_name $pin] $early $late
    incr count
  }
  set values [lmap { pin times } $table { lindex $times end }]
  puts [format "block latency: %d registers at %s ps, late latency %.1f to %.1f ps" $count $slew \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set out [open $::env(LATENCY_OUT) w]
puts $out "port $port_name"
puts $out "slews $slews"
set written 0
dict for { pin times } $table {
  if { [llength $times] != 2 * [llength $slews] } {
    continue
  }
  puts $out [join [concat [list $pin] [lmap time $times { format %.3f $time }]] " "]
  incr written
}
close $out
if { $written == 0 } {
  error "block latency: no register has a latency at every slew"
}
puts "block latency: $written registers written to $::env(LATENCY_OUT)"
