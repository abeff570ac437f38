# ==============================================================================
# io_registers.tcl : port registers fenced at the channel ends
# ==============================================================================

# Event registers stand at the west end of the west channel, credit and
# retransmit registers at the east end of the east channel, so that each
# port budget covers only a short wire to its pin.
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_length [expr { round(24.0 * $tech_dbu) }]

# ------------------------------------------------------------------------------
# Channel between the slice rows
# ------------------------------------------------------------------------------
set channel_low [$core yMin]
set channel_high [$core yMax]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rmc_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] < $centre_y } {
    set channel_low [expr { max($channel_low, [$box yMax]) }]
  } else {
    set channel_high [expr { min($channel_high, [$box yMin]) }]
  }
}

# ------------------------------------------------------------------------------
# Registers behind each port
# ------------------------------------------------------------------------------
# Follows buffers and inverters from the port to the first register: its D
# for an input, its output for an output.
proc port_registers { block pattern } {
  set registers {}
  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    set nets [list [$bterm getNet]]
    for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set pin [[$iterm getMTerm] getName]
          if { [$master isSequential] && [$master getType] != "BLOCK" } {
            lappend registers $inst
          } elseif { [regexp {^(BUF|INV)} [$master getName]] } {
            if { [$bterm getIoType] == "INPUT" && $pin == "A" } {
              lappend next [[$inst findITerm Y] getNet]
            } elseif { [$bterm getIoType] == "OUTPUT" && $pin == "Y" } {
              lappend next [[$inst findITerm A] getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------
foreach { name pattern x1 x2 } [list \
  west_ports {^evt_} [$core xMin] [expr { [$core xMin] + $fence_length }] \
  east_ports {^(crd_|rtx_)} [expr { [$core xMax] - $fence_length }] [$core xMax]] {
  set registers [port_registers $block $pattern]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $channel_low $x2 $channel_high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "$name: [llength $registers] registers fenced"
}
