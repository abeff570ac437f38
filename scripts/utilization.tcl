# ============================================================================
# utilization.tcl : cell and macro area over core area
# ============================================================================

set check_name utilization
source [file dirname [info script]]/check_common.tcl

set level [need_env CHECK_LEVEL]
set minimum [need_env MIN_UTILIZATION_PCT]
set maximum [need_env MAX_UTILIZATION_PCT]
set block [read_layout [need_env LEVEL_DEF]]

# Areas in DEF units squared
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  fail "core area of $level is zero"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical_only $master] && [$master getType] ne "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report
set units [$block getDbUnitsPerMicron]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure core_area_um2_$level [format %.1f [expr {$core_area / $units / $units}]]
figure macro_area_um2_$level [format %.1f [expr {$macro_area / $units / $units}]]
figure cell_area_um2_$level [format %.1f [expr {$cell_area / $units / $units}]]
figure utilization_pct_$level [format %.2f $utilization]

if {$utilization < $minimum || $utilization > $maximum} {
  fail [format "%s at %.2f%%, outside %s%% to %s%%" $level $utilization $minimum $maximum]
}
puts "PASS $check_name: $level at [format %.2f $utilization]%"
