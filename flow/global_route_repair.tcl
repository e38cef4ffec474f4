# -----------------------------------------------------------------------------
# global_route_repair.tcl
# Setup and hold repair on global-route parasitics, after the clock leaves
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_leaves.tcl
source flow/routing.tcl

load_stage global_route_split
set block [ord::get_db_block]

read_corner_libraries
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# ---------------------------------------------------------------- route

# A new session routes afresh, so the resizer reads the parasitics of a
# route that knows every cell, the split leaves' buffers included.
routing_layers
route_globally congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $reports/global_route_before_timing_repair.txt

# ---------------------------------------------------------------- repair

# The clock tree is final here, so hold repair sees the arrivals that
# routing will keep, and setup gets its margin back from the leaf buffers.
repair_timing -setup -setup_margin $repair_margin(setup_global_route) -repair_tns 100

# Hold repair must keep the setup margin just made. Without that bound it put
# a 133 ps delay cell (hold18888) on a stem shared with the worst setup paths
# in close-2, and setup fell from +45.0 ps to +0.4 ps.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $repair_margin(hold_estimated) \
    -setup_margin $repair_margin(setup_global_route) -max_buffer_percent 40
set_dont_use $delay_cells

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_timing_repair.rpt

# ---------------------------------------------------------------- clock leaves

# This session's route takes some leaves another way than the first one's. In
# close-2 an issue-queue row leaf of 11 sinks, under 44 ps at SS before,
# read 79.3 ps at TT here, so the leaves are checked again on this route.
estimate_parasitics -global_routing
split_slow_leaves 44.0 {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_clock_leaves_repair.rpt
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
