# ============================================================================
# rmc_slice.toml : sign-off configuration of the slice
# ============================================================================

include = ["signoff/rmc_slice.limits.toml", "signoff/rmc_slice_sources.toml"]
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

# Feed points: the top grid's vias onto the slice's M6 pins, in
# signoff/rmc_slice_sources.toml (generated from the top's floorplan).
