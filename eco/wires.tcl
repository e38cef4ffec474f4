# -----------------------------------------------------------------------------
# wires.tcl
# Wire words, shapes and copies for the B1 respin
# -----------------------------------------------------------------------------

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

# Each shape of a wire, as {box layer x0 y0 x1 y1} or {via via x y} with
# the via's origin
proc wire_pieces {wire} {
    set pieces {}
    if {$wire eq "NULL"} { return $pieces }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {![$shape isVia]} {
                lappend pieces [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            lappend pieces [list via $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}]]
        }
    }
    foreach rect [wire_rects $wire] {
        lappend pieces [list box {*}$rect]
    }
    return $pieces
}

# The offsets of each RECT of a wire, in order, from its raw words (opcode
# 14), since the decoder hands a rectangle out only through C++ references
proc rect_offsets {wire} {
    set offsets {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend offsets [lmap k {0 1 2 3} { $wire getData [expr {$i + $k}] }]
        }
    }
    return $offsets
}

# The path iterator skips the patches (RECT) that the detailed router adds
# for minimum area, so they are read from the decoder: each one as {layer x0
# y0 x1 y1}, its offsets (raw words, opcode 14) added to the point it is
# written at.
proc wire_rects {wire} {
    set offsets [rect_offsets $wire]
    if {[llength $offsets] == 0} { return {} }
    set rects {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        switch -- $op {
            4 { set point [$decoder getPoint] }
            5 { set point [lrange [$decoder getPoint_ext] 0 1] }
            8 {
                if {[llength $point] != 2} { error "a patch of wire [$wire getId] has no point before it" }
                lassign $point x y
                lassign [lindex $offsets [llength $rects]] dx0 dy0 dx1 dy1
                lappend rects [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
    }
    if {[llength $rects] != [llength $offsets]} {
        error "wire [$wire getId]: [llength $rects] patches decoded, [llength $offsets] in the data"
    }
    return $rects
}

# Shapes as {layer number, box}, the vias as their cut and metal boxes
proc wire_shapes {wire} {
    set shapes [dict create]
    foreach piece [wire_pieces $wire] {
        if {[lindex $piece 0] eq "box"} {
            lassign $piece kind layer x0 y0 x1 y1
            dict set shapes [list [$layer getNumber] $x0 $y0 $x1 $y1] 1
            continue
        }
        lassign $piece kind via dx dy
        foreach box [$via getBoxes] {
            dict set shapes [list [[$box getTechLayer] getNumber] \
                [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]] 1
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
# offsets of each RECT are read from the raw words (opcode 14). With a
# wire type, every path is written with that type instead of its own. A net
# copied onto itself gets a new wire, which replaces the old one. Each
# segment {layer x0 y0 x1 y1}, a centre line, is added as a path of its
# own, as the detailed router writes each of its segments.
proc copy_wire {source target {wire_type {}} {segments {}}} {
    set block [$target getBlock]
    set tech  [[$block getDataBase] getTech]
    set wire  [$source getWire]

    set rects [rect_offsets $wire]

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set encoder [odb::dbWireEncoder]
    set copy [expr {$source eq $target ? [odb::dbWire_create $block] : [odb::dbWire_create $target]}]
    $encoder begin $copy
    set junctions [dict create]
    set rect 0
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 1 - 2 - 3 {
                set type [expr {$wire_type eq "" ? [$decoder getWireType] : $wire_type}]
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
                foreach segment $segments {
                    lassign $segment name x0 y0 x1 y1
                    $encoder newPath [$tech findLayer $name] ROUTED
                    $encoder addPoint $x0 $y0
                    $encoder addPoint $x1 $y1
                }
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
    if {$source eq $target} {
        odb::dbWire_destroy $wire
        $copy attach $target
    }
}

# ---------------------------------------------------------------- corner spacing

# A corner spacing marker lies between the convex corners of two shapes on
# adjacent tracks that have no parallel run. The held route makes it where
# a new wire ends diagonally from a held one, most often at a pin's access
# via, which the router keeps to plain spacing only. The routed shape then
# runs on along its track until it lies beside the held shape for a wire
# width (or the held shape's length, if shorter), so that the two have a
# parallel run at the plain spacing and neither corner faces the other.
# The detailed router of A0 left such pairs so.
#
# Shapes are {layer number x0 y0 x1 y1}; the marker is {x0 y0 x1 y1}. The
# result is the centre line {layer x0 y0 x1 y1} of the added segment, or
# {} where the shapes that touch the marker are not one routed and one held
# run on adjacent tracks of a layer with a preferred direction.
proc corner_extension {layer marker routed held} {
    set number [$layer getNumber]
    set width  [$layer getWidth]
    set direction [$layer getDirection]
    if {$direction ni {HORIZONTAL VERTICAL}} { return {} }
    set along [expr {$direction eq "HORIZONTAL" ? {0 2} : {1 3}}]
    set cross [expr {$direction eq "HORIZONTAL" ? {1 3} : {0 2}}]
    set runs {}
    foreach shapes [list $routed $held] {
        set box {}
        foreach shape $shapes {
            lassign $shape layer_number x0 y0 x1 y1
            if {$layer_number != $number || ![boxes_touch [list $x0 $y0 $x1 $y1] $marker]} continue
            set box [expr {$box eq {} ? [list $x0 $y0 $x1 $y1] : [box_union $box [list $x0 $y0 $x1 $y1]]}]
        }
        if {$box eq {}} { return {} }
        lappend runs [list [lindex $box [lindex $along 0]] [lindex $box [lindex $cross 0]] \
            [lindex $box [lindex $along 1]] [lindex $box [lindex $cross 1]]]
    }
    lassign $runs run_n run_h
    lassign $run_n na0 nc0 na1 nc1
    lassign $run_h ha0 hc0 ha1 hc1
    # one track wide, on another track than the held run, with a gap along it
    if {$nc1 - $nc0 != $width} { return {} }
    if {!($nc1 <= $hc0 || $hc1 <= $nc0)} { return {} }
    if {$na0 >= $ha1} {
        set end0 [expr {max($ha0, $ha1 - $width)}]
        set end1 [expr {min($na1, $na0 + $width)}]
    } elseif {$na1 <= $ha0} {
        set end0 [expr {max($na0, $na1 - $width)}]
        set end1 [expr {min($ha1, $ha0 + $width)}]
    } else {
        return {}
    }
    # a centre line whose ends, with half a width added, meet end0 and end1
    set half [expr {$width / 2}]
    if {$end1 - $end0 <= $width} { return {} }
    set centre [expr {($nc0 + $nc1) / 2}]
    set a0 [expr {$end0 + $half}]
    set a1 [expr {$end1 - $half}]
    if {$direction eq "HORIZONTAL"} {
        return [list [$layer getName] $a0 $centre $a1 $centre]
    }
    return [list [$layer getName] $centre $a0 $centre $a1]
}

# ---------------------------------------------------------------- pins

# The shapes of an instance pin, as {layer number x0 y0 x1 y1} in the
# design's coordinates. Some cells' pins have M2 and V1 shapes beside M1.
proc pin_shapes {inst pin} {
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            lappend shapes [list [[$box getTechLayer] getNumber] [expr {$x0 + $origin_x}] \
                [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
        }
    }
    return $shapes
}

# The boxes of an instance pin on M1
proc pin_boxes {inst pin} {
    set m1 [[[ord::get_db_tech] findLayer M1] getNumber]
    set boxes {}
    foreach shape [pin_shapes $inst $pin] {
        if {[lindex $shape 0] == $m1} { lappend boxes [lrange $shape 1 end] }
    }
    return $boxes
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------- tie-net pruning

# A routed wire as its paths, each with the steps that encode it and its
# shapes as {layer number x0 y0 x1 y1}. The detailed router writes every
# segment, via and patch as a path of its own, with no branch from a
# junction, and only such wires are taken.
proc wire_paths {wire} {
    set rects [rect_offsets $wire]
    set steps {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set rect 0
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 { lappend steps [list [list path [[$decoder getLayer] getName] [$decoder getWireType]]] }
            4 { lset steps end end+1 [list point {*}[$decoder getPoint]] }
            5 { lset steps end end+1 [list point {*}[$decoder getPoint_ext]] }
            6 { lset steps end end+1 [list via [[$decoder getVia] getName]] }
            7 { lset steps end end+1 [list techvia [[$decoder getTechVia] getName]] }
            8 {
                lset steps end end+1 [list rect {*}[lindex $rects $rect]]
                incr rect
            }
            12 break
            default { error "decoder step $op, which a router's path of its own doesn't hold" }
        }
    }

    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set path_shapes {}
        while {[$iterator getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {![$shape isVia]} {
                lappend path_shapes [list [[$shape getTechLayer] getNumber] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                lappend path_shapes [list [[$box getTechLayer] getNumber] \
                    [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        }
        lappend shapes $path_shapes
    }
    if {[llength $shapes] != [llength $steps]} {
        error "[llength $steps] paths decoded but [llength $shapes] walked"
    }
    # A patch path's shape, which the iterator skips, from its point and offsets
    set tech [ord::get_db_tech]
    for {set i 0} {$i < [llength $steps]} {incr i} {
        set step [lindex $steps $i]
        set at [lsearch -index 0 $step rect]
        if {$at < 0} continue
        set point [lindex [lsearch -all -inline -index 0 [lrange $step 0 $at] point] end]
        if {$point eq "" || [lsearch -index 0 [lrange $step 0 $at] techvia] >= 0 || [lsearch -index 0 [lrange $step 0 $at] via] >= 0} {
            error "a patch path that is not a point and a rectangle on one layer: $step"
        }
        lassign $point - x y
        lassign [lindex $step $at] - dx0 dy0 dx1 dy1
        set layer [[$tech findLayer [lindex $step 0 1]] getNumber]
        lset shapes $i end+1 [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
    lmap step $steps shape $shapes { list $step $shape }
}

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}

proc box_union {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]
}

proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc shapes_touch {a b} {
    foreach sa $a {
        foreach sb $b {
            if {[lindex $sa 0] == [lindex $sb 0] && [boxes_touch [lrange $sa 1 end] [lrange $sb 1 end]]} {
                return 1
            }
        }
    }
    return 0
}

# A spare cluster's tie net that only lost pins keeps its A0 wiring less
# the branches that served the departed pins. A segment or via that
# touches no pin left on the net, and whose kept neighbours touch each
# other without it, is removed, again and again, when it has at most one
# kept neighbour, when it is a via whose neighbours all touch it on one
# layer (a via down to a departed pin from a straight run), or when it is
# a segment whose contacts all keep clear of one of its ends (a stub
# beyond its last joint). A patch stays while a kept segment or via
# touches it, and a kept group of metal under its layer's minimum area
# takes back the removed segments beside it (restore_min_area). The wire is
# then written anew from the kept paths, which must join every pin left,
# touch no departed pin and give exactly the kept shapes. The counts
# of kept and removed paths and of segments taken back are returned.
proc prune_tie_wire {net departed} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "[$net getName] has no wire" }
    set paths [wire_paths $wire]
    set count [llength $paths]

    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_shapes [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    set gone {}
    foreach iterm $departed {
        lappend gone {*}[pin_shapes [$iterm getInst] [[$iterm getMTerm] getName]]
    }

    set patch {}
    set via {}
    set terminal {}
    set shapes {}
    foreach entry $paths {
        lassign $entry step path_shapes
        lappend shapes $path_shapes
        lappend patch [expr {[lsearch -index 0 $step rect] >= 0}]
        lappend via [expr {[lsearch -index 0 $step techvia] >= 0 || [lsearch -index 0 $step via] >= 0}]
        set at_pin 0
        foreach pin $pins {
            if {[shapes_touch $path_shapes $pin]} { set at_pin 1; break }
        }
        lappend terminal $at_pin
    }
    set neighbours [lrepeat $count {}]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[shapes_touch [lindex $shapes $i] [lindex $shapes $j]]} {
                lset neighbours $i end+1 $j
                lset neighbours $j end+1 $i
            }
        }
    }

    # Pieces and pins in one group each, by the wire and by the pins' own metal
    pins_joined $count $shapes $neighbours $pins [lrepeat $count 1] "the A0 wire of [$net getName]"

    set kept [lrepeat $count 1]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $kept $i] || [lindex $patch $i] || [lindex $terminal $i]} continue
            set near {}
            set contacts {}
            foreach j [lindex $neighbours $i] {
                if {![lindex $kept $j] || [lindex $patch $j]} continue
                lappend near $j
                foreach a [lindex $shapes $i] {
                    foreach b [lindex $shapes $j] {
                        if {[shapes_touch [list $a] [list $b]]} { lappend contacts [overlap $a $b] }
                    }
                }
            }
            if {![pieces_joined $near $neighbours]} continue
            if {[llength $near] <= 1 || ([lindex $via $i] && [llength [lsort -unique -index 0 $contacts]] <= 1)
                    || (![lindex $via $i] && [one_end [lindex $shapes $i 0] $contacts])} {
                lset kept $i 0
                set changed 1
            }
        }
    }
    set back [restore_min_area $shapes $kept $via $patch $neighbours $gone]
    foreach i $back { lset kept $i 1 }
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $patch $i]} continue
        set near 0
        foreach j [lindex $neighbours $i] {
            if {[lindex $kept $j] && ![lindex $patch $j]} { set near 1 }
        }
        lset kept $i $near
    }

    pins_joined $count $shapes $neighbours $pins $kept "the pruned wire of [$net getName]"
    set expected [dict create]
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $kept $i]} continue
        foreach shape [lindex $shapes $i] {
            foreach box $gone {
                if {[shapes_touch [list $shape] [list $box]]} {
                    error "the pruned wire of [$net getName] still touches a departed pin at [lrange $box 1 end]"
                }
            }
            dict set expected $shape 1
        }
    }

    set block [$net getBlock]
    set tech  [ord::get_db_tech]
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach entry $paths keep $kept {
        if {!$keep} continue
        foreach step [lindex $entry 0] {
            set args [lrange $step 1 end]
            switch -- [lindex $step 0] {
                path    { $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1] }
                point   { $encoder addPoint {*}$args }
                via     { $encoder addVia [$block findVia [lindex $args 0]] }
                techvia { $encoder addTechVia [$tech findVia [lindex $args 0]] }
                rect    { $encoder addRect {*}$args }
            }
        }
    }
    $encoder end
    if {[lsort [wire_shapes $wire]] ne [lsort [dict keys $expected]]} {
        error "the pruned wire of [$net getName] was not written shape for shape"
    }
    set left 0
    foreach keep $kept { incr left $keep }
    list $left [expr {$count - $left}] [llength $back]
}

# A removed segment leaves a kept joint with less metal on its layer, and
# where a via stack is all that stays, its landing falls under the layer's
# minimum area (run close-8: 24 of the first splice's 44 rule markers on
# touched nets were Min Area on M2 of pruned tie nets). Each kept group of
# touching metal on one routing layer (kept pieces and the patches beside
# them) under the layer's minimum area takes back the removed segments on
# that layer that touch it, as A0 had them, until it meets the area or none
# is left; vias stay removed, and a segment that touches a departed pin is
# not taken back. The indices of the pieces taken back are returned.
proc restore_min_area {shapes kept via patch neighbours gone} {
    set tech [ord::get_db_tech]
    set dbu  [$tech getDbUnitsPerMicron]
    set min_area [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getArea] > 0} {
            dict set min_area [$layer getNumber] [expr {[$layer getArea] * $dbu * $dbu}]
        }
    }
    set count [llength $shapes]
    set back {}
    set changed 1
    while {$changed} {
        set changed 0
        # Pieces counted as kept metal: kept ones and patches beside them
        set metal {}
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $kept $i] && ![lindex $patch $i]} { lappend metal $i; continue }
            if {[lindex $patch $i]} {
                foreach j [lindex $neighbours $i] {
                    if {[lindex $kept $j] && ![lindex $patch $j]} { lappend metal $i; break }
                }
            }
        }
        dict for {number area} $min_area {
            set boxes {}
            foreach i $metal {
                foreach shape [lindex $shapes $i] {
                    if {[lindex $shape 0] == $number} { lappend boxes [lrange $shape 1 end] }
                }
            }
            foreach group [box_groups $boxes] {
                if {[union_area $group] >= $area} continue
                for {set i 0} {$i < $count} {incr i} {
                    if {[lindex $kept $i] || [lindex $via $i] || [lindex $patch $i]} continue
                    set own [lsearch -all -inline -index 0 [lindex $shapes $i] $number]
                    if {[llength $own] == 0} continue
                    set touch 0
                    foreach shape $own {
                        foreach box $group {
                            if {[boxes_touch [lrange $shape 1 end] $box]} { set touch 1 }
                        }
                    }
                    if {!$touch || [shapes_touch [lindex $shapes $i] $gone]} continue
                    lset kept $i 1
                    lappend back $i
                    set changed 1
                }
            }
            if {$changed} break
        }
    }
    return $back
}

# Boxes {x0 y0 x1 y1} in groups of touching ones
proc box_groups {boxes} {
    set groups {}
    set left $boxes
    while {[llength $left] > 0} {
        set group [list [lindex $left 0]]
        set left [lrange $left 1 end]
        set grown 1
        while {$grown} {
            set grown 0
            set rest {}
            foreach box $left {
                set touch 0
                foreach member $group {
                    if {[boxes_touch $box $member]} { set touch 1; break }
                }
                if {$touch} { lappend group $box; set grown 1 } else { lappend rest $box }
            }
            set left $rest
        }
        lappend groups $group
    }
    return $groups
}

# The area of a union of boxes {x0 y0 x1 y1}, on the grid of their edges
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    incr area [expr {($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# The overlap of two touching shapes on one layer
proc overlap {a b} {
    lassign $a layer ax0 ay0 ax1 ay1
    lassign $b -     bx0 by0 bx1 by1
    list $layer [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

# Whether all contacts on a segment stay clear of one of its ends, by more
# than half its width: a stub beyond its last joint
proc one_end {segment contacts} {
    lassign $segment - x0 y0 x1 y1
    set along [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set half  [expr {($along ? $x1 - $x0 : $y1 - $y0) / 2}]
    set low   [expr {$along ? $y0 : $x0}]
    set high  [expr {$along ? $y1 : $x1}]
    set reach_low 0
    set reach_high 0
    foreach contact $contacts {
        lassign $contact - cx0 cy0 cx1 cy1
        if {($along ? $cy0 : $cx0) <= $low + $half} { set reach_low 1 }
        if {($along ? $cy1 : $cx1) >= $high - $half} { set reach_high 1 }
    }
    expr {!($reach_low && $reach_high)}
}

# Whether the given pieces form one group by touching each other alone
proc pieces_joined {pieces neighbours} {
    if {[llength $pieces] <= 1} { return 1 }
    set reached [list [lindex $pieces 0]]
    set queue $reached
    while {[llength $queue] > 0} {
        set queue [lassign $queue i]
        foreach j [lindex $neighbours $i] {
            if {$j in $pieces && $j ni $reached} {
                lappend reached $j
                lappend queue $j
            }
        }
    }
    expr {[llength $reached] == [llength $pieces]}
}

# Every pin must share one group with the first, joined by the given
# pieces and by the pins' own boxes.
proc pins_joined {count shapes neighbours pins kept what} {
    set group [lrepeat $count -1]
    set pin_group [lrepeat [llength $pins] -1]
    set queue {}
    foreach i [lsearch -all -exact $kept 1] {
        if {[shapes_touch [lindex $shapes $i] [lindex $pins 0]]} {
            lset group $i 0
            lappend queue $i
        }
    }
    lset pin_group 0 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue i]
        set near [lindex $neighbours $i]
        foreach j $near {
            if {[lindex $kept $j] && [lindex $group $j] < 0} {
                lset group $j 0
                lappend queue $j
            }
        }
        for {set p 0} {$p < [llength $pins]} {incr p} {
            if {[lindex $pin_group $p] >= 0 || ![shapes_touch [lindex $shapes $i] [lindex $pins $p]]} continue
            lset pin_group $p 0
            foreach k [lsearch -all -exact $kept 1] {
                if {[lindex $group $k] < 0 && [shapes_touch [lindex $shapes $k] [lindex $pins $p]]} {
                    lset group $k 0
                    lappend queue $k
                }
            }
        }
    }
    set open [llength [lsearch -all -exact $pin_group -1]]
    if {$open > 0} {
        error "$what leaves $open of [llength $pins] pins apart"
    }
}

# ---------------------------------------------------------------- held-route input

# The DEF that the held route reads, with a routing obstruction for each
# {layer x0 y0 x1 y1} given. The DEF writer gives a partial placement
# blockage SOFT as well, which the DEF reader refuses, and placement
# blockages mean nothing to the router, so they are left out. Call it after
# the database is saved.
proc write_route_def {path obstructions} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
    foreach obstruction $obstructions {
        lassign $obstruction layer x0 y0 x1 y1
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    write_def $path
}
