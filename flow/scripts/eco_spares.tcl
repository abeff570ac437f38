# ==============================================================================
# eco_spares.tcl : find and connect spare cells
# ==============================================================================

# Each spare that can hold a path, smallest first: its delay at FF with a
# light load (the kit's Liberty, smallest table entry), and what it may cost
# a path at SS with its wire. A trial on the top cost an HB1xp67 43 ps at
# SS in front of a clock gate's enable, 40 um away, for 20 ps of hold at FF.
set ::eco_delay_cells {
  HB1xp67_ASAP7_75t_R 12 45
  BUFx2_ASAP7_75t_R   13 40
  HB2xp67_ASAP7_75t_R 19 60
  HB3xp67_ASAP7_75t_R 26 80
  HB4xp67_ASAP7_75t_R 34 100
}

# Setup slack at SS that a delayed path keeps, in ps, for the new wire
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

# Nearest free spare whose delay covers the need and leaves setup slack at
# SS. Returns an empty name where none fits.
proc eco_take_spare { endpoint need setup } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [eco_pin_location $endpoint] x y
  set reach [expr { $::eco_reach_um * $dbu }]

  set wanted ""
  foreach { master fast_delay slow_delay } $::eco_delay_cells {
    if { $fast_delay >= $need + 2 && $slow_delay <= $setup - $::eco_setup_margin } {
      set wanted $master
      break
    }
  }
  if { $wanted eq "" } {
    puts "eco: no delay cell fits $endpoint (needs $need ps, setup $setup ps at SS)"
    return ""
  }

  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $wanted } {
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
  if { $best ne "" } {
    lappend ::eco_taken $best
  }
  return $best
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

  $spare setDoNotTouch 0
  $input disconnect
  if { [$output getNet] != "NULL" } {
    $output disconnect
  }
  set hold_net [odb::dbNet_create $block "eco_hold_[incr ::eco_net_index]"]
  $load disconnect
  $input connect $net
  $output connect $hold_net
  $load connect $hold_net
  $spare setDoNotTouch 1

  set changed [list [$net getName] [$hold_net getName]]
  if { $tie != "NULL" } {
    lappend changed [$tie getName]
  }
  return $changed
}
set ::eco_net_index 0
