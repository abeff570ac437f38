# ==============================================================================
# slice_macros.tcl : rmc_slice macro placement in receiver lanes
# ==============================================================================

# ------------------------------------------------------------------------------
# Macro lookup
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]

set bitmap_macros [dict create]
set sequence_macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x128" } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {bank_?\[?([01])} $name -> bank] } {
    error "macro $name names no bank"
  }
  if { [regexp -nocase {seq} $name] } {
    dict set sequence_macros $bank $inst
  } elseif { [regexp {(?:bitmap|macro|pair)_?\[?([0-7])\]?[^0-9]*$} $name -> pair] } {
    dict set bitmap_macros $bank,$pair $inst
  } else {
    error "macro $name is neither a bitmap nor a sequence macro"
  }
}
if { [dict size $bitmap_macros] != 16 || [dict size $sequence_macros] != 2 } {
  error "expected 16 bitmap and 2 sequence macros, found\
    [dict size $bitmap_macros] and [dict size $sequence_macros]"
}

# ------------------------------------------------------------------------------
# Lane geometry
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($tech_dbu) }]
set core_ly [expr { [$core yMin] / double($tech_dbu) }]
set core_ux [expr { [$core xMax] / double($tech_dbu) }]
set core_uy [expr { [$core yMax] / double($tech_dbu) }]

set master [[dict get $sequence_macros 0] getMaster]
set macro_width  [expr { [$master getWidth] / double($tech_dbu) }]
set macro_height [expr { [$master getHeight] / double($tech_dbu) }]

# Nine macros to a row leave five logic columns: four lanes and the
# sequence macro's column at the east (interface) edge.
set column_width [expr { ($core_ux - $core_lx - 9 * $macro_width) / 5.0 }]
set lane_pitch   [expr { 2 * $macro_width + $column_width }]
set north_y      [expr { $core_uy - $macro_height }]
set south_y      $core_ly
set band_height  [expr { $north_y - $south_y - $macro_height }]
puts [format "slice lanes: column %.2f um, lane pitch %.2f um, centre band %.2f um" \
  $column_width $lane_pitch $band_height]
if { $column_width < 16.0 || $band_height < 40.0 } {
  error "core too small for the lane floorplan"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Pins of the fakeram sit on its west edge, address and clock at the top.
# Every macro turns its pin edge to its lane column, and north-row macros are
# flipped so that address and clock face the centre band.
source $::env(FLOW_SCRIPTS_DIR)/macro_place_in_core.tcl

for { set pair 0 } { $pair < 8 } { incr pair } {
  set slot [expr { $pair % 4 }]
  set west_x [expr { $core_lx + $slot * $lane_pitch }]
  set east_x [expr { $west_x + $macro_width + $column_width }]
  if { $pair < 4 } {
    place_in_core [dict get $bitmap_macros 0,$pair] $west_x $north_y R180
    place_in_core [dict get $bitmap_macros 1,$pair] $east_x $north_y MX
  } else {
    place_in_core [dict get $bitmap_macros 0,$pair] $west_x $south_y MY
    place_in_core [dict get $bitmap_macros 1,$pair] $east_x $south_y R0
  }
}

set sequence_x [expr { $core_lx + 4 * $lane_pitch }]
place_in_core [dict get $sequence_macros 0] $sequence_x $north_y R180
place_in_core [dict get $sequence_macros 1] $sequence_x $south_y MY

# ------------------------------------------------------------------------------
# Pin-face blockages
# ------------------------------------------------------------------------------
# The row cut (MACRO_ROWS_HALO_X) keeps cells off each pin face. A soft
# blockage beyond it keeps global placement back as well, leaving room for the
# 262 pin wires of every macro. It is soft because the row-end taps lie in it.
set face_width 2.0
set mouth_depth 3.0
set halo [expr { $::env(MACRO_ROWS_HALO_X) }]
foreach inst [concat [dict values $bitmap_macros] [dict values $sequence_macros]] {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if { $orientation == "R0" || $orientation == "MX" } {
    set x2 [expr { [$box xMin] - round($halo * $tech_dbu) }]
    set x1 [expr { $x2 - round($face_width * $tech_dbu) }]
  } else {
    set x1 [expr { [$box xMax] + round($halo * $tech_dbu) }]
    set x2 [expr { $x1 + round($face_width * $tech_dbu) }]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft

  # Address and clock pins sit at the band end of the face, and their wires
  # turn into the band there. The blockage reaches into the band by the
  # mouth depth so that cells leave those turns room.
  # It also reaches the mouth depth past the face and down beside the
  # macro, where those wires turn from the face towards the band.
  set depth [expr { round($mouth_depth * $tech_dbu) }]
  if { $orientation == "R0" || $orientation == "MX" } {
    set face_x1 [expr { $x1 - $depth }]
    set face_x2 [$box xMin]
  } else {
    set face_x1 [$box xMax]
    set face_x2 [expr { $x2 + $depth }]
  }
  if { $orientation == "R0" || $orientation == "MY" } {
    set mouth_y1 [expr { [$box yMax] - $depth }]
    set mouth_y2 [expr { [$box yMax] + $depth }]
  } else {
    set mouth_y1 [expr { [$box yMin] - $depth }]
    set mouth_y2 [expr { [$box yMin] + $depth }]
  }
  set mouth [odb::dbBlockage_create $block $face_x1 $mouth_y1 $face_x2 $mouth_y2]
  $mouth setSoft
}
