# ==============================================================================
# macro_place_in_core.tcl : macro placement held inside the core
# ==============================================================================

# place_macro snaps pins onto their tracks, which can push a macro that is
# flush with the core edge a few nanometres past it. The macro then goes
# back inward by whole track pitches of its pin layer.
proc place_in_core { inst x y orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set pitch [expr { round(0.048 * $dbu) }]

  set shift_x 0
  if { [$box xMax] > [$core xMax] } {
    set shift_x [expr { [$core xMax] - [$box xMax] }]
  } elseif { [$box xMin] < [$core xMin] } {
    set shift_x [expr { [$core xMin] - [$box xMin] }]
  }
  set shift_y 0
  if { [$box yMax] > [$core yMax] } {
    set shift_y [expr { [$core yMax] - [$box yMax] }]
  } elseif { [$box yMin] < [$core yMin] } {
    set shift_y [expr { [$core yMin] - [$box yMin] }]
  }
  if { $shift_x == 0 && $shift_y == 0 } {
    return
  }

  set steps_x [expr { int(ceil(abs($shift_x) / double($pitch))) * ($shift_x < 0 ? -1 : 1) }]
  set steps_y [expr { int(ceil(abs($shift_y) / double($pitch))) * ($shift_y < 0 ? -1 : 1) }]
  set x_new [expr { ([$box xMin] + $steps_x * $pitch) / double($dbu) }]
  set y_new [expr { ([$box yMin] + $steps_y * $pitch) / double($dbu) }]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x_new $y_new] \
    -orientation $orientation -exact
}
