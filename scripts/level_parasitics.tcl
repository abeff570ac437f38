# ============================================================================
# level_parasitics.tcl : one level's parasitics as sign-off extracts them
# ============================================================================

set check_name level_parasitics
source [file dirname [info script]]/check_common.tcl

set level_def [need_env LEVEL_DEF]
set output [need_env LEVEL_SPEF]
set rules [need_file [need_env RCX_RULES]]
set block [read_layout $level_def]
set level [$block getName]

# Signal nets without wires
# Such a net would be written without parasitics and timed as ideal, so it
# stops the extraction here rather than in the annotation count later.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "no wires: [$net getName]"
    }
  }
}
if {$unrouted > 0} {
  fail "$unrouted signal nets of $level have no wires in $level_def"
}

# Cut resistance
# The technology LEF gives the cuts none. These are the platform's values,
# in ohms, which sign-off's extraction also takes.
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $output]
write_spef $output.[pid]

set source [open $output.[pid]]
set nets 0
while {[gets $source line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $source
if {$nets == 0} {
  file delete $output.[pid]
  fail "no net written for $level"
}
file rename -force $output.[pid] $output
figure parasitics_nets_$level $nets
puts "PASS $check_name: $level, $nets nets extracted from [file tail $level_def]"
