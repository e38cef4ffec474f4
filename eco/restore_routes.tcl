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
# $access_nets from eco/b1.tcl.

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

# ---------------------------------------------------------------- wires

# The raw words hold the taper marks that the DEF shows, and the ids of
# vias and instance pins, which the respin leaves in place.
proc wire_words {wire} {
    set words {}
    if {$wire eq "NULL"} { return $words }
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        lappend words [$wire getOpcode $i] [$wire getData $i]
    }
    return $words
}

# Shapes as {layer number, box}, the vias as their cut and metal boxes
proc wire_shapes {wire} {
    set shapes [dict create]
    if {$wire eq "NULL"} { return {} }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {![$shape isVia]} {
                dict set shapes [list [[$shape getTechLayer] getNumber] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                dict set shapes [list [[$box getTechLayer] getNumber] \
                    [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]] 1
            }
        }
    }
    return [dict keys $shapes]
}

proc shapes_minus {shapes others} {
    set drop [dict create]
    foreach shape $others { dict set drop $shape 1 }
    set left {}
    foreach shape $shapes {
        if {![dict exists $drop $shape]} { lappend left $shape }
    }
    return $left
}

# The decoder hands a rectangle out only through C++ references, so the
# offsets of each RECT are read from the raw words (opcode 14).
proc copy_wire {source target} {
    set block [$target getBlock]
    set tech  [[$block getDataBase] getTech]
    set wire  [$source getWire]

    set rects {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend rects [lmap k {0 1 2 3} { $wire getData [expr {$i + $k}] }]
        }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $target]
    set junctions [dict create]
    set rect 0
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 1 - 2 - 3 {
                set type [$decoder getWireType]
                if {$op != 1} { set layer [$tech findLayer [[$decoder getLayer] getName]] }
                if {$op != 0} { set junction [dict get $junctions [$decoder getJunctionValue]] }
                set rule {}
                if {[$decoder peek] == 11} {
                    $decoder next
                    set source_rule [$decoder getRule]
                    set rule [[$block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]] \
                        getLayerRule [$tech findLayer [[$source_rule getLayer] getName]]]
                }
                switch -- $op {
                    0 { $encoder newPath $layer $type {*}$rule }
                    1 { $encoder newPath $junction $type {*}$rule }
                    2 { $encoder newPathShort $junction $layer $type {*}$rule }
                    3 { $encoder newPathVirtualWire $junction $layer $type {*}$rule }
                }
            }
            4 {
                lassign [$decoder getPoint] x y
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
            }
            5 {
                lassign [$decoder getPoint_ext] x y extension
                dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
            }
            6 {
                set via [$block findVia [[$decoder getVia] getName]]
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            }
            7 {
                set via [$tech findVia [[$decoder getTechVia] getName]]
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
            }
            8 {
                $encoder addRect {*}[lindex $rects $rect]
                incr rect
            }
            9 {
                set iterm [$decoder getITerm]
                set inst  [$block findInst [[$iterm getInst] getName]]
                $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
            }
            10 {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            12 {
                $encoder end
                break
            }
            default {
                error "wire of [$source getName]: decoder step $op out of place"
            }
        }
    }
    if {$rect != [llength $rects]} {
        error "wire of [$source getName]: $rect rectangles decoded, [llength $rects] in the data"
    }
}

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
