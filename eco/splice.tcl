# -----------------------------------------------------------------------------
# splice.tcl
# Held-route wiring spliced into the patched database
# -----------------------------------------------------------------------------

source flow/common.tcl
source eco/wires.tcl
source eco/rule_check.tcl

read_db $build/eco_patched.odb
set block [ord::get_db_block]

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/eco_held_route.odb
set routed_block [[$routed_db getChip] getBlock]

# ---------------------------------------------------------------- splice

# The nets that the held route wired are the ones it left regular. Each
# must be a net without wires in the patched database.
set spliced 0
foreach net [$routed_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set target [$block findNet [$net getName]]
    if {$target eq "NULL"} {
        error "the held route wired [$net getName], which the patched database lacks"
    }
    if {[$target getWire] ne "NULL"} {
        error "the held route wired [$net getName], which kept its A0 wires"
    }
    copy_wire $net $target
    if {[lsort [wire_shapes [$target getWire]]] ne [lsort [wire_shapes [$net getWire]]]} {
        error "the wire of [$net getName] did not copy shape for shape"
    }
    incr spliced
}
odb::dbDatabase_destroy $routed_db
puts "$spliced nets spliced from the held route"

# ---------------------------------------------------------------- router violations

# The router's own markers go back to the held route as the rule check's
# do, below, and the splice is then not checked. Close-10's first held
# route left one short of a new net on a held M2 wire.
set drc_file [open $reports/eco_route_drc.rpt]
set router_report [read $drc_file]
close $drc_file
set router_markers [regexp -all -line {^\s*violation type:} $router_report]
puts "router violations after the held route: $router_markers"
if {$router_markers > 0} {
    save_stage eco_violations
}

# ---------------------------------------------------------------- rule check

# The router keeps the plain spacing to special wires but not the corner
# spacing or the end-of-line keep-outs, so new wires can break those next to
# held ones. Its checker reads the spliced database. Markers that A0 has
# in the same boxes are left out, and corner spacings between a routed and
# a held net are mended in place (below). Each other marker that names a
# touched net sends that net back to the held route, with an obstruction
# 9 nm wider than the marker on its layer. The router keeps the plain
# spacing to it, and a wider one reached the pins next to some markers.
# The database keeps no obstruction, only the held route's DEF does.
set names [open $build/eco_touched.txt]
set touched [dict create]
foreach name [split [string trim [read $names]] \n] {
    dict set touched $name 1
}
close $names

# A marker between a routed net and a pruned tie net, which kept its A0
# wires, sends back only the routed net.
set names [open $build/eco_pruned.txt]
set pruned [dict create]
foreach name [split [string trim [read $names]] \n] {
    dict set pruned $name 1
}
close $names

# The checker reads only the touched nets' regions. On the whole die it
# held about 43 GB at eight threads, nearly all of a 47 GB machine, and so
# did one box around all touched nets. Each touched net gives the box of its
# wire and its pins' cells, grown by check_margin. A box joins a group when
# the group's box grows by less than half the area the two add, and up to
# check_area, so that the groups stay compact. A marker that names a
# touched net lies on that net's wire or pins, so it lies inside a box; one
# that two boxes share is counted once.
set check_margin [dbu 2.0]
set check_area   [expr {[dbu 40.0] * [dbu 40.0]}]
set net_boxes {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the touched net $name is not in the spliced database"
    }
    set xs {}
    set ys {}
    if {[$net getWire] ne "NULL"} {
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape - x0 y0 x1 y1
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
    }
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        lappend xs [$cell xMin] [$cell xMax]
        lappend ys [$cell yMin] [$cell yMax]
    }
    if {[llength $xs] == 0} {
        error "the touched net $name has neither wires nor pins to check"
    }
    lappend net_boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $check_margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $check_margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $check_margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $check_margin}]]
}

set check_boxes {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $net_boxes]] {
    set joined 0
    for {set index 0} {$index < [llength $check_boxes]} {incr index} {
        set group [lindex $check_boxes $index]
        set union [box_union $group $box]
        set added [expr {[box_area $group] + [box_area $box]}]
        if {[box_area $union] <= 1.5 * $added && [box_area $union] <= $check_area} {
            lset check_boxes $index $union
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend check_boxes $box
    }
}

set_routing_layers -signal M2-M7 -clock M4-M7
if {$router_markers > 0} {
    set markers [check_markers $router_report]
} else {
    # A0's own markers in the same boxes, from a session of its own on the
    # start database (eco/box_check.tcl), are left out.
    set box_file [open $build/eco_check_boxes.txt w]
    puts $box_file [join $check_boxes \n]
    close $box_file
    set a0_markers [dict create]
    foreach marker [check_in_session $::env(ECO_START) $reports/eco_check_a0.rpt] {
        dict set a0_markers $marker 1
    }

    set checked_area 0.0
    foreach box $check_boxes {
        lassign $box x0 y0 x1 y1
        set checked_area [expr {$checked_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
    set all_markers [check_boxes_into $check_boxes $reports/eco_check.rpt]
    set markers [markers_not_in $all_markers $a0_markers]
    set die_area [expr {[um [[$block getDieArea] dx]] * [um [[$block getDieArea] dy]]}]
    set largest [tcl::mathfunc::max {*}[lmap box $check_boxes {box_area $box}]]
    puts [format "rule check on %d boxes around %d touched nets, %.0f um2 (%.1f%% of the die), largest %.0f um2, %d markers, %d of them also in A0" \
        [llength $check_boxes] [dict size $touched] $checked_area \
        [expr {100.0 * $checked_area / $die_area}] [expr {$largest / [dbu 1.0] / [dbu 1.0]}] \
        [llength $all_markers] [expr {[llength $all_markers] - [llength $markers]}]]

    # A corner spacing marker between a routed net and a held one is mended
    # in place: the routed shape runs on beside the held one
    # (corner_extension). The database is saved and its boxes checked again
    # in a session of its own, since this session's checker would not see
    # the replaced wires, and a marker that remains goes back to the held
    # route with the others.
    set tech [[ord::get_db] getTech]
    set segments [dict create]
    foreach marker $markers {
        lassign $marker type sources layer x0 y0 x1 y1
        if {$type ne "Corner Spacing" || [llength $sources] != 2} continue
        set routed {}
        set held {}
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} { set routed {}; break }
            if {[dict exists $touched $name] && ![dict exists $pruned $name]} {
                lappend routed $name
            } else {
                lappend held $name
            }
        }
        if {[llength $routed] != 1 || [llength $held] != 1} continue
        set routed_net [$block findNet [lindex $routed 0]]
        set held_net   [$block findNet [lindex $held 0]]
        if {$routed_net eq "NULL" || $held_net eq "NULL"} {
            error "a marker names [join [concat $routed $held] { and }], not both in the spliced database"
        }
        if {[$routed_net getWire] eq "NULL" || [$held_net getWire] eq "NULL"} continue
        set segment [corner_extension [$tech findLayer $layer] \
            [lmap value [list $x0 $y0 $x1 $y1] { expr {round([dbu $value])} }] \
            [wire_shapes [$routed_net getWire]] [wire_shapes [$held_net getWire]]]
        if {$segment eq {}} continue
        dict lappend segments [lindex $routed 0] $segment
        puts [format "%-22s %-4s %s runs on beside %s: %s" $type $layer [lindex $routed 0] [lindex $held 0] $segment]
    }
    if {[dict size $segments] > 0} {
        dict for {name added} $segments {
            set net [$block findNet $name]
            copy_wire $net $net {} $added
        }
        set report [open $reports/eco_changes.txt a]
        puts $report [format "%-18s %3d on %d nets" "corner extensions" \
            [llength [concat {*}[dict values $segments]]] [dict size $segments]]
        close $report
        save_stage eco_extended
        set all_markers [check_in_session $build/eco_extended.odb $reports/eco_check_extended.rpt]
        set markers [markers_not_in $all_markers $a0_markers]
        puts [format "rule check after the extensions: %d markers, %d of them also in A0" \
            [llength $all_markers] [expr {[llength $all_markers] - [llength $markers]}]]
    }
}
set found {}
set rerouted [dict create]
foreach marker $markers {
    lassign $marker type sources layer x0 y0 x1 y1
    set nets {}
    set wired {}
    foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $touched $name]} {
            lappend nets $name
            if {![dict exists $pruned $name]} { lappend wired $name }
        }
    }
    if {[llength $nets] == 0} {
        if {$router_markers > 0} {
            error "a router marker of the held route names no touched net: $sources"
        }
        continue
    }
    if {[llength $wired] > 0} { set nets $wired }
    lappend found [list $layer [expr {round([dbu $x0]) - 9}] [expr {round([dbu $y0]) - 9}] \
        [expr {round([dbu $x1]) + 9}] [expr {round([dbu $y1]) + 9}]]
    foreach name $nets {
        dict set rerouted $name 1
    }
    puts [format "%-22s %-4s %s" $type $layer $sources]
}

set obstructions {}
if {[file exists $build/eco_obstructions.txt]} {
    set obstruction_file [open $build/eco_obstructions.txt]
    set obstructions [split [string trim [read $obstruction_file]] \n]
    close $obstruction_file
}

set report [open $reports/eco_changes.txt a]
puts $report [format "%-18s %3d" "spliced nets" $spliced]
puts $report [format "%-18s %3d" "rule markers" [llength $found]]
close $report

if {[llength $found] > 0} {
    dict for {name -} $rerouted {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    save_stage eco_patched
    set obstructions [concat $obstructions $found]
    set obstruction_file [open $build/eco_obstructions.txt w]
    puts $obstruction_file [join $obstructions \n]
    close $obstruction_file
    write_route_def $build/eco_patched.def $obstructions
    puts "[llength $found] rule markers on touched nets, [dict size $rerouted] nets go back to the held route"
    exit
}

# ---------------------------------------------------------------- checks

check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} {
    error "some nets are not routed after the respin"
}
save_stage eco
