# ============================================================================
# calella_rmc_eco.toml : sign-off of the top after its metal-only ECO
# ============================================================================

include = ["signoff/calella_rmc_eco.limits.toml", "signoff/calella_rmc_sources.toml"]
design  = "design.json"

# The ECO changes no logic, so the synthesized netlist is the base's
[files]
synth = "build/synth/calella_rmc/synth.v"
def   = "build/calella_rmc_eco/final.def"
gds   = "build/calella_rmc_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the base's routed layout
# ----------------------------------------------------------------------------
# Where an input's hold with an ideal edge falls short, a spare buffer or
# delay cell that the base placed is wired into its path in metal. Every cell
# stays where the base put it, fill included, and a base that needs no such
# change goes through unchanged.
[frozen]
start  = "build/calella_rmc/final.def"
keep   = ["base_layers", "placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
reason = "metal-only ECO: input hold delay from spare cells on the base's routed layout"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/calella_rmc.sdc"]

[[mode]]
name    = "func_fresh"
sdc     = ["constraints/calella_rmc.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "shift"
sdc  = ["constraints/calella_rmc.sdc"]

[[mode]]
name    = "shift_fresh"
sdc     = ["constraints/calella_rmc.sdc"]
corners = ["SS", "FF"]

# ----------------------------------------------------------------------------
# Port budgets outside the specification's modes
# ----------------------------------------------------------------------------
# Shift keeps the functional budgets. The functional modes carry no scan
# data and time the scan ports like the events.
[[timing.port]]
name      = "evt_*"
modes     = ["shift", "shift_fresh"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name      = "crd_*"
modes     = ["shift", "shift_fresh"]
output_ns = [0.0, 0.385]

[[timing.port]]
name      = "rtx_*"
modes     = ["shift", "shift_fresh"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "ring_*"
modes     = ["shift", "shift_fresh"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "func_fresh"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

# Inside every slice
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Hardened slice, with one timing view a corner from its own layout
[[macro]]
name = "rmc_slice"
lef  = "build/rmc_slice/results/asap7/rmc_slice/base/rmc_slice.lef"
gds  = "build/rmc_slice/final.gds"
lib  = { slow = "build/rmc_slice/results/asap7/rmc_slice/base/rmc_slice_slow.lib", typical = "build/rmc_slice/results/asap7/rmc_slice/base/rmc_slice_typical.lib", fast = "build/rmc_slice/results/asap7/rmc_slice/base/rmc_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The reserved bits of an event are ignored, as the specification's event
# format says, so nothing reads them.
[[allow]]
what   = "unread_input"
names  = [
  "evt_data[2]", "evt_data[3]", "evt_data[4]", "evt_data[5]", "evt_data[6]",
  "evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]",
  "evt_data[12]", "evt_data[13]", "evt_data[14]", "evt_data[15]",
  "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]",
  "evt_data[31]", "evt_data[36]", "evt_data[37]", "evt_data[38]",
  "evt_data[39]",
]
reason = "reserved event fields, ignored by the specification"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "func_fresh"]
reason = "each domain's reset, released through its own synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "shift_fresh"]
reason = "test_mode bypasses the reset synchronisers, so the tester drives the resets into the registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_request*"]
reason = "ring request flag into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_regs.ring_acknowledge*"]
reason = "core acknowledge into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "request fields, held while the request flag is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_regs.response_error*", "u_ring_regs.response_data*"]
reason = "response fields, set by the edge that raises the acknowledge at the latest and held while it is high, through a core reset too, which answers a request it finds unanswered with error"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "test controls, held by case analysis in every mode"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload           = "test=workload"
from_ns            = "workload_start_ns"
to_ns              = "workload_end_ns"
# Each slice draws its 18 SRAMs and its cells at full load, as the slice's
# own sign-off run measures them at TT on the top's workload (84.33 mW in
# release 1.2's run, of which 80.56 mW in the SRAMs).
macro_mw.rmc_slice = 84.4

# Bumps: signoff/calella_rmc_sources.toml, generated from the top's grid.
