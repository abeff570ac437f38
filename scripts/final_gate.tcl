# ============================================================================
# final_gate.tcl : unrouted nets, open supplies and macro legality
# ============================================================================
# Reads GATE_LEFS and GATE_DEF, prints FIGURE lines for flow_gate.py.

foreach lef $::env(GATE_LEFS) {
  read_lef $lef
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unrouted signal nets
# ----------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net [$net getName]"
    }
  }
}
puts "FIGURE unrouted_nets $unrouted"

# ----------------------------------------------------------------------------
# Supply pins left open
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "open supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "FIGURE open_supply_pins $open_supplies"

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set illegal 0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {$status ni {FIRM LOCKED COVER} || !$inside} {
    incr illegal
    puts "illegal macro $name status $status inside $inside"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr illegal
      puts "overlapping macros $name $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "FIGURE macros [llength $boxes]"
puts "FIGURE illegal_macros $illegal"
puts "GATE READ COMPLETE"
