# -----------------------------------------------------------------------------
# handoff.tcl
# Abstract, parasitics and timing view of one corner
# -----------------------------------------------------------------------------

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)

# ---------------------------------------------------------------- libraries

# Only this corner is loaded, because with several corners in the session
# every timing view takes the slow clock-to-output. The file dates are the
# platform's, since FF has two SIMPLE_RVT versions.
source $kit/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}

read_db $build/final.odb

# ---------------------------------------------------------------- abstract

if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/aob.lef
}

# ---------------------------------------------------------------- parasitics

# The kit has one set of extraction rules, so the three corners' SPEF carry
# the same values. The timer reads the file back, because extraction alone
# leaves it without wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/aob_$corner.spef
read_spef $out/aob_$corner.spef

# ---------------------------------------------------------------- constraints

# The view is timed without the ports' driving cell. write_timing_model would
# count the clock port's driver into every arc, and the chip level adds its
# own driver in any case.
set sdc_path [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/aob.sdc"}]
set sdc_file [open $sdc_path]
set sdc_text [read $sdc_file]
close $sdc_file
set removed [regsub -all -line {^set_driving_cell .*$} $sdc_text {} view_text]
if {$removed == 0 || [string match *set_driving_cell* $view_text]} {
    error "$sdc_path: set_driving_cell is not on lines of its own, so the view would count it"
}
set view_sdc $out/logs/aob_view_$corner.sdc
set view_file [open $view_sdc w]
puts -nonewline $view_file $view_text
close $view_file

# Functional mode with the tree built, so that the port budgets count from
# the tree's mean arrival as they did at sign-off
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $view_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------- timing view

write_timing_model -library_name aob_$corner $out/aob_$corner.lib

# ---------------------------------------------------------------- nominal port figures

# write_timing_model leaves the derates out, so each view is nominal. The
# PCIe inputs are timed here flat in the same way, for the chip-level
# read-back to compare with the view. Their budgets count from the register
# that the constraints chose near the mean arrival, late for setup and early
# for hold, so its two arrivals are written too.
set reference [lindex [at_mean_arrival clk_core] end]

set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late  -cell_delay -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */fakeram*]

set figures [open $out/logs/nominal_$corner.txt w]
puts $figures [format "arrival clk_core %.2f" [mean_clock_arrival clk_core]]
puts $figures [format "reference clk_core %s %.2f %.2f" [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
foreach port [all_inputs] {
    if {![string match pcie_* [get_full_name $port]]} continue
    foreach {side check} {max setup min hold} {
        set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
        if {$path ne ""} {
            puts $figures [format "%s %s %.2f" $check [get_full_name $port] [get_property $path slack]]
        }
    }
}
close $figures
