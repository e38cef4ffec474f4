# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing, design-rule repair and the split of slow clock leaves
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_leaves.tcl
source flow/routing.tcl

load_stage cts
set block [ord::get_db_block]

read_corner_libraries
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# ---------------------------------------------------------------- layers

routing_layers

# The tree builder gives double spacing to the root of every tree, the 584
# small trees behind clock gates included. Only the trunks of the two main
# trees keep it, because the gated roots crowd the band ends and the router
# otherwise spends its rip-up passes taking the rule off them one at a time.
set trunk {^(clknet_[0-9_]+_)?clk_(core|fabric)(_regs)?$|^delaynet_[0-9]+_clk_(core|fabric)$}
set plain_rule 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [regexp $trunk [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr plain_rule
}
puts "$plain_rule clock nets routed at the default rule"

# ---------------------------------------------------------------- route

route_globally congestion.rpt

# ---------------------------------------------------------------- repair

estimate_parasitics -global_routing
report_corners $reports/global_route_before_repair.txt

# Design rules are repaired outside incremental routing, which would reroute
# after every buffer and take hours. The moved cells are then legalized and
# only their nets rerouted.
repair_rules
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_design_repair.rpt

# ---------------------------------------------------------------- clock leaves

# Global-route wires read up to five times the placement estimate of a
# leaf's slew, and extracted wires up to 27% more than global-route ones
# (eco-1, at SS). TT reads about 6% under SS, so a leaf is split here when a
# sink reads over 44 ps at SS, which leaves 8 ps under the 60 ps limit at TT
# after routing. Setup and hold are repaired after the split, in a session
# of its own (flow/global_route_repair.tcl): in this one the resizer stops on
# the parasitics of an incremental route that was started before the changes
# (EST-0104), and the router fails on a net created before it was started.
# In close-1, where the split and its legalization came after the repair,
# setup at SS fell from the repair's +30.3 ps to +0.2 ps by the end of the
# stage (32 leaves split), and detailed routing then read -23.1 ps.
estimate_parasitics -global_routing
split_slow_leaves 44.0 {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_clock_leaves.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose
report_corners $reports/global_route_split.txt

save_stage global_route_split
