# -----------------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlists and routed timing
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

load_stage eco
set block [ord::get_db_block]

# ---------------------------------------------------------------- final database

# Fill went in before routing, so this only confirms that every row gap is
# closed and that every cell sits on its supplies.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# A net with the name of an instance, as each spare cluster's tie net has,
# makes the netlist unreadable to Yosys and the SPEF's node names ambiguous.
# Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "$renamed nets renamed apart from instances"

save_stage final
write_def $build/final.def

# Physical-only cells (taps, decaps, fillers) are left out of the logical netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final.v
write_verilog -include_pwr_gnd $build/final_physical.v

# ---------------------------------------------------------------- routed timing

# Parasitics come from the kit's extraction rules, one corner at a time in
# the timer, after the database is written.
read_corner_libraries
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

report_corners $reports/final_timing.txt
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded \
        > $reports/final_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
        > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_design_rules.txt
report_clock_skew -setup -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/final_skew.txt

# ---------------------------------------------------------------- summary

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set report [open $reports/final.txt w]
puts $report [format "%-24s %10d" "cells" $cells]
puts $report [format "%-24s %10.1f um2" "cell area" $cell_area]
close $report
report_wire_length -summary -detailed_route -file $reports/final_wire_length.txt
report_design_area
