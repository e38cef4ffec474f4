# -----------------------------------------------------------------------------
# place.tcl
# Port buffers, design repair, legalization and reports
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

load_stage global_place
set block [ord::get_db_block]

read_libraries SS
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# ---------------------------------------------------------------- repair

# Only the slow corner is loaded here. Its slews are the largest and the
# capacitance limits are the same at every corner.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_rules

# ---------------------------------------------------------------- detailed placement

# The DMA band registers were fixed for global placement only
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# The channel blockages kept global placement at half density beside the
# macro pins. They turn soft here, because the legalizer reads a partial
# blockage as a hole in the rows, and the hold buffers need those rows.
foreach blockage [$block getBlockages] {
    $blockage setSoft
}
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports

# Clocks are ideal until the tree is built. Timing is at the slow corner with
# the constraints' derates and uncertainties, on placement parasitics.
estimate_parasitics -placement

set timing $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $timing
report_worst_slack -max -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -format summary -digits 1 > $reports/place_endpoints.txt

set units $reports/place_units.txt
report_checks -path_delay max -to [get_cells u_match.*] -group_path_count 5 -fields {fanout} -digits 1 > $units
report_checks -path_delay max -from [get_cells u_completion.*] -to [get_cells u_match.*] -group_path_count 5 -fields {fanout} -digits 1 >> $units
report_checks -path_delay max -from [get_cells u_match.*] -group_path_count 5 -fields {fanout} -digits 1 >> $units

# Vt shares count every standard cell but taps
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    switch -glob [$master getName] {
        *_SL    { dict incr flavours SLVT }
        *_L     { dict incr flavours LVT }
        *_R     { dict incr flavours RVT }
    }
}
set cell_report [open $reports/place_cells.txt w]
puts $cell_report [format "%-8s %8d" cells $cells]
dict for {flavour count} $flavours {
    puts $cell_report [format "%-8s %8d %6.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $cell_report

report_design_area

save_stage place
