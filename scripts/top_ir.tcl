# ============================================================================
# top_ir.tcl : static IR drop of the top with each slice's load spread
# ============================================================================
# Reads the top's final DEF with a slice LEF whose M6 supply stripes are cut
# into pieces one M7 pitch long (scripts/top_ir_inputs.py), so that a slice's
# current enters the top's grid over its whole width, at the M7 vias where
# the slice's own run is fed. The drop inside the slice is the slice's own
# run's. Fails when the worst drop of either supply is above the limit, and
# on any missing input.
#
# Environment: CHECK_LEFS, TOP_DEF, SLICE_CUT_LEF, IR_SOURCES, IR_POWER,
# IR_VOLTS, MAX_IR_PCT, IR_WORK

source [file join [file dirname [info script]] check_common.tcl]
set check_name top_ir

set volts   [need_env IR_VOLTS]
set limit   [need_env MAX_IR_PCT]
set work    [need_env IR_WORK]
set sources [need_file [need_env IR_SOURCES]]
set powers  [need_file [need_env IR_POWER]]

foreach lef [need_env CHECK_LEFS] {
  read_lef [need_file $lef]
}
read_lef [need_file [need_env SLICE_CUT_LEF]]
read_def [need_file [need_env TOP_DEF]]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------
# The platform's wire resistance per um at minimum width (kohm/um), as a
# sheet resistance, and its resistance per cut. M8 and M9 have no value in
# the platform: they take M7's sheet resistance and V8's cut.
set wire_kohm_per_um {M1 7.04175e-02 M2 4.62311e-02 M3 3.63251e-02 M4 2.03083e-02
                      M5 1.93005e-02 M6 1.18619e-02 M7 1.25311e-02}
set cut_kohm {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02
              V6 8.20e-03 V7 8.20e-03 V8 6.30e-03 V9 6.30e-03}
dict for {name value} $wire_kohm_per_um {
  set layer [$tech findLayer $name]
  set sheet [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
  $layer setResistance $sheet
  dict set sheets $name $sheet
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheets M7]
}
dict for {name value} $cut_kohm {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no cut layer $name in the technology"
  }
  $layer setResistance [expr {$value * 1000.0}]
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# The DEF escapes the brackets of instance names, and the power list does not.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set loaded 0
set channel [open $powers]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name watts
  if {![dict exists $instances $name]} {
    fail "instance $name of the power list is not in the layout"
  }
  set inst [dict get $instances $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr loaded
}
close $channel
puts "top_ir: $loaded instances loaded"

# ----------------------------------------------------------------------------
# Each supply, fed at its feed points only
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage $volts
    }
    if {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }
}

proc feed_net {block tech net_name sources dbu} {
  set net [$block findNet $net_name]
  # The block pins become plain wires, and the feed points the only pins.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  set count 0
  set channel [open $sources]
  while {[gets $channel line] >= 0} {
    lassign $line name layer x y
    if {$name ne $net_name} {
      continue
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  close $channel
  if {$count == 0} {
    fail "no feed point for $net_name"
  }
  $pin setPlacementStatus FIRM
  return $count
}

file mkdir $work
set worst 0.0
foreach net_name {VDD VSS} {
  set count [feed_net $block $tech $net_name $sources $dbu]
  puts "top_ir: $net_name fed at $count points"
  analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv \
    -enable_em -em_outfile $work/$net_name.current.csv
  # Worst drop over the instance terminals
  set channel [open $work/$net_name.voltage.csv]
  gets $channel
  set drop 0.0
  set where ""
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set this [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$this > $drop} {
      set drop $this
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $channel
  set percent [expr {100.0 * $drop / $volts}]
  figure top_ir_${net_name}_pct [format %.3f $percent]
  puts [format "top_ir: %s drops %.2f mV (%.3f %%) at %s" $net_name [expr {$drop * 1000}] $percent $where]
  set worst [expr {max($worst, $percent)}]
}

if {$worst > $limit} {
  fail [format "worst drop %.3f %% is above %.2f %%" $worst $limit]
}
puts [format "PASS top_ir: worst drop %.3f %% (at most %.2f %%)" $worst $limit]
