# ------------------------------------------------------------------------------
# aob-c0.toml
# Sign-off configuration of the C0 speed grade
# ------------------------------------------------------------------------------

include = ["signoff/aob-c0.limits.toml", "signoff/aob.common.toml"]
name    = "aob-c0"
design  = "$build/c0/design.json"

# The build folder, and C0's constraints, which make c0-sdc generates from
# A0's with clk_core at 909 ps
[vars]
build = "build"
sdc   = "build/flow/c0/aob-c0.sdc"

# ---------------------------------------------------------------- layout
[files]
synth = "$build/flow/c0/synth.v"
odb   = "$build/flow/c0/final.odb"
gds   = "$build/flow/c0/final.gds"

# ---------------------------------------------------------------- A0's place
# C0 is a full-layer stepping that takes A0's place in the chip, so its
# outline, ports, pins and pin order are compared with A0's floorplan.
[frozen]
start  = "$build/flow/a0/floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "C0 replaces A0 in the chip without a change at the top"
