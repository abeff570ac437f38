# ==============================================================================
# port_buffers.tcl : keep every input port behind its buffer
# ==============================================================================

# Sign-off wants a buffer between each signal port and the logic. Timing
# repair after global routing removed the buffer behind rtx_ready, whose
# setup paths are short of slack, and tied the port to two gates. Each input
# port's buffer, the one load of its net, is kept from repair here. Output
# port buffers stay free to be sized, since the output budgets need that and
# repair has kept them.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if { [$bterm getIoType] == "INPUT" && [$iterm isInputSignal] } {
      lappend cells [$iterm getInst]
    }
  }
  if { [llength $cells] == 1 && [regexp {^BUF} [[[lindex $cells 0] getMaster] getName]] } {
    [lindex $cells 0] setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept kept from repair"
