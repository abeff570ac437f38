# ==============================================================================
# cts_finish.tcl : SRAM clocks onto the register tree, repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM gets clock buffers of its own, fed from the same net as the leaf
# buffer nearest to its clock pin among the leaves of the registers that
# shared its clock net, and spread evenly from that leaf to the pin, one for
# every 50 um. The SRAM is then clocked near the registers' level, and no
# leaf drives the wire to its pin: hung on a leaf net, that wire broke the
# 60 ps clock slew limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock_head: the net at the head of a chain of clock buffers
source [file join [file dirname [info script]] clock_head.tcl]

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name registers
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set feed [$block findNet $net_name]
  set best_distance inf
  set seen [dict create]
  foreach register $registers {
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    if { [dict exists $seen [$leaf getName]] } {
      continue
    }
    dict set seen [$leaf getName] 1
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set feed $leaf
      lassign [[$driver getInst] getLocation] place_x place_y
      set driver_input [[$driver getInst] findITerm A]
      if { $driver_input != "NULL" && [$driver_input getNet] != "NULL" } {
        set feed [$driver_input getNet]
      }
    }
  }
  if { [clock_head $feed] != [clock_head [$block findNet $net_name]] } {
    error "cts: $inst_name would move from [clock_head [$block findNet $net_name]] to [clock_head $feed]"
  }
  if { $best_distance == inf } {
    lassign [list [expr { round($pin_x) }] [expr { round($pin_y) }]] place_x place_y
  }

  set span [expr { abs($place_x - $pin_x) + abs($place_y - $pin_y) }]
  set stages [expr { max(1, int(ceil($span / (50.0 * $dbu)))) }]
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set share [expr { ($stage + 0.5) / $stages }]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_${index}_$stage"]
    $buffer setLocation [expr { round($place_x + $share * ($pin_x - $place_x)) }] \
      [expr { round($place_y + $share * ($pin_y - $place_y)) }]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "clknet_sram_${index}_$stage"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    set feed $sram_net
  }
  $iterm connect $feed
  incr index
}
global_connect

# ------------------------------------------------------------------------------
# Propagated clocks and repair
# ------------------------------------------------------------------------------
# The SDC switches to propagated clocks and tree-relative port budgets once
# the tree exists. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
if { [info exists ::env(CLOCK_SLEW_TARGET)] } {
  source [file join [file dirname [info script]] clock_slew.tcl]
}
repair_timing_helper
detailed_placement
check_placement -verbose
