# -----------------------------------------------------------------------------
# stage.tcl
# A flow stage run with C0's settings
# -----------------------------------------------------------------------------

# Every stage script begins by sourcing flow/common.tcl. C0's settings are
# sourced right after it each time, so that they replace A0's procedures
# while A0's scripts stay unchanged.
rename source tcl_source
proc source {args} {
    uplevel 1 [list tcl_source {*}$args]
    if {[lindex $args end] eq "flow/common.tcl"} {
        uplevel #0 [list tcl_source flow/c0/common.tcl]
    }
}

if {![info exists ::env(FLOW_STAGE)] || ![file exists $::env(FLOW_STAGE)]} {
    error "flow/c0/stage.tcl: FLOW_STAGE names no stage script"
}
tcl_source $::env(FLOW_STAGE)
