# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing and timing repair on routed parasitics
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_leaves.tcl

load_stage cts
set block [ord::get_db_block]

read_corner_libraries
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# ---------------------------------------------------------------- layers

# Signals stay below the M8 and M9 supply mesh. M1 carries only the cells'
# own pins, because the M1 rails leave no free track for routing.
set_routing_layers -signal M2-M7 -clock M4-M7

# Usage is about a third of the tracks over most of the core, so the
# derating is light. M2 and M3 lose the most to pin access.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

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

# The west end of the DMA band keeps a few hundred overflows on M5 and M7,
# where its registers, their port buffers and the hold buffers are packed
# against the dmaw_out pins. More rip-up iterations take 40 s each there and
# barely change the count, so the stage goes on with them and the report
# lists them for detailed routing to settle.
global_route \
    -guide_file $build/route.guide \
    -congestion_iterations 5 \
    -congestion_report_file $reports/congestion.rpt \
    -allow_congestion \
    -verbose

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

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_margin(setup_estimated) -repair_tns 100
repair_hold $repair_margin(hold_estimated)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_timing_repair.rpt
check_placement -verbose

# ---------------------------------------------------------------- clock leaves

# Global-route wires read up to five times the placement estimate of a
# leaf's slew, and extracted wires up to 27% more than global-route ones
# (eco-1, at SS). TT reads about 6% under SS, so a leaf is split here when a
# sink reads over 44 ps at SS, which leaves 8 ps under the 60 ps limit at TT
# after routing. The split comes after the last repair, because the resizer
# stops on the parasitics of an incremental route that was started before
# the changes (EST-0104), and the router fails on a net created before it was
# started. The sibling buffer arrives with its driver, so the timing moves
# little, and the ECO repairs what is left on extracted wires.
estimate_parasitics -global_routing
split_slow_leaves 44.0 {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_clock_leaves.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose

# ---------------------------------------------------------------- reports

estimate_parasitics -global_routing
report_corners $reports/global_route_timing.txt
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded \
        > $reports/global_route_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
        > $reports/global_route_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_design_rules.txt
report_design_area

save_stage global_route
