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
