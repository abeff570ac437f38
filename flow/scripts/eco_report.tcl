# ==============================================================================
# eco_report.tcl : input hold and setup of a layout at one corner
# ==============================================================================

source $::env(FLOW_SCRIPTS)/eco_timing.tcl

set corner $::env(ECO_CORNER)
set ideal $::env(ECO_IDEAL)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco %s %s: worst setup %.2f ps, worst hold %.2f ps" $corner \
        [expr { $ideal ? "ideal edge" : "driven" }] $setup $hold]

# ------------------------------------------------------------------------------
# Flat reference
# ------------------------------------------------------------------------------
# With ECO_BLOCK_LATENCY, every input path is judged as the flat timing over
# both levels reads it: the slack on the top alone less the offset of the
# port budgets' reference register (flat_reference.tcl), where that offset
# is positive. The targets of the ECO and of the trim are then on that
# figure, measured on this layout.
set offsets [dict create]
if { [info exists ::env(ECO_BLOCK_LATENCY)] } {
  if { !$ideal } {
    error "eco: the flat reference serves the input hold with an ideal edge only"
  }
  source $::env(FLOW_SCRIPTS)/flat_reference.tcl
  set offsets [flat_reference::offsets $::env(ECO_FLAT_WINDOW)]
}

# ------------------------------------------------------------------------------
# Input paths, worst first
# ------------------------------------------------------------------------------
set rows {}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1] {
  set port [get_full_name [get_property $path startpoint]]
  if { $port in {clk ring_clk} } {
    continue
  }
  set slack [get_property $path slack]
  if { [dict size $offsets] } {
    set clock [get_name [get_property $path startpoint_clock]]
    if { ![dict exists $offsets $clock] } {
      error "eco: no flat reference for $clock, the clock of $port"
    }
    set slack [expr { $slack - max(0.0, [dict get $offsets $clock]) }]
  }
  lappend rows [list [get_full_name [get_property $path endpoint]] $slack $port]
}
if { [llength $rows] == 0 } {
  error "eco: no hold path from an input"
}
set rows [lsort -real -index 1 $rows]

# Paths under the target, for the next round of the ECO
if { [info exists ::env(ECO_WORK_LIST)] } {
  set out [open $::env(ECO_WORK_LIST) w]
  foreach row $rows {
    if { [lindex $row 1] < $::env(ECO_HOLD_TARGET) } {
      puts $out [format "%s %.2f %s" {*}$row]
    }
  }
  close $out
}

# Worst input hold of each port
set seen {}
foreach row $rows {
  lassign $row endpoint slack port
  if { $port in $seen } {
    continue
  }
  lappend seen $port
  if { [llength $seen] <= 12 } {
    puts [format "eco %s input hold: %-16s %7.2f ps at %s" $corner $port $slack $endpoint]
  }
}
set worst_input [lindex $rows 0 1]
puts [format "eco %s %s: worst input hold %.2f ps%s" $corner \
        [expr { $ideal ? "ideal edge" : "driven" }] $worst_input \
        [expr { [dict size $offsets] ? " as the flat timing reads it" : "" }]]

# ------------------------------------------------------------------------------
# Setup slack of each input path's endpoint, from any startpoint
# ------------------------------------------------------------------------------
# A delay in front of the endpoint delays every path into it. The pin's own
# slack is taken, because the first path that find_timing_paths returns can
# come from a reset's max_delay group and read hundreds of ps too high.
if { [info exists ::env(ECO_SETUP_FILE)] } {
  set out [open $::env(ECO_SETUP_FILE) w]
  foreach endpoint [lsort -unique [lmap row $rows { lindex $row 0 }]] {
    set slack [get_property [get_pins $endpoint] slack_max]
    if { [string is double -strict $slack] && abs($slack) < 1e20 } {
      puts $out [format "%s %.2f" $endpoint $slack]
    }
  }
  close $out
}

# ------------------------------------------------------------------------------
# Paths through the spares that an ECO used
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { ![string match eco_hold_* [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [$iterm getName]]
    foreach delay { max min } {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
      puts [format "eco %s %s at %s: %7.2f ps from %s" $corner $delay [$iterm getName] \
              [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
if { [info exists ::env(ECO_REQUIRE)] } {
  if { $setup < 0 || $hold < 0 } {
    error "eco: negative slack at $corner"
  }
  if { $ideal && $worst_input < $::env(ECO_HOLD_MIN) } {
    error "eco: input hold $worst_input ps under $::env(ECO_HOLD_MIN) ps at $corner"
  }
}
