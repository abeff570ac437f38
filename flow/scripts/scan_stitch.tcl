# ==============================================================================
# scan_stitch.tcl : scan chains by location, one clock per chain
# ==============================================================================

# SCAN_CHAIN_BITS lists, for each clock port, the scan_in/scan_out bits that
# its chains take (for example "clk 32-38 ring_clk 39-39").
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_CHAIN_LENGTH)
set first_stage_pattern $::env(SCAN_SYNC_FIRST_STAGE)

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# Walks from the clock pin back through buffers, inverters and clock gates to
# the clock port.
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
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

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if { $clock == "" } {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend flops_by_clock $clock $inst
}

# ------------------------------------------------------------------------------
# Location order
# ------------------------------------------------------------------------------
# Serpentine over bands of 5.4 um, so each chain covers one strip of the core.
set band [expr { round(5.4 * $tech_dbu) }]
proc serpentine_key { inst band } {
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  return [list $row $x]
}

proc compare_keys { a b } {
  foreach u $a v $b {
    if { $u < $v } {
      return -1
    }
    if { $u > $v } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------------------
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low, and synthesis drives each such port from
# a buffer on a shared tie net, which the floorplan's tie repair splits into
# one tie cell a buffer. Once the port leaves it, the old net, its buffer and
# the tie cell behind that buffer drive nothing and are removed.
proc remove_dead_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if { ![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]] } {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

proc drive_scan_out { block name net } {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if { $old_net != "NULL" } {
    $bterm disconnect
    remove_dead_net $old_net
  }
  $bterm connect $net
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
foreach { clock bits } $::env(SCAN_CHAIN_BITS) {
  lassign [split $bits -] first_bit last_bit
  set chains [expr { $last_bit - $first_bit + 1 }]
  if { ![dict exists $flops_by_clock $clock] } {
    error "no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock

  set keyed {}
  foreach inst $flops {
    lappend keyed [list [serpentine_key $inst $band] $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_keys -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }

  set count [llength $ordered]
  set length [expr { int(ceil($count / double($chains))) }]
  if { $length > $max_length } {
    error "clock $clock: $count flops need chains of $length, above $max_length"
  }

  for { set chain 0 } { $chain < $chains } { incr chain } {
    set bit [expr { $first_bit + $chain }]
    set members [lrange $ordered [expr { $chain * $length }] \
      [expr { ($chain + 1) * $length - 1 }]]
    if { [llength $members] == 0 } {
      continue
    }

    # A chain must not end on a synchronizer's first stage: the shift path
    # to scan_out would start at a flop that the crossing check expects to
    # go metastable.
    set last [expr { [llength $members] - 1 }]
    for { set k $last } { $k >= 0 } { incr k -1 } {
      if { ![regexp $first_stage_pattern [[lindex $members $k] getName]] } {
        break
      }
    }
    if { $k < 0 } {
      error "chain $bit holds only synchronizer first stages"
    }
    if { $k != $last } {
      set swap [lindex $members $k]
      lset members $k [lindex $members $last]
      lset members $last $swap
    }

    set net [port_net $block "scan_in\[$bit\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    drive_scan_out $block "scan_out\[$bit\]" $net
    puts "scan chain $bit: clock $clock, [llength $members] flops"
  }
}

if { [dict size $flops_by_clock] > 0 } {
  error "scan flops on clocks without chain bits: [dict keys $flops_by_clock]"
}
