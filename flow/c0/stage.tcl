# -----------------------------------------------------------------------------
# stage.tcl
# A flow stage run with C0's settings
# -----------------------------------------------------------------------------

if {![info exists ::env(FLOW_STAGE)] || ![file exists $::env(FLOW_STAGE)]} {
    error "flow/c0/stage.tcl: FLOW_STAGE names no stage script"
}

# Every stage script begins by sourcing flow/common.tcl. C0's settings are
# sourced right after it each time, so that they replace A0's procedures
# while A0's scripts stay unchanged: flow/c0/common.tcl for every stage,
# and flow/c0/settings/STAGE.tcl for the stage that runs, if there is one.
set c0_stage_settings flow/c0/settings/[file tail $::env(FLOW_STAGE)]
rename source tcl_source
proc source {args} {
    uplevel 1 [list tcl_source {*}$args]
    if {[lindex $args end] eq "flow/common.tcl"} {
        uplevel #0 [list tcl_source flow/c0/common.tcl]
        if {[file exists $::c0_stage_settings]} {
            uplevel #0 [list tcl_source $::c0_stage_settings]
        }
    }
}

# A procedure that C0's settings name in c0_procedures stays C0's
# when an A0 stage script defines it again.
rename proc tcl_proc
tcl_proc proc {name arguments body} {
    if {[info exists ::c0_procedures] && $name in $::c0_procedures && [info commands ::$name] ne ""} {
        return
    }
    uplevel 1 [list tcl_proc $name $arguments $body]
}

tcl_source $::env(FLOW_STAGE)
