# ==============================================================================
# cts_prepare.tcl : take SRAM clock pins off the tree builder
# ==============================================================================

# The tree builder clocks macros on a branch of their own, well ahead of the
# registers. The SRAM clock pins are detached here and hung on the register
# tree after it is built (cts_finish.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" || ![regexp {^fakeram} [$master getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    continue
  }
  # Only the net's loads count: its driver is often a clock gate, which is
  # sequential too, and its clock pin sits above the gate on the free clock.
  set registers {}
  foreach sink [$net getITerms] {
    if { ![$sink isInputSignal] } {
      continue
    }
    set sink_master [[$sink getInst] getMaster]
    if { [$sink_master isSequential] && [$sink_master getType] != "BLOCK" } {
      lappend registers [[$sink getInst] getName]
    }
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName] $registers]
  $iterm disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held back"
