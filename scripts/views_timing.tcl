# ============================================================================
# views_timing.tcl : the top's hand-off views read back as chip integration
#                    reads them, at one corner
# ============================================================================
#
# Reads the kit's cells of one corner, the top's hand-off netlist, SPEF and
# one mode's SDC, with the slice's hand-off timing view in place of its
# netlist, and reports the worst setup and hold slack and the worst hold
# from each data input. A link error, a missing input or negative slack
# fails.
#
# Environment: FLOW_HOME, VIEW_DIR (the folder that make views writes),
# CHECK_CORNER (SS, TT or FF), VIEW_CORNER (ss_aged, tt_aged, ...),
# SIGNOFF_MODE (func, func_fresh, shift or shift_fresh), LIBRARY_COPIES (a
# folder for the register libraries' copies), INPUT_EDGE (driver, the
# default, or ideal).

set check_name views_timing
source [file dirname [info script]]/check_common.tcl

set corner [need_env CHECK_CORNER]
set view_corner [need_env VIEW_CORNER]
set mode [need_env SIGNOFF_MODE]
set view_dir [need_env VIEW_DIR]

read_kit_libraries $corner [need_env LIBRARY_COPIES]
read_liberty [need_file $view_dir/rmc_slice/rmc_slice_${view_corner}.lib]
read_verilog [need_file $view_dir/calella_rmc/calella_rmc.v]
if {![link_design calella_rmc]} {
  fail "the top's netlist does not link with the slice's view"
}
set slices [get_cells -quiet u_slice*]
if {[llength $slices] != 4} {
  fail "expected four slice instances, found [llength $slices]"
}
foreach slice $slices {
  set master [get_lib_cells -quiet -of_objects $slice]
  if {$master eq "" || [get_property $master name] ne "rmc_slice"} {
    fail "[get_full_name $slice] is not bound to the slice's view"
  }
}
read_spef [need_file $view_dir/calella_rmc/calella_rmc.spef]
set ::clock_tree_built 1

# With an ideal edge, the data inputs lose the SDC's driving cell and the
# clock ports keep theirs
set edge [expr {[info exists ::env(INPUT_EDGE)] ? $::env(INPUT_EDGE) : "driver"}]
if {$edge ni {driver ideal}} {
  fail "INPUT_EDGE is $edge, not driver or ideal"
}
set sdc [need_file $view_dir/calella_rmc/calella_rmc_${mode}_[string tolower $corner].sdc]
if {$edge eq "ideal"} {
  set source [open $sdc]
  set lines [split [read $source] "\n"]
  close $source
  set sdc [file join [need_env LIBRARY_COPIES] calella_rmc_${mode}_ideal.sdc]
  set copy [open $sdc w]
  set removed 0
  foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port]
        && $port ni {clk ring_clk}} {
      incr removed
      continue
    }
    puts $copy $line
  }
  close $copy
  if {$removed == 0} {
    fail "no input driver to remove in the views' SDC"
  }
}
read_sdc $sdc
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
figure views_unannotated_drivers_${mode}_[string tolower $corner] $unannotated

# The worst slack in the SDC's time unit (ps)
proc worst {min_max} {
  set slack [sta::worst_slack_cmd $min_max]
  if {![string is double -strict $slack]} {
    fail "no worst $min_max slack"
  }
  return [sta::time_sta_ui $slack]
}
set setup [worst max]
set hold [worst min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  fail "no constrained path"
}
# The times of the SDC are in ps.
set setup_ps [format %.1f $setup]
set hold_ps [format %.1f $hold]
figure views_setup_slack_ps_${mode}_[string tolower $corner] $setup_ps
figure views_hold_slack_ps_${mode}_[string tolower $corner] $hold_ps
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# Worst hold from each data input
set port_paths [input_hold_paths]
if {[dict size $port_paths] == 0} {
  fail "no input port has a hold path"
}
dict for {port path} $port_paths {
  lassign $path slack endpoint
  puts [format "input hold: %s %.1f ps at %s" $port $slack $endpoint]
}
set scene ${mode}_[string tolower $corner][expr {$edge eq "ideal" ? "_ideal" : ""}]
figure views_input_hold_ps_$scene [format %.1f [lindex [lsort -real [lmap {port path} $port_paths {lindex $path 0}]] 0]]
dict for {bus slack} [worst_by_bus $port_paths] {
  figure views_input_hold_ps_${scene}_$bus [format %.1f $slack]
}
if {$setup < 0 || $hold < 0} {
  fail "$mode at $view_corner: setup $setup_ps ps, hold $hold_ps ps"
}
puts "PASS $check_name: $mode at $view_corner, $edge input edge, setup $setup_ps ps, hold $hold_ps ps"
