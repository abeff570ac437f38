# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# Reads CHECK_DEF with CHECK_LEFS and the level's CHECK_CONFIG, and exits 1
# when any target is missed.

# ------------------------------------------------------------------------------
# Targets per level
# ------------------------------------------------------------------------------
set level $::env(CHECK_LEVEL)
set targets [dict create \
  rmc_slice   {width 234.5 height 214.9 utilization {0.59 0.65} max_layer M6 clock_layers M5-M6 supply_pin_layer M6} \
  calella_rmc {width 551.1 height 442.8 utilization {0.80 0.93} max_layer M7 clock_layers M6-M7 supply_pin_layer {}}]
if { ![dict exists $targets $level] } {
  puts "FAIL unknown level $level"
  exit 1
}
set target [dict get $targets $level]
set outline_tolerance 0.02
set min_halo_x 1.0
set min_halo_y 0.54
set column_range {16.0 21.0}
set spine_range {70.0 90.0}
set max_channel 12.0
set max_chain 1000
set spare_pattern {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$}
set min_spare_share 0.008
set max_cluster_span 12.0
set hold_reach 20.0
set min_hold_spares 8

set failures 0
proc verdict { name ok detail } {
  global failures
  if { $ok } {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Design and settings
# ------------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $config

proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set width [um [$die dx]]
set height [um [$die dy]]
set width_error [expr { abs($width / [dict get $target width] - 1.0) }]
set height_error [expr { abs($height / [dict get $target height] - 1.0) }]
verdict outline [expr { $width_error <= $outline_tolerance && $height_error <= $outline_tolerance }] \
  [format "die %.2f x %.2f um, target %.0f x %.0f" $width $height \
    [dict get $target width] [dict get $target height]]

set macros {}
set cells {}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    lappend macros $inst
    set used_area [expr { $used_area + $area }]
  } elseif { ![string match "CORE_SPACER" [$master getType]] } {
    lappend cells $inst
    set used_area [expr { $used_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { $used_area / $core_area }]
lassign [dict get $target utilization] low high
verdict utilization [expr { $utilization >= $low && $utilization <= $high }] \
  [format "%.1f%% of the core, limits %.0f-%.0f%%" [expr { 100 * $utilization }] \
    [expr { 100 * $low }] [expr { 100 * $high }]]

set unplaced 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
verdict placed [expr { $unplaced == 0 }] "$unplaced of [llength $cells] cells unplaced"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Pin edge of a fakeram: west in R0 and MX, east in MY and R180
proc pin_edge { inst } {
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MX} } {
    return [list west [$box xMin]]
  }
  return [list east [$box xMax]]
}

proc boxes_overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
    || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    lappend bad_macros "[plain_name $inst] outside the core"
  }
  foreach other $macros {
    if { $other != $inst && [boxes_overlap $box [$other getBBox]] } {
      lappend bad_macros "[plain_name $inst] overlaps [plain_name $other]"
    }
  }
}
verdict macros_legal [expr { [llength $bad_macros] == 0 }] \
  "[llength $macros] macros [join [lrange $bad_macros 0 3] {, }]"

if { $level == "rmc_slice" } {
  # Upright, pin edge to a logic column, address end to the centre band
  set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set problems {}
  set rows [dict create north 0 south 0]
  set faces [dict create]
  foreach inst $macros {
    set name [plain_name $inst]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    set row [expr { ([$box yMin] + [$box yMax]) / 2 > $centre_y ? "north" : "south" }]
    dict incr rows $row
    if { $orientation ni {R0 MX MY R180} } {
      lappend problems "$name turned ($orientation)"
      continue
    }
    if { ($row == "north" && $orientation ni {MX R180}) || ($row == "south" && $orientation ni {R0 MY}) } {
      lappend problems "$name address end away from the band ($orientation)"
    }
    if { ($row == "north" && [$box yMax] < [$core yMax] - 0.5 * $dbu) \
      || ($row == "south" && [$box yMin] > [$core yMin] + 0.5 * $dbu) } {
      lappend problems "$name not on the core edge"
    }
    lassign [pin_edge $inst] side edge_x
    set nearest inf
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other == $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax] } {
        continue
      }
      if { $side == "west" && [$other_box xMax] <= $edge_x } {
        set nearest [expr { min($nearest, $edge_x - [$other_box xMax]) }]
      } elseif { $side == "east" && [$other_box xMin] >= $edge_x } {
        set nearest [expr { min($nearest, [$other_box xMin] - $edge_x) }]
      }
    }
    if { $nearest == inf } {
      set nearest [expr { $side == "west" ? $edge_x - [$core xMin] : [$core xMax] - $edge_x }]
    }
    set column [um $nearest]
    lassign $column_range column_low column_high
    if { $column < $column_low || $column > $column_high } {
      lappend problems [format "%s pin edge faces %.1f um" $name $column]
    }
    if { [regexp {bank_?\[?([01]).*(?:bitmap|macro|pair)_?\[?([0-7])\]?[^0-9]*$} $name -> bank pair] } {
      set centre [expr { $side == "west" ? $edge_x - $nearest / 2.0 : $edge_x + $nearest / 2.0 }]
      dict set faces $pair $bank $centre
    }
  }

  # Both banks of a receiver pair face one column
  foreach pair {0 1 2 3 4 5 6 7} {
    if { ![dict exists $faces $pair 0] || ![dict exists $faces $pair 1] } {
      lappend problems "pair $pair lacks a bank"
    } elseif { abs([dict get $faces $pair 0] - [dict get $faces $pair 1]) > $dbu } {
      lappend problems "pair $pair banks face different columns"
    }
  }
  verdict macro_rows [expr { [llength $macros] == 18 && [dict get $rows north] == 9 \
    && [dict get $rows south] == 9 }] \
    "[llength $macros] macros, [dict get $rows north] north, [dict get $rows south] south"
  verdict macro_orient [expr { [llength $problems] == 0 }] \
    "[llength $problems] problems [join [lrange $problems 0 3] {, }]"
}

if { $level == "calella_rmc" } {
  # Slices in two columns facing the spine; east column mirrored
  set die_centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set problems {}
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  foreach inst $macros {
    if { [[$inst getMaster] getName] != "rmc_slice" } {
      continue
    }
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if { [$box xMax] <= $die_centre_x } {
      if { $orientation ni {R0 MX} } {
        lappend problems "[plain_name $inst] west slice $orientation"
      }
      set west_edge [expr { max($west_edge, [$box xMax]) }]
    } else {
      if { $orientation ni {MY R180} } {
        lappend problems "[plain_name $inst] east slice not mirrored ($orientation)"
      }
      set east_edge [expr { min($east_edge, [$box xMin]) }]
    }
  }
  # Plain channels between the two slices of a column stay within 12 um
  foreach column {west east} {
    set boxes {}
    foreach inst $macros {
      set box [$inst getBBox]
      if { [[$inst getMaster] getName] == "rmc_slice" \
        && (([$box xMax] <= $die_centre_x) == ($column == "west")) } {
        lappend boxes $box
      }
    }
    if { [llength $boxes] != 2 } {
      lappend problems "[llength $boxes] slices in the $column column"
      continue
    }
    lassign $boxes first second
    set gap [um [expr { max([$first yMin], [$second yMin]) - min([$first yMax], [$second yMax]) }]]
    if { $gap > $max_channel } {
      lappend problems [format "%s channel %.2f um" $column $gap]
    }
  }

  set spine [um [expr { $east_edge - $west_edge }]]
  lassign $spine_range spine_low spine_high
  if { $spine < $spine_low || $spine > $spine_high } {
    lappend problems [format "spine %.1f um" $spine]
  }
  verdict macro_orient [expr { [llength $problems] == 0 }] \
    "[llength $problems] problems [join [lrange $problems 0 3] {, }]"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set halo_x [expr { [dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0.0 }]
set halo_y [expr { [dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 0.0 }]
verdict halo [expr { $halo_x >= $min_halo_x && $halo_y >= $min_halo_y }] \
  "row cut $halo_x x $halo_y um, at least $min_halo_x x $min_halo_y"

set intrusions {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $halo_x * $dbu }]
  set x2 [expr { [$box xMax] + $halo_x * $dbu }]
  set y1 [expr { [$box yMin] - $halo_y * $dbu }]
  set y2 [expr { [$box yMax] + $halo_y * $dbu }]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 \
      && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1 } {
      lappend intrusions "[plain_name $cell] near [plain_name $inst]"
    }
  }
}
verdict keepout [expr { [llength $intrusions] == 0 }] \
  "[llength $intrusions] cells inside a macro halo [join [lrange $intrusions 0 2] {, }]"

# Every SRAM pin face carries a placement blockage just beyond its halo
set bare_faces {}
set reach [expr { ($halo_x + 1.0) * $dbu }]
foreach inst $macros {
  if { ![regexp {^fakeram} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  lassign [pin_edge $inst] side edge_x
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area yMin] > [$box yMin] + $dbu || [$area yMax] < [$box yMax] - $dbu } {
      continue
    }
    if { ($side == "west" && [$area xMax] <= $edge_x && [$area xMax] >= $edge_x - $reach) \
      || ($side == "east" && [$area xMin] >= $edge_x && [$area xMin] <= $edge_x + $reach) } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend bare_faces [plain_name $inst]
  }
}
verdict pin_faces [expr { [llength $bare_faces] == 0 }] \
  "[llength $bare_faces] SRAM pin faces without a blockage [join [lrange $bare_faces 0 2] {, }]"

# Port registers inside their fences at the channel ends
if { $level == "calella_rmc" } {
  set fence_problems {}
  foreach name {west_ports east_ports} {
    set region [$block findRegion $name]
    if { $region == "NULL" } {
      lappend fence_problems "no fence $name"
      continue
    }
    set fence [lindex [$region getBoundaries] 0]
    set members 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set box [$inst getBBox]
        if { [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] \
          || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax] } {
          lappend fence_problems "[plain_name $inst] outside $name"
        }
      }
    }
    if { $members == 0 } {
      lappend fence_problems "fence $name holds no register"
    }
  }
  verdict port_fences [expr { [llength $fence_problems] == 0 }] \
    "[llength $fence_problems] problems [join [lrange $fence_problems 0 2] {, }]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_side { bterm } {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box xMin] <= [$die xMin] } {
        return west
      }
      if { [$box xMax] >= [$die xMax] } {
        return east
      }
      if { [$box yMin] <= [$die yMin] } {
        return south
      }
      if { [$box yMax] >= [$die yMax] } {
        return north
      }
    }
  }
  return none
}

proc pin_layer_number { bterm } {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getRoutingLevel]
    }
  }
  return 0
}

proc expected_side { level name } {
  if { $level == "rmc_slice" } {
    return east
  }
  if { [regexp {^(evt_|ring_|clk$|rst_n$)} $name] } {
    return west
  }
  if { [regexp {^(crd_|rtx_)} $name] } {
    return east
  }
  if { [regexp {^(scan_|test_mode$)} $name] } {
    return south
  }
  return any
}

set max_layer_number [[[$block getTech] findLayer [dict get $target max_layer]] getRoutingLevel]
set wrong_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side [pin_side $bterm]
  set expected [expected_side $level $name]
  if { $expected != "any" && $side != $expected } {
    lappend wrong_pins "$name on $side"
  } elseif { [pin_layer_number $bterm] > $max_layer_number } {
    lappend wrong_pins "$name above [dict get $target max_layer]"
  }
}
verdict pin_sides [expr { [llength $wrong_pins] == 0 && $signal_pins > 0 }] \
  "$signal_pins pins, [llength $wrong_pins] misplaced [join [lrange $wrong_pins 0 3] {, }]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set layer_problems {}
set max_layer [expr { [dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "" }]
if { $max_layer != [dict get $target max_layer] } {
  lappend layer_problems "MAX_ROUTING_LAYER '$max_layer'"
}
set clock_layers ""
if { [dict exists $settings MIN_CLK_ROUTING_LAYER] && [dict exists $settings MAX_CLK_ROUTING_LAYER] } {
  set clock_layers "[dict get $settings MIN_CLK_ROUTING_LAYER]-[dict get $settings MAX_CLK_ROUTING_LAYER]"
}
if { $clock_layers != [dict get $target clock_layers] } {
  lappend layer_problems "clock layers '$clock_layers'"
}
set supply_layer [dict get $target supply_pin_layer]
if { $supply_layer != "" } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if { [lsort -unique $layers] != $supply_layer } {
      lappend layer_problems "[$bterm getName] pins on [lsort -unique $layers]"
    }
  }
}
verdict layers [expr { [llength $layer_problems] == 0 }] \
  "signal to [dict get $target max_layer], clock [dict get $target clock_layers] [join $layer_problems {, }]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follows a shift net through buffers and inverters that repair put on it, to
# the next SI pin or to a port.
proc next_scan_flop { start } {
  set flops {}
  set ports {}
  set nets [list $start]
  set seen [dict create]
  while { [llength $nets] > 0 && [dict size $seen] < 4096 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend flops $inst
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  if { [llength $flops] > 1 } {
    return [list error "[$start getName] reaches [llength $flops] SI pins"]
  }
  if { [llength $flops] == 1 } {
    return [list flop [lindex $flops 0]]
  }
  return [list end $ports]
}

# A net held low by a tie cell
proc tied_low { net } {
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Registers that an input port reaches through buffers and inverters
proc input_registers { block pattern } {
  set registers {}
  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    set nets [list [$bterm getNet]]
    for { set depth 0 } { $depth < 16 && [llength $nets] > 0 } { incr depth } {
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
          } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}

set first_stage_pattern [dict get $settings SCAN_SYNC_FIRST_STAGE]
set chain_problems {}
set on_chain [dict create]
set chain_report {}
foreach { clock bits } [dict get $settings SCAN_CHAIN_BITS] {
  lassign [split $bits -] first_bit last_bit
  for { set bit $first_bit } { $bit <= $last_bit } { incr bit } {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
      lappend chain_problems "chain $bit has no ports"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set ended 0
    while { $length <= $max_chain + 1 } {
      lassign [next_scan_flop $net] kind item
      if { $kind == "error" } {
        lappend chain_problems "chain $bit: $item"
        break
      }
      if { $kind == "end" } {
        set ended [expr { "scan_out\[$bit\]" in $item }]
        break
      }
      incr length
      set last $item
      dict set on_chain [$item getName] $bit
      set flop_clock [clock_root [[$item findITerm CLK] getNet]]
      if { $flop_clock != $clock } {
        lappend chain_problems "chain $bit: [plain_name $item] on clock '$flop_clock'"
      }
      set net [[$item findITerm QN] getNet]
      if { $net == "NULL" } {
        break
      }
    }
    if { !$ended } {
      lappend chain_problems "chain $bit does not reach scan_out\[$bit\]"
    }
    if { $length == 0 || $length > $max_chain } {
      lappend chain_problems "chain $bit holds $length flops"
    }
    if { $last != "" && [regexp $first_stage_pattern [plain_name $last]] } {
      lappend chain_problems "chain $bit ends on synchronizer stage [plain_name $last]"
    }
    lappend chain_report "$bit:$length"
  }
}
# Spare flops stay off the chains with their clock pin tied
set off_chain {}
set spare_flops 0
foreach inst $cells {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set name [plain_name $inst]
  if { [regexp $spare_pattern $name -> cluster kind] && $kind == "flop" } {
    incr spare_flops
    if { [dict exists $on_chain [$inst getName]] } {
      lappend chain_problems "spare $name on chain [dict get $on_chain [$inst getName]]"
    } elseif { ![tied_low [[$inst findITerm CLK] getNet]] } {
      lappend chain_problems "spare $name has a clock"
    }
  } elseif { ![dict exists $on_chain [$inst getName]] } {
    lappend off_chain $name
  }
}
if { [llength $off_chain] > 0 } {
  lappend chain_problems "[llength $off_chain] scan flops on no chain ([join [lrange $off_chain 0 2] {, }])"
}
verdict scan_chains [expr { [llength $chain_problems] == 0 }] \
  "lengths [join $chain_report { }], $spare_flops spare flops [join [lrange $chain_problems 0 3] {, }]"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Spares are named spare_<cluster>_<kind>_<index>. Each level holds at
# least min_spare_share of its cells as spares, every input tied low, and
# detailed placement must leave each cluster within max_cluster_span.
set spare_kinds {inv nand nor aoi oai mux xor buf2 buf4 delay flop}
set spare_inputs_open {}
set clusters [dict create]
set kinds [dict create]
foreach inst $cells {
  if { ![regexp $spare_pattern [plain_name $inst] -> cluster kind] } {
    continue
  }
  dict lappend clusters $cluster [$inst getBBox]
  dict incr kinds $kind
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![tied_low [$iterm getNet]] } {
      lappend spare_inputs_open "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
set spare_problems {}
set spare_total 0
foreach kind [dict keys $kinds] {
  incr spare_total [dict get $kinds $kind]
}
set logic_cells 0
foreach inst $cells {
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
    incr logic_cells
  }
}
if { $spare_total < $min_spare_share * $logic_cells } {
  lappend spare_problems [format "%d spares in %d cells" $spare_total $logic_cells]
}
foreach kind $spare_kinds {
  if { ![dict exists $kinds $kind] } {
    lappend spare_problems "no spare of kind $kind"
  }
}
if { [llength $spare_inputs_open] > 0 } {
  lappend spare_problems "[llength $spare_inputs_open] spare inputs not tied low ([join [lrange $spare_inputs_open 0 2] {, }])"
}
set widest 0.0
foreach cluster [dict keys $clusters] {
  set boxes [dict get $clusters $cluster]
  set first [lindex $boxes 0]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x1 y1 x2 y2
  foreach box $boxes {
    set x1 [expr { min($x1, [$box xMin]) }]
    set y1 [expr { min($y1, [$box yMin]) }]
    set x2 [expr { max($x2, [$box xMax]) }]
    set y2 [expr { max($y2, [$box yMax]) }]
  }
  set span [um [expr { max($x2 - $x1, $y2 - $y1) }]]
  set widest [expr { max($widest, $span) }]
  if { $span > $max_cluster_span } {
    lappend spare_problems [format "cluster %s spans %.1f um" $cluster $span]
  }
}
verdict spares [expr { [llength $spare_problems] == 0 }] \
  [format "%d spares in %d clusters, widest %.1f um %s" $spare_total [dict size $clusters] $widest \
    [join [lrange $spare_problems 0 3] {, }]]

# Delay cells and buffers beside the first registers of each input port,
# for hold fixes in metal at the top
if { $level == "calella_rmc" } {
  set hold_spares {}
  foreach inst $cells {
    if { [regexp $spare_pattern [plain_name $inst] -> cluster kind] && $kind in {delay buf2 buf4} } {
      lassign [$inst getLocation] x y
      lappend hold_spares [list [expr { $kind == "delay" ? "delay" : "buffer" }] $x $y]
    }
  }
  set registers [input_registers $block {^(evt_valid|evt_data|rtx_ready|ring_in_)}]
  set short {}
  set fewest [dict create delay inf buffer inf]
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set near [dict create delay 0 buffer 0]
    foreach spare $hold_spares {
      lassign $spare kind spare_x spare_y
      if { hypot($spare_x - $x, $spare_y - $y) <= $hold_reach * $dbu } {
        dict incr near $kind
      }
    }
    foreach kind {delay buffer} {
      dict set fewest $kind [expr { min([dict get $fewest $kind], [dict get $near $kind]) }]
    }
    if { [dict get $near delay] < $min_hold_spares || [dict get $near buffer] < $min_hold_spares } {
      lappend short "[plain_name $inst] ([dict get $near delay] delay, [dict get $near buffer] buffers)"
    }
  }
  verdict hold_spares [expr { [llength $registers] > 0 && [llength $short] == 0 }] \
    "[llength $registers] input registers, at least [dict get $fewest delay] delay cells and\
      [dict get $fewest buffer] buffers within $hold_reach um [join [lrange $short 0 2] {, }]"
}

# ------------------------------------------------------------------------------
# Slice supply pins
# ------------------------------------------------------------------------------
# Every M6 supply pin of every slice must take at least one via from the
# top's M7 straps, including the mirrored slices' spine-side edge, where an
# M7 strap grazes the pin ends and gets no via.
if { $level == "calella_rmc" } {
  set via_boxes [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] } {
          continue
        }
        set via [$shape getBlockVia]
        if { $via == "NULL" } {
          set via [$shape getTechVia]
        }
        if { $via != "NULL" && [[$via getBottomLayer] getName] == "M6" } {
          dict lappend via_boxes $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set pin_count 0
  set bare_pins {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] != "rmc_slice" } {
      continue
    }
    set inst_box [$inst getBBox]
    set orientation [$inst getOrient]
    foreach net_name {VDD VSS} {
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
          if { [[$shape getTechLayer] getName] != "M6" } {
            continue
          }
          # Master to die coordinates for the upright and mirrored copies
          if { $orientation in {MY R180} } {
            set pin_x1 [expr { [$inst_box xMax] - [$shape xMax] }]
            set pin_x2 [expr { [$inst_box xMax] - [$shape xMin] }]
          } else {
            set pin_x1 [expr { [$inst_box xMin] + [$shape xMin] }]
            set pin_x2 [expr { [$inst_box xMin] + [$shape xMax] }]
          }
          if { $orientation in {MX R180} } {
            set pin_y1 [expr { [$inst_box yMax] - [$shape yMax] }]
            set pin_y2 [expr { [$inst_box yMax] - [$shape yMin] }]
          } else {
            set pin_y1 [expr { [$inst_box yMin] + [$shape yMin] }]
            set pin_y2 [expr { [$inst_box yMin] + [$shape yMax] }]
          }
          incr pin_count
          set landed 0
          foreach via [dict get $via_boxes $net_name] {
            lassign $via x1 y1 x2 y2
            if { $x1 < $pin_x2 && $x2 > $pin_x1 && $y1 < $pin_y2 && $y2 > $pin_y1 } {
              set landed 1
              break
            }
          }
          if { !$landed } {
            lappend bare_pins [format "%s %s at y %.2f" [plain_name $inst] $net_name [um $pin_y1]]
          }
        }
      }
    }
  }
  verdict slice_supply [expr { $pin_count > 0 && [llength $bare_pins] == 0 }] \
    "$pin_count M6 supply pins, [llength $bare_pins] without a via [join [lrange $bare_pins 0 2] {, }]"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if { $failures > 0 } {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
