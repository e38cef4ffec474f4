# -----------------------------------------------------------------------------
# clock_branches.tcl
# clk_core arrivals at gated and free registers
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

read_db $::env(BRANCHES_ODB)
set block [ord::get_db_block]

read_corner_libraries
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# Placement or global-route estimates, or the parasitics of a routed database
set parasitics $::env(BRANCHES_PARASITICS)
switch -glob -- $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing {
        source flow/routing.tcl
        routing_layers
        estimate_parasitics -global_routing
    }
    *.spef         { read_spef $parasitics }
    default        { error "BRANCHES_PARASITICS must be placement, global_routing or a SPEF, not $parasitics" }
}

# ---------------------------------------------------------------- sinks by branch

# A register is gated when a clock gate lies between it and the port.
proc walk {net gate} {
    global branch
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            walk [[$inst findITerm GCLK] getNet] [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { walk $output $gate }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set branch([$inst getName]) [expr {$gate eq "" ? "free" : "gated"}]
        }
    }
}
walk [[$block findBTerm clk_core] getNet] ""
if {[array size branch] == 0} {
    error "no register found below clk_core"
}

# ---------------------------------------------------------------- arrivals

# The latest rising arrival at the slow corner, without derates
unset_timing_derate
set out [open $::env(BRANCHES_OUT) w]
foreach name [lsort [array names branch]] {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "$name/CLK has no clock arrival"
    }
    puts $out [format "%-8s %8.1f %s" $branch($name) $arrival $name]
}
close $out
puts "[array size branch] registers written to $::env(BRANCHES_OUT)"

# ---------------------------------------------------------------- summary

foreach kind {free gated} {
    set values {}
    foreach name [array names branch] {
        if {$branch($name) eq $kind} {
            lappend values [get_property [get_pins $name/CLK] arrival_max_rise]
        }
    }
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        puts [format "%-6s %6d registers" $kind 0]
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "%-6s %6d registers  min %6.1f  p10 %6.1f  median %6.1f  mean %6.1f  p90 %6.1f  max %6.1f ps" \
        $kind $count [lindex $values 0] [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
        $mean [lindex $values [expr {9 * $count / 10}]] [lindex $values end]]
}
