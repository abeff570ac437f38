# ==============================================================================
# break_layout.tcl : placed layout with broken chains and spares
# ==============================================================================

# One design flop leaves its chain: the flop after it takes its shift input
# and its own SI pin is left open. One spare input loses its tie, one spare
# leaves its cluster, and the delay cells of the port clusters go.
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Design flop off its chain
# ------------------------------------------------------------------------------
set taken ""
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set shift_in [[$inst findITerm SI] getNet]
  set shift_out [[$inst findITerm QN] getNet]
  if { $shift_in == "NULL" || $shift_out == "NULL" } {
    continue
  }
  foreach iterm [$shift_out getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      $iterm disconnect
      $iterm connect $shift_in
      [$inst findITerm SI] disconnect
      set taken [$inst getName]
      break
    }
  }
  if { $taken != "" } {
    break
  }
}
if { $taken == "" } {
  error "no chain flop drives the next SI pin directly"
}
puts "unchained $taken"

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
set untied [$block findInst spare_band0_nand_0]
if { $untied == "NULL" } {
  set untied [$block findInst spare_spine0_nand_0]
}
[$untied findITerm A] disconnect
lassign [[$block findInst spare_[lindex [split [$untied getName] _] 1]_inv_0] getLocation] x y
[$block findInst spare_[lindex [split [$untied getName] _] 1]_inv_0] setLocation [expr { $x + 30 * $dbu }] $y

set removed 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_port[0-9]+_delay_} [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "untied [$untied getName]/A, moved one inverter 30 um, removed $removed delay cells"
write_def $::env(CASE_OUTPUT)
