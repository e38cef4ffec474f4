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

# ---------------------------------------------------------------- repair margins

# Margins that cover the gap between a stage's estimate and sign-off's
# extraction, measured on run eco-1 against its global route (groute-4).
# Setup read +4.1 ps at SS on global-route wires and -64.1 ps extracted, and
# hold +3.1 ps at FF against -4.5 ps, so the stages before routing repair to
# 30 ps of setup and 15 ps of hold. The ECO works on extracted wires and
# keeps 15 ps and 10 ps, so that a rebuild cannot flip a sign. Data slews
# read 8% more extracted than estimated at the median, 26% at the 90th
# percentile and up to 2.2 times on the issue queue's row data, and
# capacitance rose by up to a fifth; the design-rule repair before routing
# therefore aims 30% under the slew limit and 20% under the capacitance
# limit. A fanout limit of 32 was tried as well and dropped, because the
# repair met it with chains of BUFx2 that cost up to 300 ps of setup.
# Global route repairs setup to 45 ps: in close-1 setup fell 23.3 ps from
# global-route wires to extraction, and legalizing the repair's changes
# cost another 7.4 ps in test grtest (+30.4 to +23.0 ps).
array set repair_margin {
    setup_estimated    30
    setup_global_route 45
    hold_estimated     15
    setup_extracted    15
    hold_extracted     10
    slew_percent       30
    cap_percent        20
}

proc repair_rules {} {
    global repair_margin
    repair_design -slew_margin $repair_margin(slew_percent) -cap_margin $repair_margin(cap_percent)
}

# ---------------------------------------------------------------- hold repair

# Hold repair may use the kit's delay cells, which the platform's *xp*
# pattern bars. Run cts-2 put about 2,400 BUFx2 hold and port buffers into the 8 um at
# the east end of the DMA band, four or five for each dmaw_in bit, and that
# column overflowed in global routing. A delay cell gives the same delay in
# one cell. They are freed for hold repair alone, so that no other repair
# uses them as buffers.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    if {[llength $delay_cells] == 0} {
        error "the kit's delay cells HB*xp67_ASAP7_75t_R are not in the libraries"
    }
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent 40
    set_dont_use $delay_cells
}
