# -----------------------------------------------------------------------------
# corner_extension_test.tcl
# The corner spacing mend of the B1 respin's splice, on shapes and on a
# small database that the test builds
# -----------------------------------------------------------------------------
#
# Each case gives a marker and the routed and held shapes about it, as the
# router's checker and wire_shapes give them ({layer number x0 y0 x1 y1},
# database units), and the centre line that corner_extension must return,
# or {} where it must leave the marker to the held route. The first case is
# the marker of net6240 beside _47599_ on M2 in close-10's first held route.
# Run with: openroad -no_init -no_splash -exit tests/corner_extension_test.tcl

source eco/wires.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef

set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set n2 [$m2 getNumber]

set failed 0
set passed 0

proc expect {case got want} {
    global failed passed
    if {$got eq $want} {
        incr passed
        puts "pass  $case: {$got}"
    } else {
        incr failed
        puts "FAIL  $case: {$got}, expected {$want}"
    }
}

# Each case: name, layer, marker, routed shapes, held shapes (each shape
# {layer x0 y0 x1 y1}) and the centre line expected.
set marker2 {36131 46026 36134 46044}
set marker3 {37998 45259 38016 45259}
set cases {
    "M2, routed east of held (close-10, net6240)" M2 marker2
        {{M2 36134 46008 36400 46026}} {{M2 36085 46044 36131 46062}} {M2 36122 46017 36143 46017}
    "M2, routed west of held" M2 marker2
        {{M2 35900 46008 36131 46026}} {{M2 36134 46044 36300 46062}} {M2 36122 46017 36143 46017}
    "M2, a held shape shorter than a width is covered to its far end" M2 marker2
        {{M2 36134 46008 36400 46026}} {{M2 36121 46044 36131 46062}} {M2 36130 46017 36143 46017}
    "M2, a via pad and a run of the routed net touch the marker" M2 marker2
        {{M2 36134 46008 36162 46026} {M2 36153 46008 36700 46026} {M3 36144 46000 36162 46100}}
        {{M2 36085 46044 36131 46062}} {M2 36122 46017 36143 46017}
    "M3, marker of no height, routed north of held" M3 marker3
        {{M3 38016 45259 38034 45500}} {{M3 37980 45000 37998 45259}} {M3 38025 45250 38025 45268}
    "M3, routed south of held" M3 marker3
        {{M3 38016 45000 38034 45259}} {{M3 37980 45259 37998 45500}} {M3 38025 45250 38025 45268}
    "same track" M2 marker2
        {{M2 36134 46026 36400 46044}} {{M2 36085 46026 36131 46044}} {}
    "already a parallel run" M2 marker2
        {{M2 36100 46008 36400 46026}} {{M2 36085 46044 36131 46062}} {}
    "no routed shape at the marker" M2 marker2
        {{M2 36200 46008 36400 46026}} {{M2 36085 46044 36131 46062}} {}
    "routed shape on another layer" M2 marker2
        {{M3 36134 46008 36400 46026}} {{M2 36085 46044 36131 46062}} {}
    "routed run two tracks wide" M2 marker2
        {{M2 36134 45990 36400 46026}} {{M2 36085 46044 36131 46062}} {}
    "no held shape at the marker" M2 marker2
        {{M2 36134 46008 36400 46026}} {} {}
}

proc numbered {shapes} {
    global tech
    lmap shape $shapes { lreplace $shape 0 0 [[$tech findLayer [lindex $shape 0]] getNumber] }
}

foreach {name layer marker routed held want} $cases {
    expect $name [corner_extension [$tech findLayer $layer] [set $marker] [numbered $routed] [numbered $held]] $want
}

# ---------------------------------------------------------------- on a wire

# copy_wire with a segment: the net keeps every shape it had and gains the
# segment's box, the centre line with half a width at each end.
set block [odb::dbBlock_create [odb::dbChip_create [ord::get_db] $tech] corner_test]
set net [odb::dbNet_create $block routed]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m2 ROUTED
$encoder addPoint 36143 46017
$encoder addPoint 36391 46017
$encoder end
set before [wire_shapes [$net getWire]]
copy_wire $net $net {} [list [corner_extension $m2 {36131 46026 36134 46044} \
    $before [list [list $n2 36085 46044 36131 46062]]]]
set after [wire_shapes [$net getWire]]
expect "copy keeps the old shapes" [llength [shapes_minus $before $after]] 0
expect "copy adds the segment's box" [shapes_minus $after $before] [list [list $n2 36113 46008 36152 46026]]

puts "$passed passed, $failed failed"
if {$failed > 0} { exit 1 }
