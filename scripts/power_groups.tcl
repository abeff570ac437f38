# ============================================================================
# power_groups.tcl : idle and full-load power of each leaf instance of the
# top and of one slice copy, for the breakdown by instance group
# ============================================================================
#
# Reads the flat design as power_ratio.tcl does and writes one line a leaf
# instance of the top and of GROUPS_SLICE (u_slice0 unless given):
#
#   level  instance  cell  clock  part  idle_W  full_W  leakage_W
#
# where clock is 1 when an output pin of the instance carries a clock, that
# is, the instance is a clock buffer, inverter or gate, and part places a
# clock cell of the top in its part of the tree (below). scripts/power_groups.py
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

# ----------------------------------------------------------------------------
# Parts of the top's clock tree
# ----------------------------------------------------------------------------
# The core clock is followed from its port through buffers and gates. The
# root gates are named below, and the trunk is every buffer on the way to a
# root gate or a slice pin, gated once it runs behind a gate. The rest of the
# free clock is the free branch with its own gates, and every other cell
# behind a gate is gated.
set root_gates {g_slice_gate[*].u_gate.u_gate u_output_gate.u_gate}
set clock_net [get_nets -quiet clk]
if {[llength $clock_net] != 1} {
  fail "no clk net"
}

proc clock_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc is_root_gate {name} {
  foreach pattern $::root_gates {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# Returns 1 when a slice pin or a root gate lies below net, and records the
# part of every clock cell on the way in ::tree_part
proc walk_clock {net gated} {
  set root_below 0
  foreach load [clock_loads $net] {
    if {[get_property $load is_hierarchical]} {
      set root_below 1
      continue
    }
    set inst [get_cells -of_objects $load]
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[string first / $name] >= 0 || [dict exists $::tree_part $name]} {
      continue
    }
    set ref [get_property $inst ref_name]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[string match ICG* $ref]} {
      walk_clock [get_nets -of_objects $outputs] 1
      if {[is_root_gate $name]} {
        dict set ::tree_part $name "root gates"
        set root_below 1
      } elseif {$gated} {
        dict set ::tree_part $name gated
      } else {
        dict set ::tree_part $name "free gates"
      }
    } elseif {[regexp {^(BUF|INV|HB)} $ref] && [llength $outputs] == 1} {
      set root [walk_clock [get_nets -of_objects $outputs] $gated]
      set root_below [expr {$root_below || $root}]
      if {$root} {
        dict set ::tree_part $name [expr {$gated ? "gated trunk" : "trunk"}]
      } elseif {$gated} {
        dict set ::tree_part $name gated
      } else {
        dict set ::tree_part $name "free branch"
      }
    }
  }
  return $root_below
}

set ::tree_part [dict create]
walk_clock $clock_net 0
if {[lsearch -exact [dict values $::tree_part] trunk] < 0} {
  fail "no trunk found below clk"
}

foreach run {idle full} {
  read_vcd -scope $scope [dict get $activity $run]
  with_output_to_variable text [list report_power -instances $instances -digits 8]
  set power [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
      dict set power [string map {\\ {}} $name] $total
      dict set leakage_of [string map {\\ {}} $name] $leakage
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
puts $file "level\tinstance\tcell\tclock\tpart\tidle_W\tfull_W\tleakage_W"
foreach leaf $leaves {
  lassign $leaf inst level name ref clock
  set part -
  if {$level eq "calella_rmc" && [dict exists $::tree_part $name]} {
    set part [dict get $::tree_part $name]
  }
  puts $file [join [list $level $name $ref $clock $part \
    [dict get $result idle $name] [dict get $result full $name] [dict get $leakage_of $name]] \t]
}
close $file
puts "PASS $check_name: [llength $leaves] instances written to $out"
