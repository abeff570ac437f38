# ==============================================================================
# top_macros.tcl : calella_rmc slices and spine SRAMs
# ==============================================================================

source $::env(FLOW_SCRIPTS_DIR)/macro_place_in_core.tcl

set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro lookup
# ------------------------------------------------------------------------------
set slices [dict create]
set queues [dict create]
set timer ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if { $master_name == "rmc_slice" && [regexp {^u_slice([0-3])$} $name -> index] } {
    dict set slices $index $inst
  } elseif { $master_name == "fakeram_256x64" && [regexp {\[?([0-3])\]?\.u_queue} $name -> index] } {
    dict set queues $index $inst
  } elseif { $master_name == "fakeram7_2048x39" } {
    set timer $inst
  }
}
if { [dict size $slices] != 4 || [dict size $queues] != 4 || $timer == "" } {
  error "expected 4 slices, 4 retransmit queues and the timer SRAM, found\
    [dict size $slices], [dict size $queues] and '$timer'"
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($tech_dbu) }]
set core_ly [expr { [$core yMin] / double($tech_dbu) }]
set core_ux [expr { [$core xMax] / double($tech_dbu) }]
set core_uy [expr { [$core yMax] / double($tech_dbu) }]

set slice_master [[dict get $slices 0] getMaster]
set slice_width  [expr { [$slice_master getWidth] / double($tech_dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($tech_dbu) }]

set west_x  $core_lx
set east_x  [expr { $core_ux - $slice_width }]
set south_y $core_ly
set north_y [expr { $core_uy - $slice_height }]
set spine_lx [expr { $west_x + $slice_width }]
set spine_ux $east_x
set channel_ly [expr { $south_y + $slice_height }]
set channel_uy $north_y
puts [format "top: spine %.2f um, channels %.2f um" [expr { $spine_ux - $spine_lx }] \
  [expr { $channel_uy - $channel_ly }]]

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Interface and clock pins are on the slice's east edge, so the east column
# is mirrored to face the spine.
place_in_core [dict get $slices 0] $west_x $north_y R0
place_in_core [dict get $slices 1] $west_x $south_y R0
place_in_core [dict get $slices 2] $east_x $north_y MY
place_in_core [dict get $slices 3] $east_x $south_y MY

# ------------------------------------------------------------------------------
# Spine SRAMs
# ------------------------------------------------------------------------------
# All five stand in the middle of the spine, clear of the slice pins at its
# sides and of the channel row that events and credits cross. The timer
# faces the walker and issue logic to the west, the queues face the
# retransmit output to the east.
set spine_centre [expr { ($spine_lx + $spine_ux) / 2.0 }]
set timer_master [$timer getMaster]
set timer_width  [expr { [$timer_master getWidth] / double($tech_dbu) }]
set timer_height [expr { [$timer_master getHeight] / double($tech_dbu) }]
set timer_y [expr { $channel_uy + ($core_uy - $channel_uy - $timer_height) / 2.0 }]
place_in_core $timer [expr { $spine_centre - $timer_width / 2.0 }] $timer_y R0

# The queues stand 2.16 um apart: abutted, a read data wire at the lowest
# pin of one queue broke the M4 spacing to the queue below.
set queue_master [[dict get $queues 0] getMaster]
set queue_width  [expr { [$queue_master getWidth] / double($tech_dbu) }]
set queue_height [expr { [$queue_master getHeight] / double($tech_dbu) }]
set queue_gap    2.16
set stack_height [expr { 4 * $queue_height + 3 * $queue_gap }]
set stack_y [expr { $core_ly + ($channel_ly - $core_ly - $stack_height) / 2.0 }]
for { set index 0 } { $index < 4 } { incr index } {
  place_in_core [dict get $queues $index] [expr { $spine_centre - $queue_width / 2.0 }] \
    [expr { $stack_y + $index * ($queue_height + $queue_gap) }] MY
}

# ------------------------------------------------------------------------------
# Pin-face blockages
# ------------------------------------------------------------------------------
set face_width 2.0
set halo [expr { $::env(MACRO_ROWS_HALO_X) }]
foreach inst [concat [list $timer] [dict values $queues]] {
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MX} } {
    set x2 [expr { [$box xMin] - round($halo * $tech_dbu) }]
    set x1 [expr { $x2 - round($face_width * $tech_dbu) }]
  } else {
    set x1 [expr { [$box xMax] + round($halo * $tech_dbu) }]
    set x2 [expr { $x1 + round($face_width * $tech_dbu) }]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}
