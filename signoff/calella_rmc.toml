# ============================================================================
# calella_rmc.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/calella_rmc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/calella_rmc/synth.v"
def   = "build/calella_rmc/final.def"
gds   = "build/calella_rmc/final.gds"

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
reason = "response fields, held while the acknowledge is high"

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
# Each slice: 45 mW of SRAM and 25 mW of cells. The cell share is estimated
# from the synthesized slice at TT until its own workload run measures it.
[power]
workload           = "test=workload"
from_ns            = "workload_start_ns"
to_ns              = "workload_end_ns"
# Each slice draws its 18 macros (45 mW) and its cells at full load. The
# slice's own sign-off run measured 84.4 mW for both together at TT
# (runs/slice_signoff_second.rst).
macro_mw.rmc_slice = 84.4

# Bumps: a staggered array with each rail's bumps 43.2 um apart, every bump
# over an M9 strap of its net. A bump's 16 um pad is taken as three feed
# points along the strap under it.
sources.VDD = [
  ["M9", 29.28, 15.60], ["M9", 29.28, 21.60], ["M9", 29.28, 27.60], ["M9", 29.28, 58.80],
  ["M9", 29.28, 64.80], ["M9", 29.28, 70.80], ["M9", 29.28, 102.00], ["M9", 29.28, 108.00],
  ["M9", 29.28, 114.00], ["M9", 29.28, 145.20], ["M9", 29.28, 151.20], ["M9", 29.28, 157.20],
  ["M9", 29.28, 188.40], ["M9", 29.28, 194.40], ["M9", 29.28, 200.40], ["M9", 29.28, 231.60],
  ["M9", 29.28, 237.60], ["M9", 29.28, 243.60], ["M9", 29.28, 274.80], ["M9", 29.28, 280.80],
  ["M9", 29.28, 286.80], ["M9", 29.28, 318.00], ["M9", 29.28, 324.00], ["M9", 29.28, 330.00],
  ["M9", 29.28, 361.20], ["M9", 29.28, 367.20], ["M9", 29.28, 373.20], ["M9", 29.28, 404.40],
  ["M9", 29.28, 410.40], ["M9", 29.28, 416.40], ["M9", 72.48, 15.60], ["M9", 72.48, 21.60],
  ["M9", 72.48, 27.60], ["M9", 72.48, 58.80], ["M9", 72.48, 64.80], ["M9", 72.48, 70.80],
  ["M9", 72.48, 102.00], ["M9", 72.48, 108.00], ["M9", 72.48, 114.00], ["M9", 72.48, 145.20],
  ["M9", 72.48, 151.20], ["M9", 72.48, 157.20], ["M9", 72.48, 188.40], ["M9", 72.48, 194.40],
  ["M9", 72.48, 200.40], ["M9", 72.48, 231.60], ["M9", 72.48, 237.60], ["M9", 72.48, 243.60],
  ["M9", 72.48, 274.80], ["M9", 72.48, 280.80], ["M9", 72.48, 286.80], ["M9", 72.48, 318.00],
  ["M9", 72.48, 324.00], ["M9", 72.48, 330.00], ["M9", 72.48, 361.20], ["M9", 72.48, 367.20],
  ["M9", 72.48, 373.20], ["M9", 72.48, 404.40], ["M9", 72.48, 410.40], ["M9", 72.48, 416.40],
  ["M9", 115.68, 15.60], ["M9", 115.68, 21.60], ["M9", 115.68, 27.60], ["M9", 115.68, 58.80],
  ["M9", 115.68, 64.80], ["M9", 115.68, 70.80], ["M9", 115.68, 102.00], ["M9", 115.68, 108.00],
  ["M9", 115.68, 114.00], ["M9", 115.68, 145.20], ["M9", 115.68, 151.20], ["M9", 115.68, 157.20],
  ["M9", 115.68, 188.40], ["M9", 115.68, 194.40], ["M9", 115.68, 200.40], ["M9", 115.68, 231.60],
  ["M9", 115.68, 237.60], ["M9", 115.68, 243.60], ["M9", 115.68, 274.80], ["M9", 115.68, 280.80],
  ["M9", 115.68, 286.80], ["M9", 115.68, 318.00], ["M9", 115.68, 324.00], ["M9", 115.68, 330.00],
  ["M9", 115.68, 361.20], ["M9", 115.68, 367.20], ["M9", 115.68, 373.20], ["M9", 115.68, 404.40],
  ["M9", 115.68, 410.40], ["M9", 115.68, 416.40], ["M9", 158.88, 15.60], ["M9", 158.88, 21.60],
  ["M9", 158.88, 27.60], ["M9", 158.88, 58.80], ["M9", 158.88, 64.80], ["M9", 158.88, 70.80],
  ["M9", 158.88, 102.00], ["M9", 158.88, 108.00], ["M9", 158.88, 114.00], ["M9", 158.88, 145.20],
  ["M9", 158.88, 151.20], ["M9", 158.88, 157.20], ["M9", 158.88, 188.40], ["M9", 158.88, 194.40],
  ["M9", 158.88, 200.40], ["M9", 158.88, 231.60], ["M9", 158.88, 237.60], ["M9", 158.88, 243.60],
  ["M9", 158.88, 274.80], ["M9", 158.88, 280.80], ["M9", 158.88, 286.80], ["M9", 158.88, 318.00],
  ["M9", 158.88, 324.00], ["M9", 158.88, 330.00], ["M9", 158.88, 361.20], ["M9", 158.88, 367.20],
  ["M9", 158.88, 373.20], ["M9", 158.88, 404.40], ["M9", 158.88, 410.40], ["M9", 158.88, 416.40],
  ["M9", 202.08, 15.60], ["M9", 202.08, 21.60], ["M9", 202.08, 27.60], ["M9", 202.08, 58.80],
  ["M9", 202.08, 64.80], ["M9", 202.08, 70.80], ["M9", 202.08, 102.00], ["M9", 202.08, 108.00],
  ["M9", 202.08, 114.00], ["M9", 202.08, 145.20], ["M9", 202.08, 151.20], ["M9", 202.08, 157.20],
  ["M9", 202.08, 188.40], ["M9", 202.08, 194.40], ["M9", 202.08, 200.40], ["M9", 202.08, 231.60],
  ["M9", 202.08, 237.60], ["M9", 202.08, 243.60], ["M9", 202.08, 274.80], ["M9", 202.08, 280.80],
  ["M9", 202.08, 286.80], ["M9", 202.08, 318.00], ["M9", 202.08, 324.00], ["M9", 202.08, 330.00],
  ["M9", 202.08, 361.20], ["M9", 202.08, 367.20], ["M9", 202.08, 373.20], ["M9", 202.08, 404.40],
  ["M9", 202.08, 410.40], ["M9", 202.08, 416.40], ["M9", 245.28, 15.60], ["M9", 245.28, 21.60],
  ["M9", 245.28, 27.60], ["M9", 245.28, 58.80], ["M9", 245.28, 64.80], ["M9", 245.28, 70.80],
  ["M9", 245.28, 102.00], ["M9", 245.28, 108.00], ["M9", 245.28, 114.00], ["M9", 245.28, 145.20],
  ["M9", 245.28, 151.20], ["M9", 245.28, 157.20], ["M9", 245.28, 188.40], ["M9", 245.28, 194.40],
  ["M9", 245.28, 200.40], ["M9", 245.28, 231.60], ["M9", 245.28, 237.60], ["M9", 245.28, 243.60],
  ["M9", 245.28, 274.80], ["M9", 245.28, 280.80], ["M9", 245.28, 286.80], ["M9", 245.28, 318.00],
  ["M9", 245.28, 324.00], ["M9", 245.28, 330.00], ["M9", 245.28, 361.20], ["M9", 245.28, 367.20],
  ["M9", 245.28, 373.20], ["M9", 245.28, 404.40], ["M9", 245.28, 410.40], ["M9", 245.28, 416.40],
  ["M9", 288.48, 15.60], ["M9", 288.48, 21.60], ["M9", 288.48, 27.60], ["M9", 288.48, 58.80],
  ["M9", 288.48, 64.80], ["M9", 288.48, 70.80], ["M9", 288.48, 102.00], ["M9", 288.48, 108.00],
  ["M9", 288.48, 114.00], ["M9", 288.48, 145.20], ["M9", 288.48, 151.20], ["M9", 288.48, 157.20],
  ["M9", 288.48, 188.40], ["M9", 288.48, 194.40], ["M9", 288.48, 200.40], ["M9", 288.48, 231.60],
  ["M9", 288.48, 237.60], ["M9", 288.48, 243.60], ["M9", 288.48, 274.80], ["M9", 288.48, 280.80],
  ["M9", 288.48, 286.80], ["M9", 288.48, 318.00], ["M9", 288.48, 324.00], ["M9", 288.48, 330.00],
  ["M9", 288.48, 361.20], ["M9", 288.48, 367.20], ["M9", 288.48, 373.20], ["M9", 288.48, 404.40],
  ["M9", 288.48, 410.40], ["M9", 288.48, 416.40], ["M9", 331.68, 15.60], ["M9", 331.68, 21.60],
  ["M9", 331.68, 27.60], ["M9", 331.68, 58.80], ["M9", 331.68, 64.80], ["M9", 331.68, 70.80],
  ["M9", 331.68, 102.00], ["M9", 331.68, 108.00], ["M9", 331.68, 114.00], ["M9", 331.68, 145.20],
  ["M9", 331.68, 151.20], ["M9", 331.68, 157.20], ["M9", 331.68, 188.40], ["M9", 331.68, 194.40],
  ["M9", 331.68, 200.40], ["M9", 331.68, 231.60], ["M9", 331.68, 237.60], ["M9", 331.68, 243.60],
  ["M9", 331.68, 274.80], ["M9", 331.68, 280.80], ["M9", 331.68, 286.80], ["M9", 331.68, 318.00],
  ["M9", 331.68, 324.00], ["M9", 331.68, 330.00], ["M9", 331.68, 361.20], ["M9", 331.68, 367.20],
  ["M9", 331.68, 373.20], ["M9", 331.68, 404.40], ["M9", 331.68, 410.40], ["M9", 331.68, 416.40],
  ["M9", 374.88, 15.60], ["M9", 374.88, 21.60], ["M9", 374.88, 27.60], ["M9", 374.88, 58.80],
  ["M9", 374.88, 64.80], ["M9", 374.88, 70.80], ["M9", 374.88, 102.00], ["M9", 374.88, 108.00],
  ["M9", 374.88, 114.00], ["M9", 374.88, 145.20], ["M9", 374.88, 151.20], ["M9", 374.88, 157.20],
  ["M9", 374.88, 188.40], ["M9", 374.88, 194.40], ["M9", 374.88, 200.40], ["M9", 374.88, 231.60],
  ["M9", 374.88, 237.60], ["M9", 374.88, 243.60], ["M9", 374.88, 274.80], ["M9", 374.88, 280.80],
  ["M9", 374.88, 286.80], ["M9", 374.88, 318.00], ["M9", 374.88, 324.00], ["M9", 374.88, 330.00],
  ["M9", 374.88, 361.20], ["M9", 374.88, 367.20], ["M9", 374.88, 373.20], ["M9", 374.88, 404.40],
  ["M9", 374.88, 410.40], ["M9", 374.88, 416.40], ["M9", 418.08, 15.60], ["M9", 418.08, 21.60],
  ["M9", 418.08, 27.60], ["M9", 418.08, 58.80], ["M9", 418.08, 64.80], ["M9", 418.08, 70.80],
  ["M9", 418.08, 102.00], ["M9", 418.08, 108.00], ["M9", 418.08, 114.00], ["M9", 418.08, 145.20],
  ["M9", 418.08, 151.20], ["M9", 418.08, 157.20], ["M9", 418.08, 188.40], ["M9", 418.08, 194.40],
  ["M9", 418.08, 200.40], ["M9", 418.08, 231.60], ["M9", 418.08, 237.60], ["M9", 418.08, 243.60],
  ["M9", 418.08, 274.80], ["M9", 418.08, 280.80], ["M9", 418.08, 286.80], ["M9", 418.08, 318.00],
  ["M9", 418.08, 324.00], ["M9", 418.08, 330.00], ["M9", 418.08, 361.20], ["M9", 418.08, 367.20],
  ["M9", 418.08, 373.20], ["M9", 418.08, 404.40], ["M9", 418.08, 410.40], ["M9", 418.08, 416.40],
  ["M9", 461.28, 15.60], ["M9", 461.28, 21.60], ["M9", 461.28, 27.60], ["M9", 461.28, 58.80],
  ["M9", 461.28, 64.80], ["M9", 461.28, 70.80], ["M9", 461.28, 102.00], ["M9", 461.28, 108.00],
  ["M9", 461.28, 114.00], ["M9", 461.28, 145.20], ["M9", 461.28, 151.20], ["M9", 461.28, 157.20],
  ["M9", 461.28, 188.40], ["M9", 461.28, 194.40], ["M9", 461.28, 200.40], ["M9", 461.28, 231.60],
  ["M9", 461.28, 237.60], ["M9", 461.28, 243.60], ["M9", 461.28, 274.80], ["M9", 461.28, 280.80],
  ["M9", 461.28, 286.80], ["M9", 461.28, 318.00], ["M9", 461.28, 324.00], ["M9", 461.28, 330.00],
  ["M9", 461.28, 361.20], ["M9", 461.28, 367.20], ["M9", 461.28, 373.20], ["M9", 461.28, 404.40],
  ["M9", 461.28, 410.40], ["M9", 461.28, 416.40], ["M9", 504.48, 15.60], ["M9", 504.48, 21.60],
  ["M9", 504.48, 27.60], ["M9", 504.48, 58.80], ["M9", 504.48, 64.80], ["M9", 504.48, 70.80],
  ["M9", 504.48, 102.00], ["M9", 504.48, 108.00], ["M9", 504.48, 114.00], ["M9", 504.48, 145.20],
  ["M9", 504.48, 151.20], ["M9", 504.48, 157.20], ["M9", 504.48, 188.40], ["M9", 504.48, 194.40],
  ["M9", 504.48, 200.40], ["M9", 504.48, 231.60], ["M9", 504.48, 237.60], ["M9", 504.48, 243.60],
  ["M9", 504.48, 274.80], ["M9", 504.48, 280.80], ["M9", 504.48, 286.80], ["M9", 504.48, 318.00],
  ["M9", 504.48, 324.00], ["M9", 504.48, 330.00], ["M9", 504.48, 361.20], ["M9", 504.48, 367.20],
  ["M9", 504.48, 373.20], ["M9", 504.48, 404.40], ["M9", 504.48, 410.40], ["M9", 504.48, 416.40],
  ["M9", 547.68, 15.60], ["M9", 547.68, 21.60], ["M9", 547.68, 27.60], ["M9", 547.68, 58.80],
  ["M9", 547.68, 64.80], ["M9", 547.68, 70.80], ["M9", 547.68, 102.00], ["M9", 547.68, 108.00],
  ["M9", 547.68, 114.00], ["M9", 547.68, 145.20], ["M9", 547.68, 151.20], ["M9", 547.68, 157.20],
  ["M9", 547.68, 188.40], ["M9", 547.68, 194.40], ["M9", 547.68, 200.40], ["M9", 547.68, 231.60],
  ["M9", 547.68, 237.60], ["M9", 547.68, 243.60], ["M9", 547.68, 274.80], ["M9", 547.68, 280.80],
  ["M9", 547.68, 286.80], ["M9", 547.68, 318.00], ["M9", 547.68, 324.00], ["M9", 547.68, 330.00],
  ["M9", 547.68, 361.20], ["M9", 547.68, 367.20], ["M9", 547.68, 373.20], ["M9", 547.68, 404.40],
  ["M9", 547.68, 410.40], ["M9", 547.68, 416.40],
]
sources.VSS = [
  ["M9", 48.28, 37.20], ["M9", 48.28, 43.20], ["M9", 48.28, 49.20], ["M9", 48.28, 80.40],
  ["M9", 48.28, 86.40], ["M9", 48.28, 92.40], ["M9", 48.28, 123.60], ["M9", 48.28, 129.60],
  ["M9", 48.28, 135.60], ["M9", 48.28, 166.80], ["M9", 48.28, 172.80], ["M9", 48.28, 178.80],
  ["M9", 48.28, 210.00], ["M9", 48.28, 216.00], ["M9", 48.28, 222.00], ["M9", 48.28, 253.20],
  ["M9", 48.28, 259.20], ["M9", 48.28, 265.20], ["M9", 48.28, 296.40], ["M9", 48.28, 302.40],
  ["M9", 48.28, 308.40], ["M9", 48.28, 339.60], ["M9", 48.28, 345.60], ["M9", 48.28, 351.60],
  ["M9", 48.28, 382.80], ["M9", 48.28, 388.80], ["M9", 48.28, 394.80], ["M9", 48.28, 426.00],
  ["M9", 48.28, 432.00], ["M9", 48.28, 438.00], ["M9", 91.48, 37.20], ["M9", 91.48, 43.20],
  ["M9", 91.48, 49.20], ["M9", 91.48, 80.40], ["M9", 91.48, 86.40], ["M9", 91.48, 92.40],
  ["M9", 91.48, 123.60], ["M9", 91.48, 129.60], ["M9", 91.48, 135.60], ["M9", 91.48, 166.80],
  ["M9", 91.48, 172.80], ["M9", 91.48, 178.80], ["M9", 91.48, 210.00], ["M9", 91.48, 216.00],
  ["M9", 91.48, 222.00], ["M9", 91.48, 253.20], ["M9", 91.48, 259.20], ["M9", 91.48, 265.20],
  ["M9", 91.48, 296.40], ["M9", 91.48, 302.40], ["M9", 91.48, 308.40], ["M9", 91.48, 339.60],
  ["M9", 91.48, 345.60], ["M9", 91.48, 351.60], ["M9", 91.48, 382.80], ["M9", 91.48, 388.80],
  ["M9", 91.48, 394.80], ["M9", 91.48, 426.00], ["M9", 91.48, 432.00], ["M9", 91.48, 438.00],
  ["M9", 134.68, 37.20], ["M9", 134.68, 43.20], ["M9", 134.68, 49.20], ["M9", 134.68, 80.40],
  ["M9", 134.68, 86.40], ["M9", 134.68, 92.40], ["M9", 134.68, 123.60], ["M9", 134.68, 129.60],
  ["M9", 134.68, 135.60], ["M9", 134.68, 166.80], ["M9", 134.68, 172.80], ["M9", 134.68, 178.80],
  ["M9", 134.68, 210.00], ["M9", 134.68, 216.00], ["M9", 134.68, 222.00], ["M9", 134.68, 253.20],
  ["M9", 134.68, 259.20], ["M9", 134.68, 265.20], ["M9", 134.68, 296.40], ["M9", 134.68, 302.40],
  ["M9", 134.68, 308.40], ["M9", 134.68, 339.60], ["M9", 134.68, 345.60], ["M9", 134.68, 351.60],
  ["M9", 134.68, 382.80], ["M9", 134.68, 388.80], ["M9", 134.68, 394.80], ["M9", 134.68, 426.00],
  ["M9", 134.68, 432.00], ["M9", 134.68, 438.00], ["M9", 177.88, 37.20], ["M9", 177.88, 43.20],
  ["M9", 177.88, 49.20], ["M9", 177.88, 80.40], ["M9", 177.88, 86.40], ["M9", 177.88, 92.40],
  ["M9", 177.88, 123.60], ["M9", 177.88, 129.60], ["M9", 177.88, 135.60], ["M9", 177.88, 166.80],
  ["M9", 177.88, 172.80], ["M9", 177.88, 178.80], ["M9", 177.88, 210.00], ["M9", 177.88, 216.00],
  ["M9", 177.88, 222.00], ["M9", 177.88, 253.20], ["M9", 177.88, 259.20], ["M9", 177.88, 265.20],
  ["M9", 177.88, 296.40], ["M9", 177.88, 302.40], ["M9", 177.88, 308.40], ["M9", 177.88, 339.60],
  ["M9", 177.88, 345.60], ["M9", 177.88, 351.60], ["M9", 177.88, 382.80], ["M9", 177.88, 388.80],
  ["M9", 177.88, 394.80], ["M9", 177.88, 426.00], ["M9", 177.88, 432.00], ["M9", 177.88, 438.00],
  ["M9", 221.08, 37.20], ["M9", 221.08, 43.20], ["M9", 221.08, 49.20], ["M9", 221.08, 80.40],
  ["M9", 221.08, 86.40], ["M9", 221.08, 92.40], ["M9", 221.08, 123.60], ["M9", 221.08, 129.60],
  ["M9", 221.08, 135.60], ["M9", 221.08, 166.80], ["M9", 221.08, 172.80], ["M9", 221.08, 178.80],
  ["M9", 221.08, 210.00], ["M9", 221.08, 216.00], ["M9", 221.08, 222.00], ["M9", 221.08, 253.20],
  ["M9", 221.08, 259.20], ["M9", 221.08, 265.20], ["M9", 221.08, 296.40], ["M9", 221.08, 302.40],
  ["M9", 221.08, 308.40], ["M9", 221.08, 339.60], ["M9", 221.08, 345.60], ["M9", 221.08, 351.60],
  ["M9", 221.08, 382.80], ["M9", 221.08, 388.80], ["M9", 221.08, 394.80], ["M9", 221.08, 426.00],
  ["M9", 221.08, 432.00], ["M9", 221.08, 438.00], ["M9", 264.28, 37.20], ["M9", 264.28, 43.20],
  ["M9", 264.28, 49.20], ["M9", 264.28, 80.40], ["M9", 264.28, 86.40], ["M9", 264.28, 92.40],
  ["M9", 264.28, 123.60], ["M9", 264.28, 129.60], ["M9", 264.28, 135.60], ["M9", 264.28, 166.80],
  ["M9", 264.28, 172.80], ["M9", 264.28, 178.80], ["M9", 264.28, 210.00], ["M9", 264.28, 216.00],
  ["M9", 264.28, 222.00], ["M9", 264.28, 253.20], ["M9", 264.28, 259.20], ["M9", 264.28, 265.20],
  ["M9", 264.28, 296.40], ["M9", 264.28, 302.40], ["M9", 264.28, 308.40], ["M9", 264.28, 339.60],
  ["M9", 264.28, 345.60], ["M9", 264.28, 351.60], ["M9", 264.28, 382.80], ["M9", 264.28, 388.80],
  ["M9", 264.28, 394.80], ["M9", 264.28, 426.00], ["M9", 264.28, 432.00], ["M9", 264.28, 438.00],
  ["M9", 307.48, 37.20], ["M9", 307.48, 43.20], ["M9", 307.48, 49.20], ["M9", 307.48, 80.40],
  ["M9", 307.48, 86.40], ["M9", 307.48, 92.40], ["M9", 307.48, 123.60], ["M9", 307.48, 129.60],
  ["M9", 307.48, 135.60], ["M9", 307.48, 166.80], ["M9", 307.48, 172.80], ["M9", 307.48, 178.80],
  ["M9", 307.48, 210.00], ["M9", 307.48, 216.00], ["M9", 307.48, 222.00], ["M9", 307.48, 253.20],
  ["M9", 307.48, 259.20], ["M9", 307.48, 265.20], ["M9", 307.48, 296.40], ["M9", 307.48, 302.40],
  ["M9", 307.48, 308.40], ["M9", 307.48, 339.60], ["M9", 307.48, 345.60], ["M9", 307.48, 351.60],
  ["M9", 307.48, 382.80], ["M9", 307.48, 388.80], ["M9", 307.48, 394.80], ["M9", 307.48, 426.00],
  ["M9", 307.48, 432.00], ["M9", 307.48, 438.00], ["M9", 350.68, 37.20], ["M9", 350.68, 43.20],
  ["M9", 350.68, 49.20], ["M9", 350.68, 80.40], ["M9", 350.68, 86.40], ["M9", 350.68, 92.40],
  ["M9", 350.68, 123.60], ["M9", 350.68, 129.60], ["M9", 350.68, 135.60], ["M9", 350.68, 166.80],
  ["M9", 350.68, 172.80], ["M9", 350.68, 178.80], ["M9", 350.68, 210.00], ["M9", 350.68, 216.00],
  ["M9", 350.68, 222.00], ["M9", 350.68, 253.20], ["M9", 350.68, 259.20], ["M9", 350.68, 265.20],
  ["M9", 350.68, 296.40], ["M9", 350.68, 302.40], ["M9", 350.68, 308.40], ["M9", 350.68, 339.60],
  ["M9", 350.68, 345.60], ["M9", 350.68, 351.60], ["M9", 350.68, 382.80], ["M9", 350.68, 388.80],
  ["M9", 350.68, 394.80], ["M9", 350.68, 426.00], ["M9", 350.68, 432.00], ["M9", 350.68, 438.00],
  ["M9", 393.88, 37.20], ["M9", 393.88, 43.20], ["M9", 393.88, 49.20], ["M9", 393.88, 80.40],
  ["M9", 393.88, 86.40], ["M9", 393.88, 92.40], ["M9", 393.88, 123.60], ["M9", 393.88, 129.60],
  ["M9", 393.88, 135.60], ["M9", 393.88, 166.80], ["M9", 393.88, 172.80], ["M9", 393.88, 178.80],
  ["M9", 393.88, 210.00], ["M9", 393.88, 216.00], ["M9", 393.88, 222.00], ["M9", 393.88, 253.20],
  ["M9", 393.88, 259.20], ["M9", 393.88, 265.20], ["M9", 393.88, 296.40], ["M9", 393.88, 302.40],
  ["M9", 393.88, 308.40], ["M9", 393.88, 339.60], ["M9", 393.88, 345.60], ["M9", 393.88, 351.60],
  ["M9", 393.88, 382.80], ["M9", 393.88, 388.80], ["M9", 393.88, 394.80], ["M9", 393.88, 426.00],
  ["M9", 393.88, 432.00], ["M9", 393.88, 438.00], ["M9", 437.08, 37.20], ["M9", 437.08, 43.20],
  ["M9", 437.08, 49.20], ["M9", 437.08, 80.40], ["M9", 437.08, 86.40], ["M9", 437.08, 92.40],
  ["M9", 437.08, 123.60], ["M9", 437.08, 129.60], ["M9", 437.08, 135.60], ["M9", 437.08, 166.80],
  ["M9", 437.08, 172.80], ["M9", 437.08, 178.80], ["M9", 437.08, 210.00], ["M9", 437.08, 216.00],
  ["M9", 437.08, 222.00], ["M9", 437.08, 253.20], ["M9", 437.08, 259.20], ["M9", 437.08, 265.20],
  ["M9", 437.08, 296.40], ["M9", 437.08, 302.40], ["M9", 437.08, 308.40], ["M9", 437.08, 339.60],
  ["M9", 437.08, 345.60], ["M9", 437.08, 351.60], ["M9", 437.08, 382.80], ["M9", 437.08, 388.80],
  ["M9", 437.08, 394.80], ["M9", 437.08, 426.00], ["M9", 437.08, 432.00], ["M9", 437.08, 438.00],
  ["M9", 480.28, 37.20], ["M9", 480.28, 43.20], ["M9", 480.28, 49.20], ["M9", 480.28, 80.40],
  ["M9", 480.28, 86.40], ["M9", 480.28, 92.40], ["M9", 480.28, 123.60], ["M9", 480.28, 129.60],
  ["M9", 480.28, 135.60], ["M9", 480.28, 166.80], ["M9", 480.28, 172.80], ["M9", 480.28, 178.80],
  ["M9", 480.28, 210.00], ["M9", 480.28, 216.00], ["M9", 480.28, 222.00], ["M9", 480.28, 253.20],
  ["M9", 480.28, 259.20], ["M9", 480.28, 265.20], ["M9", 480.28, 296.40], ["M9", 480.28, 302.40],
  ["M9", 480.28, 308.40], ["M9", 480.28, 339.60], ["M9", 480.28, 345.60], ["M9", 480.28, 351.60],
  ["M9", 480.28, 382.80], ["M9", 480.28, 388.80], ["M9", 480.28, 394.80], ["M9", 480.28, 426.00],
  ["M9", 480.28, 432.00], ["M9", 480.28, 438.00], ["M9", 523.48, 37.20], ["M9", 523.48, 43.20],
  ["M9", 523.48, 49.20], ["M9", 523.48, 80.40], ["M9", 523.48, 86.40], ["M9", 523.48, 92.40],
  ["M9", 523.48, 123.60], ["M9", 523.48, 129.60], ["M9", 523.48, 135.60], ["M9", 523.48, 166.80],
  ["M9", 523.48, 172.80], ["M9", 523.48, 178.80], ["M9", 523.48, 210.00], ["M9", 523.48, 216.00],
  ["M9", 523.48, 222.00], ["M9", 523.48, 253.20], ["M9", 523.48, 259.20], ["M9", 523.48, 265.20],
  ["M9", 523.48, 296.40], ["M9", 523.48, 302.40], ["M9", 523.48, 308.40], ["M9", 523.48, 339.60],
  ["M9", 523.48, 345.60], ["M9", 523.48, 351.60], ["M9", 523.48, 382.80], ["M9", 523.48, 388.80],
  ["M9", 523.48, 394.80], ["M9", 523.48, 426.00], ["M9", 523.48, 432.00], ["M9", 523.48, 438.00],
  ["M9", 566.68, 37.20], ["M9", 566.68, 43.20], ["M9", 566.68, 49.20], ["M9", 566.68, 80.40],
  ["M9", 566.68, 86.40], ["M9", 566.68, 92.40], ["M9", 566.68, 123.60], ["M9", 566.68, 129.60],
  ["M9", 566.68, 135.60], ["M9", 566.68, 166.80], ["M9", 566.68, 172.80], ["M9", 566.68, 178.80],
  ["M9", 566.68, 210.00], ["M9", 566.68, 216.00], ["M9", 566.68, 222.00], ["M9", 566.68, 253.20],
  ["M9", 566.68, 259.20], ["M9", 566.68, 265.20], ["M9", 566.68, 296.40], ["M9", 566.68, 302.40],
  ["M9", 566.68, 308.40], ["M9", 566.68, 339.60], ["M9", 566.68, 345.60], ["M9", 566.68, 351.60],
  ["M9", 566.68, 382.80], ["M9", 566.68, 388.80], ["M9", 566.68, 394.80], ["M9", 566.68, 426.00],
  ["M9", 566.68, 432.00], ["M9", 566.68, 438.00],
]
