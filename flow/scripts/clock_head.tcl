# ==============================================================================
# clock_head.tcl : head of a clock buffer chain
# ==============================================================================

# The net at the head of a chain of clock buffers: the clock gate's output or
# the clock port's net. An SRAM must stay below the same head as before the
# tree, or its clock would no longer be gated like its registers.
proc clock_head { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    if { ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || $input == "NULL" \
           || [$input getNet] == "NULL" } {
      return [$net getName]
    }
    set net [$input getNet]
  }
  error "cts: clock buffer chain from [$net getName] is too deep"
}
