# ==============================================================================
# root_trim.tcl : buffers in series at the clock tree's root
# ==============================================================================

# CLOCK_ROOT_TRIM lists buffers put in series between the clock port and the
# tree's root buffer, beside the root buffer, which move every register's
# insertion delay up by the same amount.
set block [ord::get_db_block]
if { [info exists ::env(CLOCK_ROOT_TRIM)] && [llength $::env(CLOCK_ROOT_TRIM)] > 0 } {
  set port_net [[$block findBTerm $::env(CLOCK_ROOT_PORT)] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    error "cts: expected the tree's root buffer alone on $::env(CLOCK_ROOT_PORT), found [llength $loads] loads"
  }
  set root [lindex $loads 0]
  lassign [[$root getInst] getLocation] root_x root_y
  set feed $port_net
  set index 0
  foreach master_name $::env(CLOCK_ROOT_TRIM) {
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clkbuf_root_trim_$index"]
    $trim setLocation $root_x $root_y
    $trim setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block "clknet_root_trim_$index"]
    $trim_net setSigType CLOCK
    [$trim findITerm A] connect $feed
    [$trim findITerm Y] connect $trim_net
    set feed $trim_net
    incr index
  }
  $root disconnect
  $root connect $feed
  puts "cts: $index root trim buffers ahead of [[$root getInst] getName]"
}

