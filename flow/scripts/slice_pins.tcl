# ==============================================================================
# slice_pins.tcl : rmc_slice pins on the spine-facing edge
# ==============================================================================

# The slice faces the top's spine with its east edge. Mirrored copies in the
# east column of the top turn this edge west.
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr { [$die dy] / double($tech_dbu) }]

# ------------------------------------------------------------------------------
# Interface and test pins
# ------------------------------------------------------------------------------
# Kept to the middle 60% of the edge, beside the centre band and the
# columns of the two sequence macros.
set interface_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getName] == "clk" } {
    continue
  }
  lappend interface_pins [$bterm getName]
}
set edge_low  [expr { 0.2 * $die_height }]
set edge_high [expr { 0.8 * $die_height }]
set_io_pin_constraint -pin_names $interface_pins -region right:$edge_low-$edge_high

# ------------------------------------------------------------------------------
# Clock pin
# ------------------------------------------------------------------------------
# Mid-edge beside the root gate, and on M6 so that the clock enters on a
# trunk layer. Fixed here, place_pins leaves it.
set die_width [expr { [$die dx] / double($tech_dbu) }]
place_pin -pin_name clk -layer M6 -location [list $die_width [expr { 0.5 * $die_height }]] \
  -pin_size {0.128 0.032} -force_to_die_boundary
