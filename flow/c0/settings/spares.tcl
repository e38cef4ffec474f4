# -----------------------------------------------------------------------------
# spares.tcl
# C0 settings of the spare cell stage
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- spares

# A0 has a spare cluster beside each register that B1 changes. C0 carries
# both changes in its RTL, which renamed two of those registers, so the
# clusters stand beside their successors.
lappend ::c0_procedures register_centre
proc register_centre {pattern} {
    global block
    set pattern [string map {
        u_issue.credit_ok*        u_issue.credit*
        u_completion.class_abort* u_completion.class_success*
    } $pattern]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    error "no register matches $pattern"
}
