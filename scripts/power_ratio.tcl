# ============================================================================
# power_ratio.tcl : idle over full-load standard-cell power
# ============================================================================

set check_name power_ratio
source [file dirname [info script]]/check_common.tcl

set corner [need_env CHECK_CORNER]
set max_ratio [need_env MAX_IDLE_RATIO_PCT]
set min_annotated [need_env MIN_ANNOTATED_PCT]
set scope [need_env ACTIVITY_SCOPE]
set activity [dict create \
  idle [need_file [need_env IDLE_ACTIVITY]] \
  full [need_file [need_env FULL_ACTIVITY]]]

# Flat design
read_kit_libraries $corner
set slices [read_flat_design]
read_flat_parasitics $slices
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]

set macros {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && ![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}

# Power in watts of each listed instance, from the report's table, whose
# names escape brackets
proc instance_power {instances} {
  with_output_to_variable text [list report_power -instances $instances -digits 8]
  set power [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        && [string is double -strict $total]} {
      dict set power [string map {\\ {}} $name] $total
    }
  }
  foreach inst $instances {
    if {![dict exists $power [get_full_name $inst]]} {
      fail "no power reported for [get_full_name $inst]"
    }
  }
  return $power
}

# ----------------------------------------------------------------------------
# Standard-cell power of each level and run
# ----------------------------------------------------------------------------

foreach run {idle full} {
  set file [dict get $activity $run]
  if {[string match *.saif $file]} {
    read_saif -scope $scope $file
  } else {
    read_vcd -scope $scope $file
  }

  # Pins whose activity comes from the simulation, against all counted pins
  with_output_to_variable text {report_activity_annotation}
  set simulated 0
  set counted 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      incr counted $count
      if {$source in {vcd saif}} {
        incr simulated $count
      }
    }
  }
  if {$counted == 0} {
    fail "cannot read the activity annotation report"
  }
  set annotated [expr {100.0 * $simulated / $counted}]
  figure power_annotated_pct_$run [format %.1f $annotated]
  if {$annotated < $min_annotated} {
    fail [format "%s activity covers %.1f%% of pins, below %s%%" $run $annotated $min_annotated]
  }

  set power [instance_power [concat $slices $macros]]
  with_output_to_variable text {report_power -digits 8}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    fail "cannot read the total power"
  }

  set top $total
  foreach slice $slices {
    set name [get_full_name $slice]
    set inside [dict get $power $name]
    foreach macro $macros {
      set macro_name [get_full_name $macro]
      if {[string first $name/ $macro_name] == 0} {
        set inside [expr {$inside - [dict get $power $macro_name]}]
      }
    }
    dict set cells $run $name $inside
    set top [expr {$top - [dict get $power $name]}]
  }
  foreach macro $macros {
    if {[string first / [get_full_name $macro]] < 0} {
      set top [expr {$top - [dict get $power [get_full_name $macro]]}]
    }
  }
  dict set cells $run calella_rmc $top
}

# ----------------------------------------------------------------------------
# Ratios, the slice at its worst copy
# ----------------------------------------------------------------------------

set failures {}
set slice_ratio 0.0
foreach name [concat [lmap slice $slices {get_full_name $slice}] calella_rmc] {
  set idle [dict get $cells idle $name]
  set full [dict get $cells full $name]
  if {$full <= 0} {
    fail "no full-load power in $name"
  }
  set ratio [expr {100.0 * $idle / $full}]
  puts [format "%-12s idle %9.3f mW  full %9.3f mW  ratio %6.2f%%" $name [expr {$idle * 1e3}] [expr {$full * 1e3}] $ratio]
  if {$name eq "calella_rmc"} {
    figure idle_power_ratio_pct_calella_rmc [format %.2f $ratio]
    set top_ratio $ratio
  } elseif {$ratio > $slice_ratio} {
    set slice_ratio $ratio
  }
}
figure idle_power_ratio_pct_rmc_slice [format %.2f $slice_ratio]

foreach {level ratio} [list rmc_slice $slice_ratio calella_rmc $top_ratio] {
  if {$ratio > $max_ratio} {
    lappend failures [format "%s idle power is %.2f%% of full load" $level $ratio]
  }
}
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "PASS $check_name: idle within $max_ratio% of full load at both levels"
