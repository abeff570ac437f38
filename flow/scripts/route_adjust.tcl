# ==============================================================================
# route_adjust.tcl : global route capacity by layer
# ==============================================================================

# Lower layers lose most to cell pins, rails and the SRAM pin faces
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# ------------------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------------------
# Where LONG_NET_LAYERS is set, nets that span more than LONG_NET_SPAN um
# route on those layers, whose resistance is a third to a half of M2's and
# M3's. The top's channel and spine nets run up to 450 um.
if { [info exists ::env(LONG_NET_LAYERS)] } {
  set block [ord::get_db_block]
  set span_limit [expr { $::env(LONG_NET_SPAN) * [$block getDbUnitsPerMicron] }]
  set long_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span > $span_limit } {
      lappend long_nets [$net getName]
    }
  }
  set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]
  puts "route_adjust: [llength $long_nets] nets over $::env(LONG_NET_SPAN) um on $::env(LONG_NET_LAYERS)"
}
