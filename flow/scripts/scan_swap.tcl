# ==============================================================================
# scan_swap.tcl : replace plain flops by mux-D scan flops
# ==============================================================================

# The kit's scan flop has QN only, like DFFHQN, so the swap keeps polarity.
# The two have different pin counts, so each flop is rebuilt under its own
# name. Flops with an asynchronous reset have no scan twin and stay.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(S?L|R)$} $master_name -> size vt] } {
    if { [regexp {^DFF} $master_name] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "no scan flop SDFH${size}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops to SDFH, [llength $kept] kept"
foreach name $kept {
  puts "  not scanned: $name"
}
