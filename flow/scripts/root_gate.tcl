# ==============================================================================
# root_gate.tcl : root clock gate fixed beside the clock pin
# ==============================================================================

# The slice gates its whole clock at one root gate. Fixed near the clock
# pin, it keeps the M5-M6 trunk short and the ungated clock net to a stub.
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(ROOT_GATE_CLOCK)]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

# Other gates may hang on the same net beside their own registers, so the
# root gate is the one of the slice's top module (u_clock_gate).
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [regexp {^ICG} [[$inst getMaster] getName]] && [string match u_clock_gate.* [$inst getName]] } {
    lappend gates $inst
  }
}
if { [llength $gates] != 1 } {
  error "expected one root clock gate u_clock_gate on $::env(ROOT_GATE_CLOCK), found [llength $gates]"
}
set gate [lindex $gates 0]
set gate_width [[$gate getMaster] getWidth]

# ------------------------------------------------------------------------------
# Row beside the pin
# ------------------------------------------------------------------------------
# Only rows that run up to the pin edge qualify
set reach [expr { 20 * [$block getDbUnitsPerMicron] }]
set best_row ""
set best_distance inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) }]
  if { [$box xMax] >= [$pin_box xMin] - $reach && $distance < $best_distance } {
    set best_distance $distance
    set best_row $row
  }
}
set row_box [$best_row getBBox]
set site_width [[$best_row getSite] getWidth]

# First free site 20 um in from the row's end, clear of its taps. Right at
# the pin, the trunk was 2.4 um of via stack and jogs, 10% of it on M5-M6;
# 20 um of M6 keeps the trunk on its layers at a cost of a few picoseconds.
set trunk_length [expr { 20 * [$block getDbUnitsPerMicron] }]
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [$inst isPlaced] } {
    set box [$inst getBBox]
    if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] } {
      lappend fixed $box
    }
  }
}
set x [expr { [$row_box xMax] - $gate_width - $trunk_length }]
set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width }]
while { $x > [$row_box xMin] } {
  set clear 1
  foreach box $fixed {
    if { [$box xMin] < $x + $gate_width && [$box xMax] > $x } {
      set clear 0
      break
    }
  }
  if { $clear } {
    break
  }
  set x [expr { $x - $site_width }]
}

$gate setOrient [$best_row getOrient]
$gate setLocation $x [$row_box yMin]
$gate setPlacementStatus FIRM
puts "root gate [$gate getName] fixed at [expr { $x / 1000.0 }] [expr { [$row_box yMin] / 1000.0 }]"
