# ==============================================================================
# top_root_gates.tcl : root clock gates fixed at the spine branch
# ==============================================================================

# The top's clock trunk runs from the west clock pin along the channel
# between the slice rows to the spine, between the walker's SRAM and the
# retransmit SRAMs. The root gates stand there, where the trunk branches:
# one gate for each slice's trunk, each on the side of the SRAM column that
# faces its slice and on the side of the channel that faces its slice's
# clock pin, and the output units' gate on the east side, towards their
# logic. Only the short trunk up to this point and the free branch beside
# the walker then run on every edge. The core request synchroniser's two
# stages stand beside them, so that the free branch need not reach out to
# the ring node at the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spine between the slice columns and channel between the slice rows
set core [$block getCoreArea]
set spine_low [$core xMin]
set spine_high [$core xMax]
set channel_low [$core yMin]
set channel_high [$core yMax]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rmc_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $centre_x } {
    set spine_low [expr { max($spine_low, [$box xMax]) }]
  } else {
    set spine_high [expr { min($spine_high, [$box xMin]) }]
  }
  if { [$box yMax] < $centre_y } {
    set channel_low [expr { max($channel_low, [$box yMax]) }]
  } else {
    set channel_high [expr { min($channel_high, [$box yMin]) }]
  }
}
set spine_mid [expr { ($spine_low + $spine_high) / 2 }]
set channel_mid [expr { ($channel_low + $channel_high) / 2 }]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Boxes that a fixed cell may not overlap: macros, taps and cells fixed here
proc blocked_boxes { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# Fixes inst on the free site nearest to (x, y), in dbu, in the row nearest
# to y whose span holds it
proc fix_near { block inst x y } {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes [blocked_boxes $block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }] $row]
  }
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site }]
    for { set step 0 } { $step < 400 } { incr step } {
      foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax] } {
          continue
        }
        set clear 1
        foreach box $boxes {
          if { [$box xMin] < $candidate + $width && [$box xMax] > $candidate
               && [$box yMin] < [$row_box yMin] + $height && [$box yMax] > [$row_box yMin] } {
            set clear 0
            break
          }
        }
        if { $clear } {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$row_box yMin]
          $inst setPlacementStatus FIRM
          puts "root gates: [$inst getName] fixed at [expr { $candidate / double($dbu) }]\
                [expr { [$row_box yMin] / double($dbu) }]"
          return
        }
      }
    }
  }
  error "root gates: no free site for [$inst getName]"
}

# The one instance whose name, without escapes, is name, or starts with
# it where name ends in '*'
proc find_one { block name } {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "root gates: expected one instance $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Offsets from the spine's middle in um: x towards the slice's column, y
# towards its row. Slices 0 and 2 are the upper row, 0 and 1 the west column.
# A slice's gate stands 50 um out along the spine, half way to the slice's
# clock pin in the middle of its height: 10 um from the middle, the gate's
# 125 um of trunk reached 62 ps of transition at the first buffer.
set offset_x [expr { round(17.0 * $dbu) }]
set offset_y [expr { round(50.0 * $dbu) }]
# Each root gate drives a trunk or a whole subtree, and a fixed cell is not
# resized later, so it takes the kit's strongest gate here.
set strong_gate [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
foreach { slice side_x side_y } { 0 -1 1  1 -1 -1  2 1 1  3 1 -1 } {
  set gate [find_one $block "g_slice_gate\[$slice\].u_gate.u_gate"]
  $gate swapMaster $strong_gate
  fix_near $block $gate [expr { $spine_mid + $side_x * $offset_x }] [expr { $channel_mid + $side_y * $offset_y }]
}
set gate [find_one $block "u_output_gate.u_gate"]
$gate swapMaster $strong_gate
fix_near $block $gate [expr { $spine_mid + $offset_x }] $channel_mid

set sync_x [expr { $spine_mid + 2 * $offset_x }]
fix_near $block [find_one $block "u_ring_regs.u_request_sync.meta*"] $sync_x $channel_mid
fix_near $block [find_one $block "u_ring_regs.u_request_sync.q*"] $sync_x $channel_mid
