# ==============================================================================
# eco_spares.tcl : find and connect spare cells
# ==============================================================================

# Each spare that can hold a path, in order of the hold it adds at FF, with
# what it costs the path's setup at SS, both in ps. The HB1xp67 figures were
# measured on the top in front of a register's D pin, the others scaled from
# the kit's Liberty. The delay cells drive a slow edge, which the register's
# setup time adds to at SS.
set ::eco_delay_cells {
  BUFx2_ASAP7_75t_R   14  30
  HB1xp67_ASAP7_75t_R 18  47
  HB2xp67_ASAP7_75t_R 26  65
  HB3xp67_ASAP7_75t_R 35  85
  HB4xp67_ASAP7_75t_R 45 105
}

# The wire to a spare adds to its cost at SS
set ::eco_wire_ps_per_um 0.3

# Setup slack at SS that a delayed path keeps, in ps
set ::eco_setup_margin 8.0

# Spares farther than this from the endpoint would add more wire than delay
set ::eco_reach_um 40.0

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------
# A spare is free while its output drives nothing
proc eco_spare_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL"
         && [llength [[$iterm getNet] getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

proc eco_pin_location { pin_name } {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "eco: pin $pin_name not found"
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Nearest free spare whose delay covers the need and whose cost leaves
# setup slack at SS. Returns an empty name where none fits.
proc eco_take_spare { endpoint need setup } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [eco_pin_location $endpoint] x y
  set reach [expr { $::eco_reach_um * $dbu }]

  foreach { master gain slow_cost } $::eco_delay_cells {
    if { $gain < $need + 1 } {
      continue
    }
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master } {
        continue
      }
      if { [$inst getName] in $::eco_taken || ![eco_spare_free $inst] } {
        continue
      }
      lassign [$inst getLocation] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $distance <= $reach && ($best eq "" || $distance < $best_distance) } {
        set best [$inst getName]
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      continue
    }
    set cost [expr { $slow_cost + $::eco_wire_ps_per_um * $best_distance / $dbu }]
    if { $cost <= $setup - $::eco_setup_margin } {
      lappend ::eco_taken $best
      return $best
    }
  }
  puts [format "eco: no spare fits %s (needs %.2f ps, setup %.2f ps at SS)" $endpoint $need $setup]
  return ""
}
set ::eco_taken {}

# ------------------------------------------------------------------------------
# Connection
# ------------------------------------------------------------------------------
# The spare's input leaves its tie net for the endpoint's net, and its output
# drives the endpoint on a new net. Returns the nets whose wires change.
proc eco_insert_before { spare_name endpoint } {
  set block [ord::get_db_block]
  set spare [$block findInst $spare_name]
  set load [$block findITerm $endpoint]
  set net [$load getNet]

  set input ""
  set output ""
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set tie [$input getNet]

  # The spare and its tie net are kept from repair, so both are opened here
  $spare setDoNotTouch 0
  set tie_kept 0
  if { $tie != "NULL" && [$tie isDoNotTouch] } {
    set tie_kept 1
    $tie setDoNotTouch 0
  }
  $input disconnect
  if { [$output getNet] != "NULL" } {
    $output disconnect
  }
  # A later round starts on a database that already holds earlier rounds' nets
  set hold_name "eco_hold_[incr ::eco_net_index]"
  while { [$block findNet $hold_name] != "NULL" } {
    set hold_name "eco_hold_[incr ::eco_net_index]"
  }
  set hold_net [odb::dbNet_create $block $hold_name]
  $load disconnect
  $input connect $net
  $output connect $hold_net
  $load connect $hold_net
  $spare setDoNotTouch 1
  if { $tie_kept } {
    $tie setDoNotTouch 1
  }

  set changed [list [$net getName] [$hold_net getName]]
  if { $tie != "NULL" } {
    lappend changed [$tie getName]
  }
  return $changed
}
set ::eco_net_index 0
