# ------------------------------------------------------------------------------
# aob.toml
# Sign-off configuration of the AOB block
# ------------------------------------------------------------------------------

include = "signoff/aob.limits.toml"
name    = "aob-$rev"
design  = "design.json"

[vars]
rev = "a0"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ---------------------------------------------------------------- test insertion
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after placement, and both test inputs are low in functional mode"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/aob.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aob.sdc"]

# ---------------------------------------------------------------- layout
[files]
synth = "build/flow/$rev/synth.v"
odb   = "build/flow/$rev/final.odb"
gds   = "build/flow/$rev/final.gds"
