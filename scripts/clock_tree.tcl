# ============================================================================
# clock_tree.tcl : flat clock latency, skew and trunk layers
# ============================================================================

set check_name clock_tree
source [file dirname [info script]]/check_common.tcl

set corner [need_env CHECK_CORNER]
set min_latency [need_env MIN_LATENCY_PS]
set max_latency [need_env MAX_LATENCY_PS]
set max_skew [need_env MAX_SKEW_PS]
set min_trunk_share [need_env MIN_TRUNK_SHARE_PCT]
set failures {}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

read_kit_libraries $corner
set slices [read_flat_design]
read_flat_parasitics $slices
set ::clock_tree_built 1
read_sdc [need_file [need_env CHECK_SDC]]
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
  fail "the constraints define no clock named clk"
}

# ----------------------------------------------------------------------------
# Latency from the clock pin to every kit register
# ----------------------------------------------------------------------------

# Macro and clock gate pins are left out, since the budget covers registers alone.
set all_pins [all_registers -clock $clock -edge_triggered -clock_pins]
set rising_pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
if {[llength $all_pins] != [llength $rising_pins]} {
  fail "[expr {[llength $all_pins] - [llength $rising_pins]}] registers take the falling edge of clk"
}

proc is_clock_gate {cell} {
  expr {"GCLK" in [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]}
}

set counts [dict create top 0]
set counted_cells [dict create]
foreach slice $slices {
  dict set counts [get_full_name $slice] 0
}
set latest -1e9
set earliest 1e9
foreach pin $rising_pins {
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {![dict exists $counted_cells $cell]} {
    dict set counted_cells $cell [expr {[string match *_ASAP7_75t_* $cell]
      && ![is_clock_gate [get_property $inst liberty_cell]]}]
  }
  if {![dict get $counted_cells $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  # The rising edge of clk lies at time zero in every mode.
  set latency $arrival
  if {$latency > $latest} {
    set latest $latency
    set latest_pin [get_full_name $pin]
  }
  if {$latency < $earliest} {
    set earliest $latency
    set earliest_pin [get_full_name $pin]
  }
  set group [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $counts $group]} {
    set group top
  }
  dict incr counts $group
}

dict for {group count} $counts {
  figure clock_registers_$group $count
  if {$count == 0} {
    fail "no register of $group is clocked by clk"
  }
}

set skew [expr {$latest - $earliest}]
figure clock_latency_ps [format %.1f $latest]
figure clock_latency_min_ps [format %.1f $earliest]
figure clock_skew_ps [format %.1f $skew]
puts "latest  register [format %7.1f $latest] ps  $latest_pin"
puts "earliest register [format %7.1f $earliest] ps  $earliest_pin"
if {$latest > $max_latency} {
  lappend failures [format "insertion delay %.1f ps above %s ps" $latest $max_latency]
}
if {$earliest < $min_latency} {
  lappend failures [format "insertion delay %.1f ps below %s ps at %s" $earliest $min_latency $earliest_pin]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps above %s ps" $skew $max_skew]
}

# ----------------------------------------------------------------------------
# Clock trunk nets of each level
# ----------------------------------------------------------------------------

proc is_clock_repeater {cell} {
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [is_clock_gate $cell]}
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# Slice: the clock pin's net, then unbranched nets through repeaters and the root gate.
proc slice_trunk {slice} {
  set prefix [get_full_name $slice]/
  set net [get_nets $prefix\clk]
  set names [list clk]
  while {1} {
    set loads [leaf_pins $net input]
    if {[llength $loads] != 1} {
      break
    }
    set inst [get_cells -of_objects [lindex $loads 0]]
    set cell [get_property $inst liberty_cell]
    if {![is_clock_repeater $cell]} {
      break
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects [lindex $outputs 0]]
    if {[llength [leaf_pins $net input]] != 1} {
      break
    }
    lappend names [string range [get_full_name $net] [string length $prefix] end]
  }
  return $names
}

# Top: nets from the clock pin to each slice's clock pin, traced backward.
proc top_trunk {slices} {
  set names {}
  foreach slice $slices {
    set net [get_nets -of_objects [get_pins [get_full_name $slice]/clk]]
    while {1} {
      if {[get_full_name $net] ni $names} {
        lappend names [get_full_name $net]
      }
      set drivers [leaf_pins $net output]
      if {[llength $drivers] == 0} {
        break
      }
      set inst [get_cells -of_objects [lindex $drivers 0]]
      set cell [get_property $inst liberty_cell]
      if {[is_clock_gate $cell]} {
        set input [get_pins [get_full_name $inst]/CLK]
      } elseif {[is_clock_repeater $cell]} {
        set input [get_pins -of_objects $inst -filter "direction == input"]
      } else {
        fail "[get_full_name $inst] ([get_full_name $cell]) drives the clock of [get_full_name $slice]"
      }
      set net [get_nets -of_objects $input]
    }
    if {[get_full_name $net] ne "clk"} {
      fail "the clock of [get_full_name $slice] does not come from the clk pin"
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Wire length per layer of named nets in a routed DEF
# ----------------------------------------------------------------------------

proc route_lengths {def names} {
  set channel [open $def]
  set units 0
  set section ""
  set entry ""
  set lengths [dict create]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^(NETS|SPECIALNETS) \d+} $line -> section]} {
      continue
    }
    if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {$entry eq "" && [regexp {^- (\S+)} $line -> name]} {
      if {[string map {\\ {}} $name] ni $names} {
        continue
      }
      set entry $line
    } elseif {$entry ne ""} {
      append entry " " $line
    }
    if {$entry ne "" && [string index $entry end] eq ";"} {
      dict set lengths [string map {\\ {}} $name] [entry_lengths $entry $units]
      set entry ""
    }
  }
  close $channel
  if {$units == 0} {
    fail "$def has no DEF units"
  }
  foreach name $names {
    if {![dict exists $lengths $name]} {
      fail "net $name is not routed in $def"
    }
  }
  return $lengths
}

# Length per layer, in microns, of one net entry's wiring
proc entry_lengths {entry units} {
  set tokens [regexp -all -inline {\S+} $entry]
  set lengths [dict create]
  set layer ""
  set last {}
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token in {ROUTED FIXED COVER NEW}} {
      incr i
      set layer [lindex $tokens $i]
      set last {}
      if {[string is double -strict [lindex $tokens $i+1]]} {
        incr i
      }
    } elseif {$layer eq ""} {
      continue
    } elseif {$token eq "("} {
      set x [lindex $tokens $i+1]
      set y [lindex $tokens $i+2]
      set close [lsearch -start $i $tokens ")"]
      if {$close < 0} {
        fail "unclosed point in net entry [lindex $tokens 1]"
      }
      set i $close
      if {$last eq ""} {
        set last [list $x $y]
        continue
      }
      lassign $last last_x last_y
      if {$x eq "*"} {
        set x $last_x
      }
      if {$y eq "*"} {
        set y $last_y
      }
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        fail "cannot read point ( $x $y ) of net [lindex $tokens 1]"
      }
      if {$layer eq "VIA"} {
        fail "wire continues after a via in net [lindex $tokens 1]"
      }
      set length [expr {double(abs($x - $last_x) + abs($y - $last_y)) / $units}]
      if {[dict exists $lengths $layer]} {
        set length [expr {$length + [dict get $lengths $layer]}]
      }
      dict set lengths $layer $length
      set last [list $x $y]
    } elseif {$token eq "VIRTUAL"} {
      set last [lrange $tokens $i+2 $i+3]
      set i [lsearch -start $i $tokens ")"]
    } elseif {$token eq "RECT"} {
      set i [lsearch -start $i $tokens ")"]
    } elseif {$token in {MASK STYLE TAPERRULE SHAPE}} {
      incr i
    } elseif {$token in {+ TAPER ;}} {
      continue
    } elseif {$last ne ""} {
      # A via name: the wire may only end here or start a new path.
      set layer VIA
    }
  }
  return $lengths
}

# Share of trunk wire on the trunk layers, with the pin drops counted against it
proc report_trunk {level def names trunk_layers} {
  if {[llength $names] == 0} {
    return "$level has no clock trunk"
  }
  set total 0.0
  set on_layers 0.0
  dict for {net layers} [route_lengths $def $names] {
    dict for {layer length} $layers {
      puts [format "trunk %-6s %-32s %-4s %9.2f um" $level $net $layer $length]
      set total [expr {$total + $length}]
      if {$layer in $trunk_layers} {
        set on_layers [expr {$on_layers + $length}]
      }
    }
  }
  if {$total <= 0} {
    return "$level clock trunk has no wire"
  }
  set share [expr {100.0 * $on_layers / $total}]
  figure clock_trunk_length_um_$level [format %.1f $total]
  figure clock_trunk_share_pct_$level [format %.1f $share]
  if {$share < $::min_trunk_share} {
    return [format "%s clock trunk has %.1f%% of its wire on %s" $level $share [join $trunk_layers -]]
  }
  return ""
}

set slice_names [slice_trunk [lindex $slices 0]]
set top_names [top_trunk $slices]
foreach {level def names layers} [list \
    rmc_slice [need_file [need_env SLICE_DEF]] $slice_names [need_env SLICE_TRUNK_LAYERS] \
    calella_rmc [need_file [need_env TOP_DEF]] $top_names [need_env TOP_TRUNK_LAYERS]] {
  set problem [report_trunk $level $def $names $layers]
  if {$problem ne ""} {
    lappend failures $problem
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "PASS $check_name: latency [format %.1f $earliest] to [format %.1f $latest] ps, skew [format %.1f $skew] ps, trunks on their layers"
