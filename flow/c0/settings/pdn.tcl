# -----------------------------------------------------------------------------
# pdn.tcl
# C0 settings of the power grid stage
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- power grid

# At 1.1 GHz the drop would come close to the 3% limit on A0's grid. C0
# halves the pitch of one strap layer, which cut the floorplan estimate by
# a sixth (C0 Analysis at 1.1 GHz, section Power Grid). Halving M5 added
# via stacks from M2 through M4 at every new strap, and global route then
# overflowed on M2 and M4 (section First C0 Runs), so the layer is M6. M8
# and M9 stay as A0 has them, so the bumps feed the same straps.
set strap_layer M6

if {[info commands a0_add_pdn_stripe] eq ""} {
    rename add_pdn_stripe a0_add_pdn_stripe
    proc add_pdn_stripe {args} {
        set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
        set pitch [lsearch -exact $args -pitch]
        if {$layer eq $::strap_layer} {
            if {$pitch < 0 || [lindex $args $pitch+1] != 5.4} {
                error "C0's grid expects A0's $layer straps at a 5.4 um pitch"
            }
            lset args $pitch+1 2.7
        }
        uplevel 1 [list a0_add_pdn_stripe {*}$args]
    }
}
