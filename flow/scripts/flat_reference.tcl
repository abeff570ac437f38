# ==============================================================================
# flat_reference.tcl : port budgets' reference register as flat timing finds it
# ==============================================================================

# On the top alone each slice is a timing view, and the port budgets count
# from the top's register nearest the mean clock arrival over the top's own
# registers (at_mean_arrival in the constraints). Timed flat over both
# levels, the mean is over the slices' registers as well, another register
# is nearest to it, and every input path reads the difference of the two
# references' early arrivals less hold. That difference follows the layout:
# 5.0 ps at FF on release 1.4's, 8.8 ps on release 1.6's, where a clock
# buffer of the queues' gates moved the top's mean later.
#
# flat_reference::offsets finds it on the layout of this session: each
# slice's registers stand at the early and late arrival on the slice's clock
# pin plus their latencies from the slice's own layout (block_latency.tcl,
# at the transition on that pin), the top's registers at their own
# arrivals. The register nearest the mean over all of them, as
# at_mean_arrival chooses it, is the flat reference.
#
# The estimate stands within 0.2 ps of the flat timing at every register
# (release 1.6's layout at FF: slice registers 0.13 to 0.16 ps late early
# and 0.20 ps late at their mean, the top's exact). Which register is
# nearest the mean is less sure: those within 0.25 ps of it had early
# arrivals from 307.2 to 309.8 ps there, and the estimate took one at
# 308.9 ps where the flat timing took one at 307.5 ps. So the earliest
# register within a window of the mean (argument, ps) stands for the flat
# reference, and the offset is an upper bound.
#
# ECO_BLOCK_LATENCY lists pairs of a block's master name and its latency
# file. Returns a dict of clock name to the offset in ps, top alone minus
# flat, for every clock that sets a reference.

namespace eval flat_reference {}

# Early (min) or late (max) clock arrival at a pin in ps, on its active edge
proc flat_reference::arrival { vertex edge side clock } {
  set time ""
  dict for { key value } [::clock_arrival::edges $vertex $edge $side] {
    lassign $key name corner mark
    if { $name eq $clock && $mark eq $edge } {
      set time [expr { $value * 1e12 }]
    }
  }
  return $time
}

proc flat_reference::read_latency { file_name } {
  set source [open $file_name]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  if { ![regexp {^port (\S+)$} [lindex $lines 0] -> port] ||
       ![regexp {^slews (.+)$} [lindex $lines 1] -> slews] } {
    error "flat reference: $file_name has no port and slews header"
  }
  set rows {}
  foreach line [lrange $lines 2 end] {
    if { [llength $line] != 1 + 2 * [llength $slews] } {
      error "flat reference: cannot read '$line' in $file_name"
    }
    lappend rows $line
  }
  if { [llength $rows] == 0 } {
    error "flat reference: $file_name lists no register"
  }
  return [list $port $slews $rows]
}

# Linear between the listed transitions, and beyond them from the nearest two
proc flat_reference::at_slew { slews values slew } {
  set last [expr { [llength $slews] - 1 }]
  set index 0
  while { $index < $last - 1 && $slew > [lindex $slews $index+1] } {
    incr index
  }
  set s0 [lindex $slews $index]
  set s1 [lindex $slews $index+1]
  set v0 [lindex $values $index]
  set v1 [lindex $values $index+1]
  return [expr { $v0 + ($v1 - $v0) * ($slew - $s0) / double($s1 - $s0) }]
}

proc flat_reference::offsets { window } {
  if { ![info exists ::env(ECO_BLOCK_LATENCY)] || [llength $::env(ECO_BLOCK_LATENCY)] % 2 } {
    error "flat reference: ECO_BLOCK_LATENCY must list a master and a latency file for each block"
  }
  set blocks [dict create {*}$::env(ECO_BLOCK_LATENCY)]
  # The top's registers. The flat timing runs without the layout, where the
  # constraints cannot tell a macro, so the SRAMs' clock pins count there,
  # and here too; only the slices' views are left out.
  sta::worst_slack_cmd max
  set registers [::clock_arrival::latencies [dict keys $blocks]]
  # name, mid, early of every register, by clock
  set flat [dict create]
  dict for { clock pins } $registers {
    dict for { pin corners } $pins {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      set early [flat_reference::arrival $vertex $edge min $clock]
      set late [flat_reference::arrival $vertex $edge max $clock]
      if { $edge ne "rise" || $early eq "" || $late eq "" } {
        continue
      }
      dict lappend flat $clock [list [get_full_name $pin] [expr { ($early + $late) / 2 }] $early]
    }
  }
  # The slices' registers
  set block_count 0
  set block_clocks {}
  dict for { master file_name } $blocks {
    lassign [flat_reference::read_latency $file_name] port slews rows
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
      set pin [get_pins [get_full_name $inst]/$port]
      set vertex [lindex [$pin vertices] 0]
      set clocks [lmap clock [all_clocks] {
        if { [flat_reference::arrival $vertex rise min [get_name $clock]] eq "" } {
          continue
        }
        get_name $clock
      }]
      if { [llength $clocks] != 1 } {
        error "flat reference: [get_full_name $pin] has [llength $clocks] clocks"
      }
      set clock [lindex $clocks 0]
      lappend block_clocks $clock
      set pin_early [flat_reference::arrival $vertex rise min $clock]
      set pin_late [flat_reference::arrival $vertex rise max $clock]
      set slew_early [get_property $pin slew_min]
      set slew_late [get_property $pin slew_max]
      foreach row $rows {
        set times [lrange $row 1 end]
        set early [expr { $pin_early + [flat_reference::at_slew $slews [lmap { e l } $times { set e }] $slew_early] }]
        set late [expr { $pin_late + [flat_reference::at_slew $slews [lmap { e l } $times { set l }] $slew_late] }]
        dict lappend flat $clock [list "[get_full_name $inst]/[lindex $row 0]" [expr { ($early + $late) / 2 }] $early]
      }
      puts [format "flat reference: %s %s at %.1f to %.1f ps, transition %.1f to %.1f ps, %d registers" \
              [get_full_name $inst] $clock $pin_early $pin_late $slew_early $slew_late [llength $rows]]
      incr block_count
    }
  }
  if { $block_count == 0 } {
    error "flat reference: no instance of [dict keys $blocks]"
  }
  # The reference of each clock, on the top alone and flat
  set offsets [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    set top_early [flat_reference::arrival $vertex rise min $clock]
    if { $top_early eq "" || ![dict exists $flat $clock] } {
      error "flat reference: no early arrival at the reference $label of $clock"
    }
    set rows [dict get $flat $clock]
    if { [info exists ::env(FLAT_REFERENCE_ROWS)] } {
      set out [open $::env(FLAT_REFERENCE_ROWS).$clock w]
      foreach row $rows {
        puts $out $row
      }
      close $out
    }
    set mean [expr { [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]] / [llength $rows] }]
    set ranked [lmap row $rows { list [expr { abs([lindex $row 1] - $mean) }] {*}$row }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] nearest_gap name mid nearest_early
    # Registers whose mean arrival lies within the window of the mean are
    # all candidates, and the earliest of them bounds the flat reference. A
    # clock that reaches no slice register has the same registers flat, and
    # its reference is exact.
    set flat_early $nearest_early
    set flat_name $name
    set candidates 0
    set clock_window [expr { $clock in $block_clocks ? $window : 0.0 }]
    set limit [expr { max($clock_window, $nearest_gap) }]
    foreach row $ranked {
      lassign $row gap name mid early
      if { $gap > $limit } {
        continue
      }
      incr candidates
      if { $early < $flat_early } {
        set flat_early $early
        set flat_name $name
      }
    }
    set offset [expr { $top_early - $flat_early }]
    puts [format "flat reference %s: top alone %s early %.2f ps; mean %.2f ps over %d registers, nearest %.2f ps early, earliest of %d within %.2f ps %s %.2f ps; offset %.2f ps" \
            $clock $label $top_early $mean [llength $rows] $nearest_early $candidates $clock_window $flat_name \
            $flat_early $offset]
    dict set offsets $clock $offset
  }
  if { [dict size $offsets] == 0 } {
    error "flat reference: the constraints chose no reference register"
  }
  return $offsets
}
