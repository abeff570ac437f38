# ==============================================================================
# rc_extraction.tcl : extraction of a routed DEF as sign-off extracts it
# ==============================================================================

# The router's own extraction gave the clock nets 7 to 8 % less capacitance
# than sign-off's. The technology LEF gives the cuts no resistance, so the
# platform's values (setRC.tcl, in kOhm there) go in as ohms first, and the
# kit's pattern rules (RCX_RULES) do the rest. Writes the SPEF to the path
# given.
proc extract_as_signoff { spef } {
  set tech [ord::get_db_tech]
  foreach { layer ohms } { V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 } {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
