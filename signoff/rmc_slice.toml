# ============================================================================
# rmc_slice.toml : sign-off configuration of the slice
# ============================================================================

include = "signoff/rmc_slice.limits.toml"
design  = "designs/rmc_slice.json"

[files]
synth = "build/synth/rmc_slice/synth.v"
def   = "build/rmc_slice/final.def"
gds   = "build/rmc_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rmc_slice.sdc"]

[[mode]]
name    = "func_fresh"
sdc     = ["constraints/rmc_slice.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "shift"
sdc  = ["constraints/rmc_slice.sdc"]

[[mode]]
name    = "shift_fresh"
sdc     = ["constraints/rmc_slice.sdc"]
corners = ["SS", "FF"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Split with the top from its floorplan, as derived in the SDC
[[timing.port]]
name      = "sl_evt_*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "sl_crd_*"
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "sl_rtx_*"
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "sl_tmr_*"
output_ns = [0.0, 0.550]

[[timing.port]]
name      = "scan_*"
modes     = ["shift", "shift_fresh"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional modes carry no scan data and time the scan ports like the
# issue and results.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "func_fresh"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.550]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Instantiated around the slice by the top's testbench
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "func_fresh"]
reason = "core reset from the top, released again through the slice's own synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "shift_fresh"]
reason = "test_mode bypasses the reset synchroniser, so the tester drives the reset into the registers"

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
# Full load is the sustained part of the workload run
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Bumps of the top's array over the slice (as u_slice1 sees them), each
# feeding the M6 straps of its net under its 16 um pad. The top's own grid
# from the bumps down to these straps is judged at the top.
sources.VDD = [
  ["M6", 28.20, 17.64], ["M6", 28.20, 23.04], ["M6", 28.20, 28.44], ["M6", 28.20, 60.84],
  ["M6", 28.20, 66.24], ["M6", 28.20, 71.64], ["M6", 28.20, 104.04], ["M6", 28.20, 109.44],
  ["M6", 28.20, 114.84], ["M6", 28.20, 147.24], ["M6", 28.20, 152.64], ["M6", 28.20, 158.04],
  ["M6", 28.20, 190.44], ["M6", 28.20, 195.84], ["M6", 28.20, 201.24], ["M6", 71.40, 17.64],
  ["M6", 71.40, 23.04], ["M6", 71.40, 28.44], ["M6", 71.40, 60.84], ["M6", 71.40, 66.24],
  ["M6", 71.40, 71.64], ["M6", 71.40, 104.04], ["M6", 71.40, 109.44], ["M6", 71.40, 114.84],
  ["M6", 71.40, 147.24], ["M6", 71.40, 152.64], ["M6", 71.40, 158.04], ["M6", 71.40, 190.44],
  ["M6", 71.40, 195.84], ["M6", 71.40, 201.24], ["M6", 114.60, 17.64], ["M6", 114.60, 23.04],
  ["M6", 114.60, 28.44], ["M6", 114.60, 60.84], ["M6", 114.60, 66.24], ["M6", 114.60, 71.64],
  ["M6", 114.60, 104.04], ["M6", 114.60, 109.44], ["M6", 114.60, 114.84], ["M6", 114.60, 147.24],
  ["M6", 114.60, 152.64], ["M6", 114.60, 158.04], ["M6", 114.60, 190.44], ["M6", 114.60, 195.84],
  ["M6", 114.60, 201.24], ["M6", 157.80, 17.64], ["M6", 157.80, 23.04], ["M6", 157.80, 28.44],
  ["M6", 157.80, 60.84], ["M6", 157.80, 66.24], ["M6", 157.80, 71.64], ["M6", 157.80, 104.04],
  ["M6", 157.80, 109.44], ["M6", 157.80, 114.84], ["M6", 157.80, 147.24], ["M6", 157.80, 152.64],
  ["M6", 157.80, 158.04], ["M6", 157.80, 190.44], ["M6", 157.80, 195.84], ["M6", 157.80, 201.24],
  ["M6", 201.00, 17.64], ["M6", 201.00, 23.04], ["M6", 201.00, 28.44], ["M6", 201.00, 60.84],
  ["M6", 201.00, 66.24], ["M6", 201.00, 71.64], ["M6", 201.00, 104.04], ["M6", 201.00, 109.44],
  ["M6", 201.00, 114.84], ["M6", 201.00, 147.24], ["M6", 201.00, 152.64], ["M6", 201.00, 158.04],
  ["M6", 201.00, 190.44], ["M6", 201.00, 195.84], ["M6", 201.00, 201.24],
]
sources.VSS = [
  ["M6", 47.20, 38.85], ["M6", 47.20, 44.25], ["M6", 47.20, 49.65], ["M6", 47.20, 82.05],
  ["M6", 47.20, 87.45], ["M6", 47.20, 92.85], ["M6", 47.20, 125.25], ["M6", 47.20, 130.65],
  ["M6", 47.20, 136.05], ["M6", 47.20, 168.45], ["M6", 47.20, 173.85], ["M6", 47.20, 179.25],
  ["M6", 90.40, 38.85], ["M6", 90.40, 44.25], ["M6", 90.40, 49.65], ["M6", 90.40, 82.05],
  ["M6", 90.40, 87.45], ["M6", 90.40, 92.85], ["M6", 90.40, 125.25], ["M6", 90.40, 130.65],
  ["M6", 90.40, 136.05], ["M6", 90.40, 168.45], ["M6", 90.40, 173.85], ["M6", 90.40, 179.25],
  ["M6", 133.60, 38.85], ["M6", 133.60, 44.25], ["M6", 133.60, 49.65], ["M6", 133.60, 82.05],
  ["M6", 133.60, 87.45], ["M6", 133.60, 92.85], ["M6", 133.60, 125.25], ["M6", 133.60, 130.65],
  ["M6", 133.60, 136.05], ["M6", 133.60, 168.45], ["M6", 133.60, 173.85], ["M6", 133.60, 179.25],
  ["M6", 176.80, 38.85], ["M6", 176.80, 44.25], ["M6", 176.80, 49.65], ["M6", 176.80, 82.05],
  ["M6", 176.80, 87.45], ["M6", 176.80, 92.85], ["M6", 176.80, 125.25], ["M6", 176.80, 130.65],
  ["M6", 176.80, 136.05], ["M6", 176.80, 168.45], ["M6", 176.80, 173.85], ["M6", 176.80, 179.25],
  ["M6", 220.00, 38.85], ["M6", 220.00, 44.25], ["M6", 220.00, 49.65], ["M6", 220.00, 82.05],
  ["M6", 220.00, 87.45], ["M6", 220.00, 92.85], ["M6", 220.00, 125.25], ["M6", 220.00, 130.65],
  ["M6", 220.00, 136.05], ["M6", 220.00, 168.45], ["M6", 220.00, 173.85], ["M6", 220.00, 179.25],
]
