# -----------------------------------------------------------------------------
# prune_tie_wire_test.tcl
# Tie-net pruning of the B1 respin on a small database that the test builds
# -----------------------------------------------------------------------------
#
# A tie cell and three inverters in one row, the tie net on all three
# inputs, wired as the detailed router writes a wire: an M2 run over the
# pins, with a via down to each, every segment and via a path of its own.
# Each case builds the database anew, takes pins off the net and prunes.
# Run with: openroad -no_init -no_splash -exit tests/prune_tie_wire_test.tcl

source eco/wires.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef

set failed 0
set passed 0

# Pin centres: the tie cell's L at x 135, each inverter's A at its x + 27.
# Each case has a row of its own, two rows above the last.
set pin_x {135 1107 2187 3267}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] prune_test]
set row -1

# A tie cell and the given number of inverters in a row at y0, the tie net
# on the tie cell's output and every inverter's input
proc place_cells {name y0 count} {
    global db block
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
    $tie setLocation 0 $y0
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L] connect $net
    for {set k 1} {$k <= $count} {incr k} {
        set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${name}_inv$k]
        $inst setLocation [expr {$k * 1080}] $y0
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
    }
    return $net
}

proc build_case {name extra_paths skip_via} {
    global pin_x db block row
    set tech [$db getTech]
    set y0 [expr {[incr row] * 540}]
    set net [place_cells $name $y0 3]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach x0 [lrange $pin_x 0 end-1] x1 [lrange $pin_x 1 end] {
        $encoder newPath [$tech findLayer M2] ROUTED
        $encoder addPoint $x0 [expr {$y0 + 135}]
        $encoder addPoint $x1 [expr {$y0 + 135}]
    }
    foreach x $pin_x k {0 1 2 3} {
        if {$k == $skip_via} continue
        $encoder newPath [$tech findLayer M1] ROUTED
        $encoder addPoint $x [expr {$y0 + 135}]
        $encoder addTechVia [$tech findVia VIA12]
    }
    foreach path $extra_paths {
        lassign $path layer x0 ya x1 yb
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x0 [expr {$y0 + $ya}]
        $encoder addPoint $x1 [expr {$y0 + $yb}]
    }
    $encoder end
    return $net
}

# The named inverters' inputs leave the tie net for a net of their own.
proc depart {net names} {
    set block [$net getBlock]
    set case [string range [$net getName] 0 end-4]
    set departed {}
    foreach name $names {
        set iterm [[$block findInst ${case}_$name] findITerm A]
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block ${case}_${name}_in]
        lappend departed $iterm
    }
    return $departed
}

proc expect {case script pattern} {
    global failed passed
    set status [catch {uplevel 1 $script} result]
    if {$pattern eq "ok"} {
        set good [expr {$status == 0}]
    } else {
        set good [expr {$status != 0 && [string match $pattern $result]}]
    }
    if {$good} {
        incr passed
        puts "pass  $case: $result"
    } else {
        incr failed
        puts "FAIL  $case: status $status, $result"
    }
    return $result
}

# ---------------------------------------------------------------- good cases

# The last inverter leaves: its via and the run's last segment go.
set net [build_case end {} -1]
set before [wire_shapes [$net getWire]]
set result [expect "end pin leaves" { prune_tie_wire $net [depart $net inv3] } ok]
expect "end pin leaves, 5 of 7 paths kept" { expr {$result eq {5 2 0} ? "5 2 0" : [error "kept $result"]} } ok
expect "end pin leaves, kept shapes are A0's" {
    set extra [shapes_minus [wire_shapes [$net getWire]] $before]
    expr {[llength $extra] == 0 ? "none new" : [error "new shapes: $extra"]}
} ok

# The middle inverter leaves: only its via goes, since the run goes on to
# the last inverter.
set net [build_case middle {} -1]
set result [expect "middle pin leaves" { prune_tie_wire $net [depart $net inv2] } ok]
expect "middle pin leaves, 6 of 7 paths kept" { expr {$result eq {6 1 0} ? "6 1 0" : [error "kept $result"]} } ok

# A via stack: the tie cell's pin and the first inverter's are joined on
# M3 through M1-M2-M3 stacks, and an M2 segment runs from the first
# inverter's stack to the second inverter's via. When the second inverter
# leaves, its via goes and the segment would leave the stack's M2 landing
# alone, under M2's minimum area; the segment is taken back, the via not.
proc build_stack_case {name {patch 0}} {
    global pin_x db block row
    set tech [$db getTech]
    set y0 [expr {[incr row] * 540}]
    set net [place_cells $name $y0 2]
    set y [expr {$y0 + 135}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach x [lrange $pin_x 0 1] {
        $encoder newPath [$tech findLayer M1] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia VIA12]
        $encoder newPath [$tech findLayer M2] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia VIA23]
    }
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint [lindex $pin_x 0] $y
    $encoder addPoint [lindex $pin_x 1] $y
    $encoder newPath [$tech findLayer M2] ROUTED
    $encoder addPoint [lindex $pin_x 1] $y
    $encoder addPoint [lindex $pin_x 2] $y
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint [lindex $pin_x 2] $y
    $encoder addTechVia [$tech findVia VIA12]
    if {$patch} {
        $encoder newPath [$tech findLayer M2] ROUTED
        $encoder addPoint [lindex $pin_x 1] $y
        $encoder addRect -40 -9 0 9
    }
    $encoder end
    return $net
}

set net [build_stack_case stack]
set before [wire_shapes [$net getWire]]
set result [expect "stack pin leaves" { prune_tie_wire $net [depart $net inv2] } ok]
expect "stack pin leaves, 6 of 7 paths kept, 1 taken back" {
    expr {$result eq {6 1 1} ? "6 1 1" : [error "kept $result"]}
} ok
expect "stack pin leaves, kept shapes are A0's" {
    set extra [shapes_minus [wire_shapes [$net getWire]] $before]
    expr {[llength $extra] == 0 ? "none new" : [error "new shapes: $extra"]}
} ok

# The same with the router's patch on the first inverter's M2 landing
# (a RECT, which the path iterator skips): the patch stays, the landing
# with it meets the minimum area, and the segment goes.
set net [build_stack_case patch 1]
set before [wire_shapes [$net getWire]]
expect "patched stack, the patch is a shape" {
    expr {[lsearch -glob $before {13 1067 * 1107 *}] >= 0 ? "found" : [error "no patch in $before"]}
} ok
set result [expect "patched stack pin leaves" { prune_tie_wire $net [depart $net inv2] } ok]
expect "patched stack pin leaves, 6 of 8 paths kept, none taken back" {
    expr {$result eq {6 2 0} ? "6 2 0" : [error "kept $result"]}
} ok
expect "patched stack pin leaves, the patch is kept" {
    expr {[lsearch -glob [wire_shapes [$net getWire]] {13 1067 * 1107 *}] >= 0 ? "kept" : [error "patch gone"]}
} ok

# ---------------------------------------------------------------- bad cases

# The A0 wire lacks the via to the second inverter, so a pin is apart
# before anything is pruned.
set net [build_case open {} 2]
expect "open A0 wire" { prune_tie_wire $net [depart $net inv3] } "*A0 wire of open_net leaves * of 3 pins apart"

# An M1 jumper joins the first and second inverters' pins directly, so the
# kept wire still touches the second when it leaves.
set net [build_case jumper {{M1 1107 135 2187 135}} -1]
expect "jumper on a departed pin" { prune_tie_wire $net [depart $net inv2] } "*still touches a departed pin*"

# A wire written with a shape that the kept paths don't have
set net [build_case mismatch {} -1]
rename wire_shapes wire_shapes_true
proc wire_shapes {wire} { concat [wire_shapes_true $wire] {{13 0 0 10 10}} }
expect "written wire differs" { prune_tie_wire $net [depart $net inv3] } "*not written shape for shape"
rename wire_shapes {}
rename wire_shapes_true wire_shapes

puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
