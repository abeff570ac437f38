# ==============================================================================
# port_hold_trim.tcl : input hold with an ideal edge, by threshold swaps after routing
# ==============================================================================

# The flow loads both corners in one session, where the port budgets of the
# fast corner take the slow corner's reference arrival, so that input hold
# with an ideal edge at FF cannot be read here. Each round therefore writes
# the routed database and times it in two sessions of one corner each, with
# sign-off's extraction (eco_report.tcl, in OpenROAD, PORT_HOLD_TRIM_TIMER):
# input hold with an ideal edge at FF, and the setup slack of each endpoint
# at SS.
#
# An endpoint under the target gets the cells that serve it alone, nearest
# first, moved one threshold voltage up (SLVT to LVT, LVT to RVT). Flavors
# share footprint and pins, so the routes stay as they are. A round's swaps
# at an endpoint whose setup falls under the floor are taken back, and that
# endpoint is left as it is.
#
# The target is on the figure that the flat timing over both levels reads.
# There the port budgets' reference register is the one nearest the mean
# clock arrival over the slices' registers as well, and every input path
# reads less than on the top alone by the difference of the two references.
# The hold session measures that difference on the layout of the round
# (flat_reference.tcl, with the slice's register latencies of
# PORT_HOLD_TRIM_BLOCK_LATENCY) and judges each path by the top-alone slack
# less it.

namespace eval port_hold_trim {}

set trim_target [expr { $::env(PORT_HOLD_TRIM_TARGET) }]
set trim_floor [expr { $::env(PORT_HOLD_TRIM_SETUP_FLOOR) }]
set trim_rounds [expr { $::env(PORT_HOLD_TRIM_ROUNDS) }]
# Hold that one swap adds at FF and setup that it costs at SS, in ps, for
# a BUFx2 on the routed top (one SLVT buffer 9 and 16, one RVT 12 and 26)
set trim_gain 1.5
set trim_cost 5.0
set trim_dir [file join $::env(RESULTS_DIR) port_hold_trim]
file mkdir $trim_dir

# ------------------------------------------------------------------------------
# Timing of the routed layout, one corner a session
# ------------------------------------------------------------------------------
proc port_hold_trim::read_rows { file_name } {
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

# Returns the input paths under the target (endpoint slack port) and a dict
# of setup slack at SS for the endpoint of every input path.
proc port_hold_trim::time_layout { dir round target } {
  set def [file join $dir round_$round.def]
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set common [list FLOW_SCRIPTS=$::env(FLOW_SCRIPTS_DIR) ECO_DEF=$def ECO_LEFS=$lefs \
                ECO_SDC=$::env(FLOW_SDC_FILE) ECO_WORK=$dir RCX_RULES=$::env(RCX_RULES) \
                ECO_HOLD_TARGET=$target ECO_HOLD_MIN=0]
  set hold_log [file join $dir hold_ff_ideal_$round.log]
  set setup_log [file join $dir setup_ss_$round.log]
  set short_file [file join $dir short_$round.txt]
  set setup_file [file join $dir setup_$round.txt]
  set tool $::env(PORT_HOLD_TRIM_TIMER)
  set report [file join $::env(FLOW_SCRIPTS_DIR) eco_report.tcl]
  set hold_cmd [concat env $common [list ECO_LIBS=$::env(FAST_LIB_FILES) ECO_CORNER=FF ECO_IDEAL=1 \
                                      ECO_WORK_LIST=$short_file \
                                      ECO_BLOCK_LATENCY=$::env(PORT_HOLD_TRIM_BLOCK_LATENCY) \
                                      ECO_FLAT_WINDOW=$::env(PORT_HOLD_TRIM_FLAT_WINDOW)] \
                  [list $tool -threads 4 -exit -no_init -no_splash $report]]
  set setup_cmd [concat env $common [list ECO_LIBS=$::env(SLOW_LIB_FILES) ECO_CORNER=SS ECO_IDEAL=0 \
                                       ECO_SETUP_FILE=$setup_file] \
                   [list $tool -threads 4 -exit -no_init -no_splash $report]]
  set quoted_hold [join [lmap word $hold_cmd { format '%s' $word }] " "]
  set quoted_setup [join [lmap word $setup_cmd { format '%s' $word }] " "]
  set script "$quoted_hold > '$hold_log' 2>&1 & hold=\$!; $quoted_setup > '$setup_log' 2>&1; setup=\$?;"
  append script " wait \$hold; hold=\$?; exit \$((hold + setup))"
  if { [catch { exec sh -c $script } message] } {
    error "port hold trim: the timing sessions of round $round failed ($hold_log, $setup_log): $message"
  }
  file delete $def
  foreach log [list $hold_log $setup_log] {
    set source [open $log]
    foreach line [split [read $source] "\n"] {
      if { [regexp {^eco (FF|SS) .*: worst} $line] || [regexp {^flat reference \S+:} $line] } {
        puts "port hold trim round $round: [regsub {^eco } $line {}]"
      }
    }
    close $source
  }
  set setup [dict create]
  foreach row [port_hold_trim::read_rows $setup_file] {
    dict set setup {*}$row
  }
  if { [dict size $setup] == 0 } {
    error "port hold trim: no setup slack in $setup_file"
  }
  return [list [port_hold_trim::read_rows $short_file] $setup]
}

# ------------------------------------------------------------------------------
# Cells that serve one endpoint alone
# ------------------------------------------------------------------------------
proc port_hold_trim::next_vt { master_name } {
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base vt] } {
    return ""
  }
  if { [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILL|DECAP|TAP)} $base] } {
    return ""
  }
  set higher [expr { $vt == "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R" }]
  set cells [get_lib_cells -quiet */$higher]
  if { [llength $cells] == 0 || [get_property [lindex $cells 0] dont_use] } {
    return ""
  }
  return $higher
}

# Cells of the shortest path from the port to the endpoint whose outputs
# drive only the next cell of that path, from the endpoint back
proc port_hold_trim::own_cells { port endpoint } {
  set pins [get_pins -quiet $endpoint]
  if { [llength $pins] != 1 } {
    return {}
  }
  set path [lindex [find_timing_paths -from [get_ports $port] -to $pins -path_delay min \
                      -group_path_count 1] 0]
  if { $path eq "" } {
    return {}
  }
  set outputs {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] && [get_property $pin direction] == "output" } {
      lappend outputs $pin
    }
  }
  set own {}
  foreach pin [lreverse $outputs] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if { [llength $loads] != 1 } {
      break
    }
    lappend own [get_cells -of_objects $pin]
  }
  return $own
}

proc port_hold_trim::swap { cell master } {
  set inst [sta::sta_to_db_inst $cell]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell $master
  $inst setDoNotTouch $kept
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
set no_room {}
set kept 0
for { set round 1 } { 1 } { incr round } {
  lassign [port_hold_trim::time_layout $trim_dir $round $trim_target] short setup
  set taken_back 0
  if { $round > 1 } {
    # Take back the last round's swaps where setup fell under the floor
    dict for { endpoint swaps } $last_swaps {
      set slack [expr { [dict exists $setup $endpoint] ? [dict get $setup $endpoint] : -1e9 }]
      if { $slack >= $trim_floor } {
        incr kept [llength $swaps]
        continue
      }
      foreach swap $swaps {
        lassign $swap cell master
        port_hold_trim::swap $cell $master
      }
      lappend no_room $endpoint
      set taken_back 1
      puts [format "port hold trim: %s left, setup %.1f ps with %d swaps" $endpoint $slack [llength $swaps]]
    }
  }
  set short [lmap row $short {
    if { [lindex $row 0] in $no_room } {
      continue
    }
    set row
  }]
  if { [llength $short] == 0 || $round > $trim_rounds } {
    break
  }

  set last_swaps [dict create]
  foreach row $short {
    lassign $row endpoint slack port
    if { ![dict exists $setup $endpoint] } {
      lappend no_room $endpoint
      continue
    }
    set room [expr { int(floor(([dict get $setup $endpoint] - $trim_floor) / $trim_cost)) }]
    set count [expr { min($room, int(ceil(($trim_target - $slack) / $trim_gain))) }]
    set swaps {}
    foreach cell [port_hold_trim::own_cells $port $endpoint] {
      if { [llength $swaps] >= $count } {
        break
      }
      set master [get_property $cell ref_name]
      set higher [port_hold_trim::next_vt $master]
      if { $higher eq "" } {
        continue
      }
      port_hold_trim::swap $cell $higher
      lappend swaps [list $cell $master]
      puts [format "port hold trim round %d: %s %s to %s for %s (%.1f ps, setup %.1f ps)" $round \
              [get_full_name $cell] $master $higher $endpoint $slack [dict get $setup $endpoint]]
    }
    if { [llength $swaps] == 0 } {
      lappend no_room $endpoint
      puts [format "port hold trim: %s left at %.1f ps, no cell of its own to swap or no setup room" \
              $endpoint $slack]
      continue
    }
    dict set last_swaps $endpoint $swaps
  }
  if { [dict size $last_swaps] == 0 } {
    break
  }
}
# The last timing has the final state only if no swap was taken back after it
if { $taken_back } {
  lassign [port_hold_trim::time_layout $trim_dir final $trim_target] short setup
}
puts [format "port hold trim: %d swaps kept, %d endpoints under %.1f ps left" $kept [llength $short] $trim_target]
foreach row $short {
  puts [format "port hold trim: under the target %s %.2f ps from %s" {*}$row]
}
