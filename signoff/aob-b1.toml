# ------------------------------------------------------------------------------
# aob-b1.toml
# Sign-off configuration of the metal-only B1 respin
# ------------------------------------------------------------------------------

# The goal on nets_rerouted is written by the respin (eco/b1.tcl) into the
# build folder: its max is the number of nets that the changes touch, new
# nets included, which follows the spares taken on the A0 database. The
# held route wires only those nets, so every other net keeps its A0 wires,
# and checks/eco_routes.py lists the nets that moved.

include = ["signoff/aob.limits.toml", "signoff/aob.common.toml", "$build/flow/b1/nets_rerouted.toml"]
name    = "aob-b1"
design  = "$build/b1/design.json"

# The build folder and the routed A0 database that B1 starts from, which
# make signoff-b1 sets with -D
[vars]
build = "build"
start = "build/flow/a0/final.odb"
sdc   = "constraints/aob.sdc"

# ---------------------------------------------------------------- layout
# The B1 views come from the respin of the A0 database (make b1), and the
# synthesis of the patched source (make b1-synth) is what equivalence proves
# them against.
[files]
synth = "$build/flow/b1/synth.v"
odb   = "$build/flow/b1/final.odb"
gds   = "$build/flow/b1/final.gds"

# ---------------------------------------------------------------- metal-only respin
# B1 keeps every cell, fill included, where A0 placed it, and changes only
# wires and vias. base_layers compares the two databases, so the GDS layers
# below M1 are compared by checks/gds_xor.py as well.
[frozen]
start  = "$start"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "B1 is a metal-only respin of the routed A0 layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

