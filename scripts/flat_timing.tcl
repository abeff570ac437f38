# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one mode
# ============================================================================

set check_name flat_timing
source [file dirname [info script]]/check_common.tcl

set corner [need_env CHECK_CORNER]
set mode [need_env SIGNOFF_MODE]
if {$mode ni {func func_fresh shift shift_fresh}} {
  fail "unknown mode $mode"
}
set edge driver
if {[info exists ::env(INPUT_EDGE)] && $::env(INPUT_EDGE) ne ""} {
  set edge $::env(INPUT_EDGE)
}
if {$edge ni {driver ideal}} {
  fail "unknown input edge $edge"
}
set scene ${mode}_[string tolower $corner]
if {$edge eq "ideal"} {
  set scene ${scene}_ideal
  set min_input_hold [need_env MIN_INPUT_HOLD_PS]
  if {![string is double -strict $min_input_hold]} {
    fail "MIN_INPUT_HOLD_PS is not a number: $min_input_hold"
  }
}

# Flat design
read_kit_libraries $corner [need_env LIBRARY_COPIES]
set slices [read_flat_design]
read_flat_parasitics $slices
set ::clock_tree_built 1

# Ideal input edge
# The data inputs get no driving cell in these scenes, so each one switches
# at its budget with no transition. The clock ports keep theirs, because
# their edge sets the latency that the port budgets count from.
if {$edge eq "ideal"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clocks [clock_ports]
    set ports [lmap port [get_ports [lindex $args end]] {
      if {[get_full_name $port] ni $clocks} continue
      set port
    }]
    if {[llength $ports] > 0} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
}
read_sdc [need_file [need_env CHECK_SDC]]
if {$edge eq "ideal"} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}
set_propagated_clock [all_clocks]

# The top's constraints derate only the top's SRAMs. The slice SRAMs also
# have a typical view alone, so they take the same factors here.
if {![info exists ::macro_late]} {
  fail "the constraints set no macro_late derate"
}
set slice_srams [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay $::macro_late $slice_srams
set_timing_derate -early -cell_delay 0.90 $slice_srams

# Every net that carries a load must have parasitics, in the slices too.
# The report lists each driver with its loads indented below it, so an
# unloaded output pin (an unused sum or a dummy clock load) is left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "cannot read the parasitic annotation report"
}
set unannotated 0
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    set loaded 0
  } elseif {$driver ne "" && [regexp {^  \S} $line] && !$loaded} {
    set loaded 1
    incr unannotated
    if {$unannotated <= 10} {
      puts "no parasitics: $driver"
    }
  }
}
figure flat_unannotated_drivers_$scene $unannotated

set failures {}
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without full parasitics"
}

# Input hold with an ideal edge
if {$edge eq "ideal"} {
  set port_paths [input_hold_paths]
  if {[dict size $port_paths] == 0} {
    fail "no input port has a hold path in $scene"
  }
  set short_ports {}
  dict for {port path} $port_paths {
    if {[lindex $path 0] >= $min_input_hold} {
      continue
    }
    lappend short_ports [get_ports $port]
    foreach short [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100 \
                     -endpoint_path_count 1 -slack_max $min_input_hold] {
      set slack [get_property $short slack]
      puts [format "short: %s to %s slack %.1f ps needs %.1f ps" $port \
              [get_full_name [get_property $short endpoint]] $slack [expr {$min_input_hold - $slack}]]
    }
  }
  set bus_worst [worst_by_bus $port_paths]
  dict for {bus slack} $bus_worst {
    figure flat_input_hold_ps_${scene}_$bus [format %.1f $slack]
  }
  set worst_input [tcl::mathfunc::min {*}[dict values $bus_worst]]
  figure flat_input_hold_ps_$scene [format %.1f $worst_input]
  if {[llength $short_ports] > 0} {
    report_checks -path_delay min -from $short_ports -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $min_input_hold -fields {slew cap input_pins} -digits 1
    lappend failures [format "input hold %.1f ps, below %s ps" $worst_input $min_input_hold]
  }
  if {[llength $failures] > 0} {
    fail "$scene: [join $failures {, }]"
  }
  puts [format "PASS %s: %s holds every input by %.1f ps (at least %s ps)" \
          $check_name $scene $worst_input $min_input_hold]
  exit 0
}

# Clock-path slew
# The constraints hold every pin that a clock reaches to a tighter slew
# than the design-wide limit (set_max_transition -clock_path), and the
# sign-off command's electrical check judges every pin by the design-wide
# limit alone. Here each leaf pin on a clock path, in the slices too, is
# held to the clock-path limit that the SDC sets.
set max_clock_slew [need_env MAX_CLOCK_SLEW_PS]
if {![string is double -strict $max_clock_slew]} {
  fail "MAX_CLOCK_SLEW_PS is not a number: $max_clock_slew"
}
set clock_pins 0
set over_pins {}
set worst_clock_slew -1
set slice_names [lmap slice $slices {get_full_name $slice}]
set level_worst [dict create top -1 slices -1]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "cannot read the slew of [get_full_name $pin] in $scene"
  }
  set level [expr {[lindex [split [get_full_name $pin] /] 0] in $slice_names ? "slices" : "top"}]
  if {$slew > [dict get $level_worst $level]} {
    dict set level_worst $level $slew
  }
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
  if {$slew > $max_clock_slew} {
    lappend over_pins [list [get_full_name $pin] $slew]
  }
}
if {$clock_pins == 0} {
  fail "no pin on a clock path in $scene"
}
figure flat_clock_pins_$scene $clock_pins
figure flat_clock_slew_ps_$scene [format %.1f $worst_clock_slew]
dict for {level slew} $level_worst {
  if {$slew < 0} {
    fail "no clock-path pin of the $level in $scene"
  }
  figure flat_clock_slew_ps_${scene}_$level [format %.1f $slew]
}
puts [format "clock-path slew: %d pins, worst %.1f ps at %s" $clock_pins $worst_clock_slew $worst_clock_pin]
foreach row [lsort -real -decreasing -index 1 $over_pins] {
  puts [format "clock-path slew over %s ps: %s %.1f ps" $max_clock_slew {*}$row]
}
if {[llength $over_pins] > 0} {
  lappend failures [format "clock-path slew %.1f ps above %s ps at %s (%d pins)" $worst_clock_slew \
                      $max_clock_slew $worst_clock_pin [llength $over_pins]]
}

# Worst setup and hold over all path groups
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check paths in $scene"
  }
  set worst [get_property [lindex $paths 0] slack]
  if {![string is double -strict $worst]} {
    fail "cannot read the $check slack of $scene"
  }
  figure flat_${check}_slack_ps_$scene [format %.1f $worst]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps" $check $worst]
    report_checks -path_delay $delay -group_path_count 5 -format end
    report_checks -path_delay $delay -fields {slew cap input_pins} -digits 1
  }
}

# Verdict
if {[llength $failures] > 0} {
  fail "$scene: [join $failures {, }]"
}
puts "PASS $check_name: $scene meets setup and hold"
