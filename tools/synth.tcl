# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC RTL_FILES..

lassign $argv level out_dir sdc_file
set sources [lrange $argv 3 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list {LVT RVT SLVT}
if {[info exists ::env(SYNTH_VT)]} {
  set vt_list $::env(SYNTH_VT)
}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner of every flavour. The first library sets the units (ps, fF),
# so the macros, whose views are in ns and pF, come last.
foreach vt $vt_list {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}

set macros [dict create \
  rmc_slice   {fakeram_256x128} \
  calella_rmc {fakeram_256x64 fakeram7_2048x39}]
set blackboxes [dict create \
  rmc_slice   {} \
  calella_rmc {rmc_slice}]
foreach macro [dict get $macros $level] {
  read_liberty $lib_dir/$macro.lib
}

# The platform's weak cells stay barred. Scan flops are swapped in after the
# floorplan, and DFFHQx4 has no scan twin, so flops map to DFFHQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the sign-off register
# match and the equivalence check find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set resets [dict create \
  rmc_slice   {rst_n} \
  calella_rmc {rst_n ring_rst_n}]
set_reset_inputs [dict get $resets $level]

# A gate for fewer than 32 bits costs more in clock tree and skew than the
# power it saves.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
set read_options [list -top $level -ignore_assertions]
foreach box [dict get $blackboxes $level] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
# The constraints time the resets as plain inputs here, see the SDC
set sdc_for_synthesis 1
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_results -power > $out_dir/power.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_results
