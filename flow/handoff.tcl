# -----------------------------------------------------------------------------
# handoff.tcl
# Abstract, netlist, parasitics, timing view and constraints
# -----------------------------------------------------------------------------

source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
file mkdir $out

# One corner a session, so each timing view gets its own corner's delays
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

# ---------------------------------------------------------------- corner-free views
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/aob.lef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/aob.v
    file copy -force $build/final.gds $out/aob.gds
}

# ---------------------------------------------------------------- parasitics
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/aob_$corner.spef

# ---------------------------------------------------------------- timing view
# The views are timed without the ports' driving cell, because a timing model
# would count it into every arc and read hold too easily at the top.
set sdc_file [open constraints/aob.sdc]
set sdc_text [regsub -all -line {^set_driving_cell .*$} [read $sdc_file] {}]
close $sdc_file
set view_sdc $out/aob_view_$corner.sdc
set view_file [open $view_sdc w]
puts $view_file $sdc_text
close $view_file
# The view is of functional mode, with the tree built, so that the port
# budgets count from the tree's mean arrival as they do at sign-off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name aob_$corner $out/aob_$corner.lib
