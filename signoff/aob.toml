# ------------------------------------------------------------------------------
# aob.toml
# Sign-off configuration of the AOB block
# ------------------------------------------------------------------------------

include = ["signoff/aob.limits.toml", "signoff/aob.common.toml"]
name    = "aob-$rev"
design  = "design.json"

[vars]
rev = "a0"
sdc = "constraints/aob.sdc"

# ---------------------------------------------------------------- layout
[files]
synth = "build/flow/$rev/synth.v"
odb   = "build/flow/$rev/final.odb"
gds   = "build/flow/$rev/final.gds"
