# ==============================================================================
# clock_slew.tcl : clock-net loads held under the clock-path slew limit
# ==============================================================================

# The SDC limits slew on clock paths to 60 ps. The tree builder puts a leaf
# buffer where there is room, which beside the spine's SRAMs can lie far
# from its loads: a BUFx12 that drives 95 um of wire to two clock gates
# gives them 61.6 ps at SS with sign-off's extraction of the routed layout,
# where the placement estimate reads 53.8 ps. Every load pin of a clock
# net whose estimated slew at SS is above CLOCK_SLEW_TARGET is therefore
# fed by buffers of its own, spread evenly from the net's driver to the
# group of such loads, one for every CLOCK_SLEW_REACH um of span and at
# least one. Loads within CLOCK_SLEW_GROUP um of each other share the
# buffers. A buffer delays every register behind it, and the port budgets
# count from the mean clock arrival, so the target is kept to the loads
# whose estimate comes near the limit: buffers on the trunk nets, which
# read 47 to 52 ps estimated and 45 to 55 ps routed, cost 84 ps of setup
# at an input port.
#
# Sourced by cts_finish.tcl with the tree built and before the repair, so
# that the repair sees the final clock arrivals.
namespace eval clock_slew {}

set clock_slew::target [expr { double($::env(CLOCK_SLEW_TARGET)) }]
set clock_slew::reach [expr { double($::env(CLOCK_SLEW_REACH)) }]
set clock_slew::group [expr { double($::env(CLOCK_SLEW_GROUP)) }]
set clock_slew::master [[ord::get_db] findMaster $::env(CLOCK_SLEW_BUFFER)]
if { $clock_slew::master == "NULL" } {
  error "clock slew: no cell $::env(CLOCK_SLEW_BUFFER)"
}

# Load pins of clock nets over the target: a list of net, iterm, slew
proc clock_slew::over_target { block } {
  set rows {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $clock_slew::target } {
        lappend rows [list $net $iterm $slew]
      }
    }
  }
  return $rows
}

# Greedy groups of iterms within the group distance of each group's first
proc clock_slew::groups { iterms dbu } {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] seed_x seed_y members
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $clock_slew::group * $dbu } {
        lset groups $index [list $seed_x $seed_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return [lmap entry $groups { lindex $entry 2 }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_slew::inserted 0
set clock_slew::index 0
estimate_parasitics -placement
set clock_slew::before [clock_slew::over_target $block]
foreach row $clock_slew::before {
  lassign $row net iterm slew
  puts [format "clock slew: %s/%s %.1f ps on %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $slew [$net getName]]
}

for { set round 0 } { $round < 3 } { incr round } {
  set rows [clock_slew::over_target $block]
  if { [llength $rows] == 0 } {
    break
  }
  set by_net [dict create]
  foreach row $rows {
    lassign $row net iterm slew
    dict lappend by_net [$net getName] $iterm
  }
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      puts "clock slew: $net_name has no cell driver and is left as it is"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach members [clock_slew::groups $iterms $dbu] {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      set load_x [expr { $sum_x / [llength $members] }]
      set load_y [expr { $sum_y / [llength $members] }]
      set span [expr { (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu) }]
      # A buffer on a short wire leaves the slew to the load's own pin, as
      # at an SRAM's clock pin, and only delays it.
      if { $span < $clock_slew::reach / 2 } {
        puts [format "clock slew: %.1f um from %s to %d loads is left as it is" $span \
                [[$driver getInst] getName] [llength $members]]
        continue
      }
      set stages [expr { max(1, int(ceil($span / $clock_slew::reach)) - 1) }]
      set feed $net
      for { set stage 1 } { $stage <= $stages } { incr stage } {
        set share [expr { double($stage) / ($stages + 1) }]
        set name "clkbuf_slew_${clock_slew::index}_$stage"
        set buffer [odb::dbInst_create $block $clock_slew::master $name]
        $buffer setLocation [expr { round($driver_x + $share * ($load_x - $driver_x)) }] \
          [expr { round($driver_y + $share * ($load_y - $driver_y)) }]
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block "clknet_slew_${clock_slew::index}_$stage"]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $buffer_net
        set feed $buffer_net
        incr clock_slew::inserted
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $feed
      }
      puts [format "clock slew: %d buffers over %.1f um from %s to %d loads" $stages $span \
              [[$driver getInst] getName] [llength $members]]
      incr clock_slew::index
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

set clock_slew::after [clock_slew::over_target $block]
foreach row $clock_slew::after {
  lassign $row net iterm slew
  puts [format "clock slew: still %s/%s %.1f ps on %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $slew [$net getName]]
}
puts [format "clock slew: %d buffers; clock-net loads over %.1f ps: %d before, %d after" \
        $clock_slew::inserted $clock_slew::target [llength $clock_slew::before] \
        [llength $clock_slew::after]]
