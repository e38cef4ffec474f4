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
    return $pieces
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
# copied onto itself gets a new wire, which replaces the old one.
proc copy_wire {source target {wire_type {}}} {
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
