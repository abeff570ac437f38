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

# ------------------------------------------------------------------------------
# Clock gates in shift
# ------------------------------------------------------------------------------
# Synthesis ties the test pin of the gates that it infers low, so the flops
# behind them would not shift. Each such gate takes scan_en on its test pin;
# gates that the RTL places keep their own test enable.
set opened 0
set dead_ties {}
foreach inst [$block getInsts] {
  if { ![regexp {^ICGx} [[$inst getMaster] getName]] } {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if { $test_net != "NULL" } {
    set driver ""
    foreach iterm [$test_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if { ![regexp {^TIELO} $driver] } {
      continue
    }
    $test_pin disconnect
    if { [llength [$test_net getITerms]] == 1 && [llength [$test_net getBTerms]] == 0 } {
      lappend dead_ties $test_net
    }
  }
  $test_pin connect $scan_enable
  incr opened
}
foreach net [lsort -unique $dead_ties] {
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
puts "scan swap: $opened inferred clock gates opened by scan_en, [llength [lsort -unique $dead_ties]] tie cells removed"
