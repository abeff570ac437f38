# ==============================================================================
# cts_finish.tcl : SRAM clocks onto the register tree, repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM takes the leaf net, among those of the registers that shared its
# clock net, whose driver is nearest to its clock pin.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name registers
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best_net [$block findNet $net_name]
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
      set best_net $leaf
    }
  }
  $iterm connect $best_net
}

# ------------------------------------------------------------------------------
# Propagated clocks and repair
# ------------------------------------------------------------------------------
# The SDC switches to propagated clocks and tree-relative port budgets once
# the tree exists. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
