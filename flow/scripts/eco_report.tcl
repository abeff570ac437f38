# ==============================================================================
# eco_report.tcl : slack of the ECO layout at one corner
# ==============================================================================

source $::env(FLOW_SCRIPTS)/eco_timing.tcl

read_db $::env(ECO_REPORT_ODB)
eco_extract $::env(ECO_WORK)/eco_report_$::env(ECO_CORNER).spef
eco_read_sdc func $::env(ECO_IDEAL)

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco report %s ideal=%s: setup %.2f ps, hold %.2f ps" \
        $::env(ECO_CORNER) $::env(ECO_IDEAL) $setup $hold]

# ------------------------------------------------------------------------------
# Paths through the spares that the ECO used
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { ![string match eco_hold_* [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [$iterm getName]]
    foreach delay { max min } {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
      if { $path eq "" } {
        error "eco report: no $delay path to [$iterm getName]"
      }
      puts [format "eco report %s %s: %-44s %7.2f ps from %s" $::env(ECO_CORNER) $delay \
              [$iterm getName] [get_property $path slack] \
              [get_full_name [get_property $path startpoint]]]
    }
  }
}

# ------------------------------------------------------------------------------
# Setup slack at each endpoint of an input path, for the ECO's choice
# ------------------------------------------------------------------------------
# A delay in front of the endpoint delays every path into it, so the slack
# is the endpoint's worst from any startpoint.
if { $::env(ECO_WRITE_SETUP) } {
  set endpoints {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set out [open $::env(ECO_SETUP_FILE) w]
  foreach endpoint [lsort -unique $endpoints] {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1] 0]
    if { $path eq "" } {
      continue
    }
    puts $out [format "%s %.2f" $endpoint [get_property $path slack]]
  }
  close $out
}

if { $setup < 0 || $hold < 0 } {
  error "eco report: negative slack at $::env(ECO_CORNER)"
}
