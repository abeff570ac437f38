# ==============================================================================
# top_pins.tcl : calella_rmc pins by interface and edge
# ==============================================================================

set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# The channel between the two slices of each column is the only way in from
# the west and out to the east below M7.
set slice_height 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rmc_slice" } {
    set slice_height [expr { [[$inst getMaster] getHeight] / double($tech_dbu) }]
  }
}
set channel_low  [expr { [$core yMin] / double($tech_dbu) + $slice_height }]
set channel_high [expr { [$core yMax] / double($tech_dbu) - $slice_height }]
set spine_width  80.0
set die_centre   [expr { [$die xMax] / double($tech_dbu) / 2.0 }]

set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(evt_|ring_|clk$|rst_n$)} $name] } {
    lappend west_pins $name
  } elseif { [regexp {^(crd_|rtx_)} $name] } {
    lappend east_pins $name
  } elseif { [regexp {^(scan_|test_mode$)} $name] } {
    lappend south_pins $name
  } else {
    error "pin $name belongs to no interface"
  }
}

# ------------------------------------------------------------------------------
# Events, ring, clock and reset
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names $west_pins -region left:$channel_low-$channel_high

# ------------------------------------------------------------------------------
# Credits and retransmit requests
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names $east_pins -region right:$channel_low-$channel_high

# ------------------------------------------------------------------------------
# Test
# ------------------------------------------------------------------------------
set spine_low  [expr { $die_centre - $spine_width / 2.0 }]
set spine_high [expr { $die_centre + $spine_width / 2.0 }]
set_io_pin_constraint -pin_names $south_pins -region bottom:$spine_low-$spine_high
