# -----------------------------------------------------------------------------
# clock_slew.tcl
# Clock and data slews at TT, in a session of their own
# -----------------------------------------------------------------------------

# The flow's stages time SS and FF, but the clock-slew limit of 60 ps holds at
# TT. This session reads a stage at TT, with placement or global-route wires
# before routing and with the stage's SPEF after it, and writes the name of
# each clock net that has a register or macro clock pin over the margin below
# that limit. The slew and capacitance violators at TT go to a report beside it.

source flow/common.tcl

set stage      $::env(EXTRACT_STAGE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set limit      60.0
set margin     8.0

load_stage $stage
read_libraries TT
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
switch $parasitics {
    spef           { read_spef $build/$stage.spef }
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default        { error "unknown parasitics source $parasitics" }
}

set nets [dict create]
set worst 0.0
set worst_pin ""
set over_limit 0
set pins 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr pins
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { incr over_limit }
    if {$slew <= $limit - $margin} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
}
if {$pins == 0} {
    error "no clock pin has a slew at TT"
}
set out [open $build/$stage.clock_slew.txt w]
foreach net [dict keys $nets] { puts $out $net }
close $out

set summary [format "%s (%s wires) at TT: %d clock nets over %.0f ps, %d of %d clock pins over %.0f ps, worst %.1f ps at %s" \
    $stage $parasitics [dict size $nets] [expr {$limit - $margin}] $over_limit $pins $limit $worst $worst_pin]
puts $summary
set report [open $reports/${stage}_tt.txt w]
puts $report $summary
close $report
report_check_types -max_slew -max_capacitance -violators >> $reports/${stage}_tt.txt
