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
