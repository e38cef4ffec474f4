# -----------------------------------------------------------------------------
# common.tcl
# C0 settings over the A0 flow
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- constraints

# A0's scripts read constraints/aob.sdc by name. C0 reads its own file,
# generated from that one with clk_core at 909 ps.
if {![info exists ::env(FLOW_SDC)] || ![file exists $::env(FLOW_SDC)]} {
    error "flow/c0/common.tcl: FLOW_SDC names no constraint file"
}
if {[info commands a0_read_sdc] eq ""} {
    rename read_sdc a0_read_sdc
    proc read_sdc {args} {
        if {[lindex $args end] eq "constraints/aob.sdc"} {
            lset args end $::env(FLOW_SDC)
        }
        uplevel 1 [list a0_read_sdc {*}$args]
    }
}

# ---------------------------------------------------------------- power grid

# At 1.1 GHz the drop would come close to the 3% limit on A0's grid, and
# halving the M5 pitch cut the floorplan estimate most for the tracks it
# takes (C0 Analysis at 1.1 GHz, section Power Grid). M8 and M9 stay as A0
# has them, so the bumps feed the same straps.
if {[info commands a0_add_pdn_stripe] eq ""} {
    rename add_pdn_stripe a0_add_pdn_stripe
    proc add_pdn_stripe {args} {
        set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
        set pitch [lsearch -exact $args -pitch]
        if {$layer eq "M5"} {
            if {$pitch < 0 || [lindex $args $pitch+1] != 5.4} {
                error "flow/c0/common.tcl expects A0's M5 straps at a 5.4 um pitch"
            }
            lset args $pitch+1 2.7
        }
        uplevel 1 [list a0_add_pdn_stripe {*}$args]
    }
}
