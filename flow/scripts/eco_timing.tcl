# ==============================================================================
# eco_timing.tcl : ECO timing set up as sign-off reads it
# ==============================================================================

# One corner a session, as sign-off times it. The port budgets take the
# mean clock arrival at the port registers, and with two corners loaded
# the fast corner's hold took the slow corner's arrival (3 ps of hold).
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Constraints of the mode, with an ideal edge at the data inputs
# ------------------------------------------------------------------------------
# The SDC's BUFx2 driver stays on the clock ports only. The block's input
# hold must not rest on the chip's driver.
proc eco_read_sdc { mode ideal } {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set source [open $::env(ECO_SDC)]
  set lines [split [read $source] "\n"]
  close $source

  set sdc [file join $::env(ECO_WORK) eco_${mode}_[expr { $ideal ? "ideal" : "driven" }]_[pid].sdc]
  set copy [open $sdc w]
  foreach line $lines {
    if { $ideal && [regexp {^\s*set_driving_cell\s} $line] } {
      puts $copy "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[get_ports {clk ring_clk}\]"
      continue
    }
    puts $copy $line
  }
  close $copy
  read_sdc $sdc
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance. The platform's values
# (setRC.tcl, in kOhm there) go in as ohms before extraction.
proc eco_extract { spef } {
  set tech [ord::get_db_tech]
  foreach { layer ohms } { V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 } {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Input hold
# ------------------------------------------------------------------------------
# Worst hold path from each data input, as a list of
# {port endpoint slack_ps}
proc eco_input_hold {} {
  set found {}
  foreach port_object [all_inputs] {
    set port [get_full_name $port_object]
    if { $port in {clk ring_clk} } {
      continue
    }
    set paths [find_timing_paths -from [get_ports $port] -path_delay min \
                 -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      continue
    }
    set path [lindex $paths 0]
    lappend found [list $port [get_full_name [get_property $path endpoint]] \
                     [expr { [get_property $path slack] }]]
  }
  return $found
}
