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
set scene ${mode}_[string tolower $corner]

# Flat design
read_kit_libraries $corner
set slices [read_flat_design]
read_flat_parasitics $slices
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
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

# Worst setup and hold over all path groups
set failures {}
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
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without full parasitics"
}
if {[llength $failures] > 0} {
  fail "$scene: [join $failures {, }]"
}
puts "PASS $check_name: $scene meets setup and hold"
