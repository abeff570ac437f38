# ==============================================================================
# fence_port_cells.tcl : port buffers and inverters into the port fences
# ==============================================================================

# Global placement keeps cells that are not in a fence out of it, so the
# inverter behind each QN and the port buffer that the flow adds later piled
# up at the inner edge of the east fence and overflowed its routing. Here,
# after global placement, every buffer and inverter between a fenced output
# register and its port joins the fence: inverters start at their register and port
# buffers beside their pin, and detailed placement legalizes them there.
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set pin_margin [expr { round(1.0 * $tech_dbu) }]

# The west fence stands at the spine end of its channel, far from its pins,
# and its port buffers must stay at the pins.
foreach { name pattern } { east_ports {^(crd_|rtx_)} } {
  set group [$block findGroup $name]
  if { $group == "NULL" } {
    error "fence $name not found"
  }
  set region [$group getRegion]
  set fence [lindex [$region getBoundaries] 0]
  set joined 0

  foreach bterm [$block getBTerms] {
    if { ![regexp $pattern [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    set port_box [$bterm getBBox]
    set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
    set port_x [expr { min(max([$port_box xMin], [$fence xMin] + $pin_margin), [$fence xMax] - $pin_margin) }]

    # Walk from the port through buffers and inverters to the register
    set chain {}
    set register ""
    set net [$bterm getNet]
    for { set depth 0 } { $depth < 4 && $net != "NULL" && $register == "" } { incr depth } {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if { [$master isSequential] && [$master getType] != "BLOCK" } {
          if { [$bterm getIoType] == "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal] } {
            set register $inst
            break
          }
          continue
        }
        if { ![regexp {^(BUF|INV)} [$master getName]] } {
          continue
        }
        if { [$bterm getIoType] == "INPUT" && $pin == "A" } {
          lappend chain $inst
          set next [[$inst findITerm Y] getNet]
        } elseif { [$bterm getIoType] == "OUTPUT" && $pin == "Y" } {
          lappend chain $inst
          set next [[$inst findITerm A] getNet]
        }
      }
      set net $next
    }
    if { $register == "" || [$register getGroup] == "NULL" || [[$register getGroup] getName] != $name } {
      continue
    }

    lassign [$register getLocation] register_x register_y
    foreach inst $chain {
      if { [$inst getGroup] != "NULL" } {
        continue
      }
      $group addInst $inst
      if { $inst == [lindex $chain 0] } {
        $inst setLocation $port_x $port_y
      } else {
        $inst setLocation $register_x $register_y
      }
      incr joined
    }
  }
  puts "$name: $joined port buffers and inverters fenced"
}
