# -----------------------------------------------------------------------------
# clock_slew.tcl
# Clock nets over the clock-slew limit at TT, in a session of their own
# -----------------------------------------------------------------------------

# The flow's stages time SS and FF, but the clock-slew limit of 60 ps holds at
# TT. This session reads a routed stage with its SPEF at TT and writes the
# name of each clock net that has a register or macro clock pin over the
# margin below that limit, for the electrical ECO to split.

source flow/common.tcl

set stage  $::env(EXTRACT_STAGE)
set limit  60.0
set margin 8.0

load_stage $stage
read_libraries TT
set ::clock_tree_built 1
read_constraints
read_spef $build/$stage.spef

set nets [dict create]
set worst 0.0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit - $margin} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
}
set out [open $build/$stage.clock_slew.txt w]
foreach net [dict keys $nets] { puts $out $net }
close $out
puts [format "%d clock nets over %.0f ps at TT; worst clock pin %.1f ps" [dict size $nets] [expr {$limit - $margin}] $worst]
