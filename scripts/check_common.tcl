# ============================================================================
# check_common.tcl : shared steps of the sign-off scripts
# ============================================================================

# Verdict lines
proc fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

# Inputs
proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  return $path
}

# Kit and macro libraries of one corner (SS, TT or FF). With a folder
# given, the register libraries are read from copies written there without
# the condition on the clock gates' clock arc. With scan_en held high the
# timer passes no clock through a gate that carries it, and every register
# behind a clock gate went untimed in the shift modes.
proc read_kit_libraries {corner {copies ""}} {
  if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
  }
  set library_dir [need_env FLOW_HOME]/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] family date
      set name asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib
      if {[file exists $library_dir/$name.gz]} {
        set name $name.gz
      }
      set library [need_file $library_dir/$name]
      if {$family eq "SEQ" && $copies ne ""} {
        set library [ungated_copy $library $copies]
      }
      read_liberty $library
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
    read_liberty [need_file $library_dir/$macro.lib]
  }
}

# Copy of a register library whose clock gates pass the clock unconditionally
proc ungated_copy {library folder} {
  set input [open $library]
  set text [read $input]
  close $input
  set removed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
                 $text {\1} text]
  if {$removed == 0} {
    fail "no clock gate condition in $library"
  }

  # Scenes run side by side, so each writes its own file and renames it.
  file mkdir $folder
  set copy [file join $folder [file tail $library]]
  set output [open $copy.[pid] w]
  puts -nonewline $output $text
  close $output
  file rename -force $copy.[pid] $copy
  return $copy
}

# Top and slice netlists linked as one design
proc read_flat_design {} {
  read_verilog [need_file [need_env TOP_NETLIST]]
  read_verilog [need_file [need_env SLICE_NETLIST]]
  link_design calella_rmc
  set slices [get_cells -quiet u_slice*]
  if {[llength $slices] != 4} {
    fail "expected four slice instances, found [llength $slices]"
  }
  foreach slice $slices {
    if {[get_property $slice ref_name] ne "rmc_slice"} {
      fail "[get_full_name $slice] is not an rmc_slice"
    }
  }
  return $slices
}

# Parasitics of the top and of every slice copy
proc read_flat_parasitics {slices} {
  read_spef [need_file [need_env TOP_SPEF]]
  set slice_spef [need_file [need_env SLICE_SPEF]]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}

# Technology, kit and macro LEF, then one level's DEF
proc read_layout {def} {
  set lef_dir [need_env FLOW_HOME]/platforms/asap7/lef
  read_lef [need_file $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [need_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
    read_lef [need_file $lef_dir/$macro.lef]
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef [need_file $lef]
    }
  }
  read_def [need_file $def]
  set block [[[ord::get_db] getChip] getBlock]
  if {[llength [$block getInsts]] == 0} {
    fail "$def holds no instances"
  }
  return $block
}

# Fill, decap and tap cells carry no logic
proc is_physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Ports that are the source of a clock
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Worst hold path from each data input, as {port {slack endpoint}}. Each
# port is searched alone, so that a port whose endpoints are also reached
# from a worse port still shows. Ports under case analysis or a hold
# exception have no path and are left out.
proc input_hold_paths {} {
  set clocks [clock_ports]
  set found [dict create]
  foreach input [all_inputs] {
    set port [get_full_name $input]
    if {$port in $clocks} {
      continue
    }
    set paths [find_timing_paths -from $input -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      fail "cannot read the hold slack from $port"
    }
    dict set found $port [list $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
  return $found
}

# Worst slack of each bus (or single port), as {bus slack}
proc worst_by_bus {port_paths} {
  set worst [dict create]
  dict for {port path} $port_paths {
    set slack [lindex $path 0]
    regsub {\[\d+\]$} $port {} bus
    if {![dict exists $worst $bus] || $slack < [dict get $worst $bus]} {
      dict set worst $bus $slack
    }
  }
  return $worst
}
