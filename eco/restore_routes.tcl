# -----------------------------------------------------------------------------
# restore_routes.tcl
# A0 wires back on nets no change touched
# -----------------------------------------------------------------------------

# The detailed route of the respin also changes nets that no change touched:
# neighbours of the new wires, and the pin ends of the pre-routed clock nets
# with a non-default rule. The router checks those nets' tapered pin stubs at
# the rule's double spacing and reroutes them on every run, however far from
# any change. Each such net gets its A0 wire back, unless a wire that stays
# changed lies within reach of where it changed. Needs $touched and
# $access_nets from eco/b1.tcl, and the procedures of eco/wires.tcl.

set start_db    [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]
set tech        [[ord::get_db] getTech]
set layer_names [dict create]
foreach layer [$tech getLayers] {
    dict set layer_names [$layer getNumber] [$layer getName]
}

# No rule of M1-M7 or V1-V7 reaches 0.1 um: the M6 end-of-line keep-out
# (0.05 + 0.048), the deck's M4-M7 line-end spacing (0.048 + 0.04), the
# wide-wire spacing (0.072) and the clock rule's double spacing (0.064).
# Twice that is kept clear.
set reach [dbu 0.2]

# ---------------------------------------------------------------- changed nets

# Each changed net's shapes that the respin added or took away. Either kind
# alters the net's outline, and so its line ends and corners.
set held    [dict merge $touched $access_nets]
set altered [dict create]
set others  {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name       [$net getName]
    set start_net  [$start_block findNet $name]
    set start_wire [expr {$start_net eq "NULL" ? "NULL" : [$start_net getWire]}]
    if {[wire_words [$net getWire]] eq [wire_words $start_wire]} continue

    set before [wire_shapes $start_wire]
    set after  [wire_shapes [$net getWire]]
    dict set altered $name [concat [shapes_minus $after $before] [shapes_minus $before $after]]
    if {![dict exists $held $name] && $start_net ne "NULL" && $start_wire ne "NULL"} {
        lappend others $name
    }
}
puts "[dict size $altered] nets with changed wires, [llength $others] of them touched by no change"

# ---------------------------------------------------------------- clearance

# A net goes back only if no altered shape of a net that stays changed comes
# within reach of its own altered shapes, on their layer or the cut or metal
# layer next to it. Each net found blocked stays changed in turn, so the
# check repeats until no more nets drop out.
set frames [dict create]
dict for {name shapes} $altered {
    set frame {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$frame eq ""} {
            set frame [list $x0 $y0 $x1 $y1]
            continue
        }
        lassign $frame fx0 fy0 fx1 fy1
        set frame [list [expr {min($fx0, $x0)}] [expr {min($fy0, $y0)}] \
            [expr {max($fx1, $x1)}] [expr {max($fy1, $y1)}]]
    }
    dict set frames $name $frame
}

set blocked [dict create]
set dropped 1
while {$dropped} {
    set dropped 0
    foreach name $others {
        if {[dict exists $blocked $name]} continue
        foreach shape [dict get $altered $name] {
            lassign $shape layer x0 y0 x1 y1
            dict for {other frame} $frames {
                if {$other eq $name || $frame eq ""} continue
                if {$other in $others && ![dict exists $blocked $other]} continue
                lassign $frame fx0 fy0 fx1 fy1
                if {$x0 - $fx1 >= $reach || $fx0 - $x1 >= $reach || $y0 - $fy1 >= $reach || $fy0 - $y1 >= $reach} continue
                foreach near [dict get $altered $other] {
                    lassign $near near_layer nx0 ny0 nx1 ny1
                    if {abs($near_layer - $layer) > 1} continue
                    set gap [expr {max($nx0 - $x1, $x0 - $nx1, $ny0 - $y1, $y0 - $ny1, 0)}]
                    if {$gap >= $reach} continue
                    dict set blocked $name [format "%s of %s %.3f um from its %s" \
                        [dict get $layer_names $near_layer] $other [um $gap] \
                        [dict get $layer_names $layer]]
                    set dropped 1
                    break
                }
                if {[dict exists $blocked $name]} break
            }
            if {[dict exists $blocked $name]} break
        }
    }
}

# ---------------------------------------------------------------- restore

set restored {}
foreach name $others {
    if {[dict exists $blocked $name]} continue
    set net       [$block findNet $name]
    set start_net [$start_block findNet $name]
    odb::dbWire_destroy [$net getWire]
    copy_wire $start_net $net
    if {[wire_words [$net getWire]] ne [wire_words [$start_net getWire]]} {
        error "the A0 wire of $name did not copy word for word"
    }
    lappend restored $name
}

set report [open $reports/eco_restored.txt w]
foreach name $restored {
    puts $report [format "%-48s restored" $name]
}
dict for {name reason} $blocked {
    puts $report [format "%-48s held: %s" $name $reason]
}
close $report
puts "[llength $restored] nets back on their A0 wires, [dict size $blocked] held"

odb::dbDatabase_destroy $start_db
