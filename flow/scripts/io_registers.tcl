# ==============================================================================
# io_registers.tcl : port registers fenced at the channel ends
# ==============================================================================

# Event registers stand at the spine end of the west channel. From there the
# 340 ps input budget leaves about 490 ps for the channel wire, and every
# slice issue pin is a short wire away. Credit and retransmit registers stand
# at the east end of the east channel, since retransmit requests have only
# about 360 ps from register to port. The east fence is the shorter: its
# registers gather at the fence edge that faces their logic, and at 24 and
# 40 um the port buffers and repeaters of the 130 port wires then crowded
# that edge too.
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_length [expr { round(24.0 * $tech_dbu) }]
set east_fence_length [expr { round(16.0 * $tech_dbu) }]

# ------------------------------------------------------------------------------
# Channel between the slice rows
# ------------------------------------------------------------------------------
set channel_low [$core yMin]
set channel_high [$core yMax]
set spine_low [$core xMin]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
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
  if { [$box xMax] < $centre_x } {
    set spine_low [expr { max($spine_low, [$box xMax]) }]
  }
}

# The west fence reaches into the spine and above and below the channel
# mouth, where the issue selects stand.
set spine_reach [expr { round(16.0 * $tech_dbu) }]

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

# Registers that an input reaches through a few gates of any kind
proc gated_registers { block name depth } {
  set registers {}
  set nets [list [[$block findBTerm $name] getNet]]
  for { set level 0 } { $level < $depth && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] && [$master getType] != "BLOCK" } {
          lappend registers $inst
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------
foreach { name pattern x1 x2 y1 y2 } [list \
  west_ports {^evt_} [expr { $spine_low - $fence_length }] [expr { $spine_low + $spine_reach }] \
    [expr { $channel_low - $spine_reach }] [expr { $channel_high + $spine_reach }] \
  east_ports {^(crd_|rtx_)} [expr { [$core xMax] - $east_fence_length }] [$core xMax] \
    $channel_low $channel_high] {
  set registers [port_registers $block $pattern]

  # rtx_ready enables the output and skid registers directly, with about
  # 360 ps from the port, so those registers join the east fence.
  if { $name == "east_ports" } {
    set registers [lsort -unique [concat $registers [gated_registers $block rtx_ready 4]]]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "$name: [llength $registers] registers fenced"
}
