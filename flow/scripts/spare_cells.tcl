# ==============================================================================
# spare_cells.tcl : spare gate clusters after global placement
# ==============================================================================

# Every spare is named spare_<cluster>_<kind>_<index>, and an ECO finds it
# by that name. Inputs are tied low and outputs stay open. Gates, buffers,
# delay cells and ties get dont_touch so that repair keeps off them. Spare
# flops stay free, since a dont_touch flop stops the tree builder, and their
# clock pin is tied low so that no tree takes them as a sink.
# The flow sources hooks inside a proc, so the values that the procs below
# share live in the namespace spare.
namespace eval spare {}
set spare::block [ord::get_db_block]
set spare::db [ord::get_db]
set spare::dbu [$spare::block getDbUnitsPerMicron]
set spare::core [$spare::block getCoreArea]
set block $spare::block
set dbu $spare::dbu
set core $spare::core
set level [$block getName]

# ------------------------------------------------------------------------------
# Cluster mixes
# ------------------------------------------------------------------------------
# The kit has no 2:1 mux cell: AO22x1 with a spare inverter on the select
# makes one. The delay cells are barred from repair by the platform, which
# does not matter here, since only an ECO connects them.
set spare::masters [dict create \
  inv    INVx2_ASAP7_75t_R \
  nand   NAND2x1_ASAP7_75t_R \
  nor    NOR2x1_ASAP7_75t_R \
  aoi    AOI21x1_ASAP7_75t_R \
  oai    OAI21x1_ASAP7_75t_R \
  mux    AO22x1_ASAP7_75t_R \
  xor    XOR2x1_ASAP7_75t_R \
  buf2   BUFx2_ASAP7_75t_R \
  buf4   BUFx4_ASAP7_75t_R \
  flop   SDFHx1_ASAP7_75t_R \
  tie    TIELOx1_ASAP7_75t_R]

set spare::logic_mix {inv 3 nand 2 nor 2 aoi 1 oai 1 mux 1 xor 1 buf2 2 buf4 1 delay {HB1xp67 HB4xp67} flop 2}
set spare::port_mix  {buf2 4 buf4 4 delay {HB1xp67 HB2xp67 HB3xp67 HB4xp67 HB1xp67 HB2xp67 HB3xp67 HB4xp67}}

# One tie cell feeds at most this many pins, about 30 fF of the TIELOx1's
# 46 fF limit
set spare::pins_per_tie 24

# ------------------------------------------------------------------------------
# Free points
# ------------------------------------------------------------------------------
# A cluster centre moves sideways out of any macro (with a 2 um margin) and,
# unless the cluster joins it, out of any fence.
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - 2 * $dbu }] [expr { [$box yMin] - 2 * $dbu }] \
      [expr { [$box xMax] + 2 * $dbu }] [expr { [$box yMax] + 2 * $dbu }]]
  }
}
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare::free_point { x y boxes } {
  variable core
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set moved 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
        set left [expr { $x1 - 1 }]
        set right [expr { $x2 + 1 }]
        if { ($x - $x1 < $x2 - $x && $left > [$core xMin]) || $right >= [$core xMax] } {
          set x $left
        } else {
          set x $right
        }
        set moved 1
      }
    }
    if { !$moved } {
      break
    }
  }
  return [list $x $y]
}

# ------------------------------------------------------------------------------
# Cluster building
# ------------------------------------------------------------------------------
set spare::spare_count 0
set spare::kind_counts [dict create]

proc spare::spare_inst { name master_name } {
  variable block
  variable db
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spare cells: no master $master_name"
  }
  if { [$block findInst $name] != "NULL" } {
    error "spare cells: $name exists already"
  }
  return [odb::dbInst_create $block $master $name]
}

proc spare::by_location { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { $ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : $ay > $by) }]
}

proc spare::row_orient { y } {
  variable block
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      return [$row getOrient]
    }
  }
  return R0
}

# Places the cells row by row from the centre, up to 5 um a row
proc spare::build_cluster { cluster mix x y group } {
  variable block
  variable dbu
  variable core
  variable masters
  variable pins_per_tie
  variable spare_count
  variable kind_counts

  set cells {}
  foreach { kind amount } $mix {
    if { $kind == "delay" } {
      set index 0
      foreach cell $amount {
        lappend cells [list $kind $index ${cell}_ASAP7_75t_R]
        incr index
      }
    } else {
      for { set index 0 } { $index < $amount } { incr index } {
        lappend cells [list $kind $index [dict get $masters $kind]]
      }
    }
  }

  # Row of the centre
  set row_found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax] } {
      set row_found $row
      break
    }
  }
  if { $row_found == "" } {
    error "spare cells: cluster $cluster at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] is on no row"
  }
  set row_height [[$row_found getSite] getHeight]
  set site_width [[$row_found getSite] getWidth]
  set row_length [expr { 5 * $dbu }]
  set start_x [expr { $x - $row_length / 2 }]
  set place_x $start_x
  set place_y [[$row_found getBBox] yMin]

  set tied_pins {}
  set created {}
  foreach cell $cells {
    lassign $cell kind index master_name
    set inst [spare_inst "spare_${cluster}_${kind}_$index" $master_name]
    set width [[$inst getMaster] getWidth]
    if { $place_x + $width > $start_x + $row_length } {
      set place_x $start_x
      set place_y [expr { $place_y + $row_height }]
    }
    set snapped [expr { [$core xMin] + (($place_x - [$core xMin]) / $site_width) * $site_width }]
    $inst setOrient [row_orient $place_y]
    $inst setLocation $snapped $place_y
    $inst setPlacementStatus PLACED
    set place_x [expr { $place_x + $width }]
    if { $group != "NULL" } {
      $group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend tied_pins $iterm
      }
    }
    lappend created $inst
    dict incr kind_counts $kind
    incr spare_count
  }

  # Tie cells, each at the start of its share of the pins
  set ties [expr { ([llength $tied_pins] + $pins_per_tie - 1) / $pins_per_tie }]
  for { set tie_index 0 } { $tie_index < $ties } { incr tie_index } {
    set tie [spare_inst "spare_${cluster}_tie_$tie_index" [dict get $masters tie]]
    set first [lindex $tied_pins [expr { $tie_index * $pins_per_tie }]]
    lassign [[$first getInst] getLocation] tie_x tie_y
    $tie setOrient [[$first getInst] getOrient]
    $tie setLocation $tie_x $tie_y
    $tie setPlacementStatus PLACED
    if { $group != "NULL" } {
      $group addInst $tie
    }
    set net [odb::dbNet_create $block "spare_${cluster}_low_$tie_index"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $tied_pins [expr { $tie_index * $pins_per_tie }] \
                     [expr { ($tie_index + 1) * $pins_per_tie - 1 }]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend created $tie
    dict incr kind_counts tie
    incr spare_count
  }

  # dont_touch only once connected, since it bars new connections
  foreach inst $created {
    if { ![string match *_flop_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare cluster %-10s %2d cells, %d ties at %.1f %.1f" $cluster [expr { [llength $created] - $ties }] $ties \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# ------------------------------------------------------------------------------
# Slice: centre band and logic columns
# ------------------------------------------------------------------------------
if { $level == "rmc_slice" } {
  set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set band_low [$core yMin]
  set band_high [$core yMax]
  set rows [dict create north {} south {}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    if { ([$box yMin] + [$box yMax]) / 2 > $centre_y } {
      set band_high [expr { min($band_high, [$box yMin]) }]
      dict lappend rows north [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
      set band_low [expr { max($band_low, [$box yMax]) }]
      dict lappend rows south [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }

  # Twelve clusters in two lines along the band
  set band_width [expr { [$core xMax] - [$core xMin] }]
  set cluster 0
  foreach fraction {0.33 0.67} {
    set y [expr { round($band_low + $fraction * ($band_high - $band_low)) }]
    for { set step 0 } { $step < 6 } { incr step } {
      set x [expr { round([$core xMin] + ($step + 0.5) * $band_width / 6.0) }]
      spare::build_cluster band$cluster $spare::logic_mix $x $y NULL
      incr cluster
    }
  }

  # One cluster in the middle of each logic column between macros
  set cluster 0
  foreach side {north south} {
    set boxes [lsort -integer -index 0 [dict get $rows $side]]
    set edge [$core xMin]
    foreach box [concat $boxes [list [list [$core xMax] [$core xMax] 0 0]]] {
      lassign $box x1 x2 y1 y2
      if { $x1 - $edge >= 8 * $dbu } {
        set y [expr { $side == "north" ? ($band_high + [$core yMax]) / 2 : ([$core yMin] + $band_low) / 2 }]
        spare::build_cluster column$cluster $spare::logic_mix [expr { ($edge + $x1) / 2 }] $y NULL
        incr cluster
      }
      set edge [expr { max($edge, $x2) }]
    }
  }
}

# ------------------------------------------------------------------------------
# Top: port registers, output units and spine
# ------------------------------------------------------------------------------
if { $level == "calella_rmc" } {
  # First registers of each input data port and last registers of each
  # output, through buffers and inverters
  proc spare::port_registers { block pattern } {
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
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if { [$master isSequential] && [$master getType] != "BLOCK" } {
              lappend registers $inst
            } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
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

  # Port clusters: each register more than 12 um from every earlier seed
  # starts a cluster, and the cluster stands at the centre of the registers
  # that joined it. Every port register then has its delay cells within
  # about 20 um. A cluster whose registers are fenced joins their fence.
  set reach [expr { 12.0 * $dbu }]
  set registers [spare::port_registers $block {^(evt_valid|evt_data|rtx_ready|ring_in_|crd_|rtx_valid|rtx_data)}]
  set seeds {}
  set members [dict create]
  foreach inst [lsort -command spare::by_location $registers] {
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    set group_name [expr { $group == "NULL" ? "" : [$group getName] }]
    set joined -1
    set index 0
    foreach seed $seeds {
      lassign $seed seed_x seed_y seed_group
      if { $seed_group == $group_name && hypot($x - $seed_x, $y - $seed_y) <= $reach } {
        set joined $index
        break
      }
      incr index
    }
    if { $joined < 0 } {
      set joined [llength $seeds]
      lappend seeds [list $x $y $group_name]
    }
    dict lappend members $joined [list $x $y]
  }
  for { set cluster 0 } { $cluster < [llength $seeds] } { incr cluster } {
    set points [dict get $members $cluster]
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $points] }]
    set y [expr { $sum_y / [llength $points] }]
    set group_name [lindex $seeds $cluster 2]
    if { $group_name == "" } {
      lassign [spare::free_point $x $y [concat $keepouts $fence_boxes]] x y
      spare::build_cluster port$cluster $spare::port_mix $x $y NULL
    } else {
      lassign [spare::free_point $x $y $keepouts] x y
      spare::build_cluster port$cluster $spare::port_mix $x $y [$block findGroup $group_name]
    }
  }

  # Beside each output unit, at the centre of its cells
  set units [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [[$inst getMaster] getType] == "BLOCK" || [$inst getGroup] != "NULL" } {
      continue
    }
    if { [regexp {^u_credit_merge\.} $name] } {
      set unit merge
    } elseif { [regexp {([0-3])\]?\.u_queue\.} $name -> index] } {
      set unit queue$index
    } elseif { [regexp {^u_rtx_output\.} $name] } {
      set unit output
    } else {
      continue
    }
    dict lappend units $unit [$inst getLocation]
  }
  if { [dict size $units] != 6 } {
    error "spare cells: expected the credit merge, four queues and the retransmit output, found [dict keys $units]"
  }
  foreach unit [lsort [dict keys $units]] {
    set sum_x 0
    set sum_y 0
    foreach point [dict get $units $unit] {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [dict get $units $unit]]
    lassign [spare::free_point [expr { $sum_x / $count }] [expr { $sum_y / $count }] [concat $keepouts $fence_boxes]] x y
    spare::build_cluster $unit $spare::logic_mix $x $y NULL
  }

  # Spine between the slice columns, two lines of two
  set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set spine_low [$core xMin]
  set spine_high [$core xMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "rmc_slice" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] < $centre_x } {
      set spine_low [expr { max($spine_low, [$box xMax]) }]
    } else {
      set spine_high [expr { min($spine_high, [$box xMin]) }]
    }
  }
  set height [expr { [$core yMax] - [$core yMin] }]
  set cluster 0
  foreach fraction {0.25 0.75} {
    set x [expr { round($spine_low + $fraction * ($spine_high - $spine_low)) }]
    foreach level_fraction {0.25 0.75} {
      set y [expr { round([$core yMin] + $level_fraction * $height) }]
      lassign [spare::free_point $x $y [concat $keepouts $fence_boxes]] x_free y_free
      spare::build_cluster spine$cluster $spare::logic_mix $x_free $y_free NULL
      incr cluster
    }
  }
}

set summary {}
foreach kind [lsort [dict keys $spare::kind_counts]] {
  lappend summary "$kind [dict get $spare::kind_counts $kind]"
}
puts "spare cells: $spare::spare_count in $level ([join $summary {, }])"
