# ============================================================================
# vt_share.tcl : share of SLVT cells among logic instances
# ============================================================================

set check_name vt_share
source [file dirname [info script]]/check_common.tcl

set level [need_env CHECK_LEVEL]
set maximum [need_env MAX_SLVT_PCT]
set block [read_layout [need_env LEVEL_DEF]]

# Count by threshold voltage suffix of the kit's cell names
set counts [dict create R 0 L 0 SL 0 SRAM 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
    fail "cell [$master getName] of [$inst getName] has no known threshold voltage"
  }
  dict incr counts $vt
}

# Report
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "$level has no logic instances"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
figure logic_instances_$level $total
figure slvt_instances_$level [dict get $counts SL]
figure slvt_share_pct_$level [format %.2f $share]

if {$share > $maximum} {
  fail [format "%s has %.2f%% SLVT instances, above %s%%" $level $share $maximum]
}
puts "PASS $check_name: $level at [format %.2f $share]% SLVT"
