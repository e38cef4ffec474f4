# -----------------------------------------------------------------------------
# pdn.tcl
# C0 settings of the power grid stage
# -----------------------------------------------------------------------------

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
