# ============================================================================
# power_groups.tcl : idle and full-load power of each leaf instance of the
# top and of one slice copy, for the breakdown by instance group
# ============================================================================
#
# Reads the flat design as power_ratio.tcl does and writes one line a leaf
# instance of the top and of GROUPS_SLICE (u_slice0 unless given):
#
#   level  instance  cell  clock  idle_W  full_W
#
# where clock is 1 when an output pin of the instance carries a clock, that
# is, the instance is a clock buffer, inverter or gate. scripts/power_groups.py
# sums the lines into groups. This is a breakdown for the run records, not a
# sign-off check: power_ratio.tcl gives the figures that are judged.

set check_name power_groups
source [file dirname [info script]]/check_common.tcl

set corner [need_env CHECK_CORNER]
set scope [need_env ACTIVITY_SCOPE]
set out [need_env GROUPS_OUT]
set slice_name u_slice0
if {[info exists ::env(GROUPS_SLICE)]} {
  set slice_name $::env(GROUPS_SLICE)
}
set activity [dict create \
  idle [need_file [need_env IDLE_ACTIVITY]] \
  full [need_file [need_env FULL_ACTIVITY]]]

read_kit_libraries $corner
set slices [read_flat_design]
read_flat_parasitics $slices
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]

# Leaf standard cells of the top and of the chosen slice; macros are left out
set leaves {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set ref [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_* $ref]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[string first / $name] < 0} {
    set level calella_rmc
  } elseif {[string first $slice_name/ $name] == 0} {
    set level rmc_slice
  } else {
    continue
  }
  set clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clock 1
    }
  }
  lappend leaves [list $inst $level $name $ref $clock]
}
if {[llength $leaves] == 0} {
  fail "no leaf instances found"
}
set instances [lmap leaf $leaves {lindex $leaf 0}]

foreach run {idle full} {
  read_vcd -scope $scope [dict get $activity $run]
  with_output_to_variable text [list report_power -instances $instances -digits 8]
  set power [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
      dict set power [string map {\\ {}} $name] $total
    }
  }
  foreach leaf $leaves {
    set name [lindex $leaf 2]
    if {![dict exists $power $name]} {
      fail "no $run power reported for $name"
    }
    dict set result $run $name [dict get $power $name]
  }
}

set file [open $out w]
puts $file "level\tinstance\tcell\tclock\tidle_W\tfull_W"
foreach leaf $leaves {
  lassign $leaf inst level name ref clock
  puts $file [join [list $level $name $ref $clock \
    [dict get $result idle $name] [dict get $result full $name]] \t]
}
close $file
puts "PASS $check_name: [llength $leaves] instances written to $out"
