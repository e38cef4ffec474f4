# -----------------------------------------------------------------------------
# cts.tcl
# C0 settings of the clock tree stage
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- clock gates

# Seven of A0's 585 clock gates drive 75 to 228 registers each, spread over
# up to 165 um, and the tree builder hangs a tree of two or three levels
# below each, then delays the free registers to match (C0 Analysis at
# 1.1 GHz, section Clock Branches). Such a gate is split into copies, one
# for each group of at most gate_group registers near each other, so that
# every gated branch is as shallow as a free one.
set gate_group 16

# Halves along the longer side of the group's box, down to the limit
proc sink_groups {placed limit} {
    if {[llength $placed] <= $limit} {
        return [list $placed]
    }
    set xs [lmap member $placed {lindex $member 1}]
    set ys [lmap member $placed {lindex $member 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -integer -index [expr {$wide ? 1 : 2}] $placed]
    set half [expr {[llength $placed] / 2}]
    concat [sink_groups [lrange $placed 0 [expr {$half - 1}]] $limit] \
        [sink_groups [lrange $placed $half end] $limit]
}

proc split_clock_gates {limit} {
    set block [ord::get_db_block]
    set copies 0
    set split 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set placed {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend placed [list $iterm {*}[[$iterm getInst] getLocation]]
        }
        if {[llength $placed] <= 2 * $limit} continue
        incr split

        # The gate keeps the first group, and each other group gets a copy
        set index 0
        foreach members [sink_groups $placed $limit] {
            if {$index == 0} {
                set driver $gate
            } else {
                set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split$index]
                set net [odb::dbNet_create $block [$driver getName]_gclk]
                $net setSigType CLOCK
                foreach pin {CLK ENA SE} {
                    [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$driver findITerm GCLK] connect $net
                foreach member $members {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            set xs [lmap member $members {lindex $member 1}]
            set ys [lmap member $members {lindex $member 2}]
            $driver setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $driver setPlacementStatus PLACED
            incr index
        }
    }
    detailed_placement
    puts "$split clock gates split into $copies more copies"
}

if {[info commands a0_repair_clock_inverters] eq ""} {
    rename repair_clock_inverters a0_repair_clock_inverters
    proc repair_clock_inverters {args} {
        split_clock_gates $::gate_group
        uplevel 1 [list a0_repair_clock_inverters {*}$args]
    }
}
