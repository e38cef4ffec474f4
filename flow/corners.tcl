# -----------------------------------------------------------------------------
# corners.tcl
# Slow and fast corners for the stages after placement
# -----------------------------------------------------------------------------

# The file dates are the platform's, because FF has two SIMPLE_RVT versions
proc read_corner_libraries {} {
    global kit macros
    source $kit/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner pvt} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach file [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                              OA_${vt}_${pvt}_nldm_211120.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                              SEQ_${vt}_${pvt}_nldm_220123.lib] {
                read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$file
            }
        }
        # The macros have one typical view, derated by the constraints at both corners
        foreach macro $macros {
            read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
        }
    }
}

# Setup, hold and design rules at both corners, into one report
proc report_corners {file} {
    set report [open $file w]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set line [format "%-6s %-6s wns %8.1f ps  tns %10.1f ps" $corner $check \
                [expr {1e12 * [sta::worst_slack_scene $corner $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]]
            puts $report $line
            puts $line
        }
    }
    close $report
}

# ---------------------------------------------------------------- hold repair

# Hold repair may use the kit's delay cells, which the platform's *xp*
# pattern bars. Run cts-2 put about 2,400 BUFx2 hold and port buffers into the 8 um at
# the east end of the DMA band, four or five for each dmaw_in bit, and that
# column overflowed in global routing. A delay cell gives the same delay in
# one cell. They are freed for hold repair alone, so that no other repair
# uses them as buffers.
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    if {[llength $delay_cells] == 0} {
        error "the kit's delay cells HB*xp67_ASAP7_75t_R are not in the libraries"
    }
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40
    set_dont_use $delay_cells
}
