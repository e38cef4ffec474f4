# -----------------------------------------------------------------------------
# held_route.tcl
# Route of the changed nets with every other wire held
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/routing.tcl
source eco/wires.tcl

# ---------------------------------------------------------------- libraries

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
read_def $build/eco_patched.def
set block [ord::get_db_block]

# ---------------------------------------------------------------- held nets

# Every net that kept its wires is made special, with each of its shapes as
# a special wire. The router routes no special net and checks its shapes as
# obstructions, so a new wire can neither move a held one nor cross it
# unreported. Nets without wires are the ones the changes touched.
set held {}
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
        continue
    }

    set special [odb::dbSWire_create $net ROUTED]
    foreach piece [wire_pieces $wire] {
        odb::dbSBox_create $special {*}[lrange $piece 1 end] NONE
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held [$net getName]
}
puts "[llength $held] nets held as special wires, [llength $open] to route"

set names [open $build/eco_route_nets.txt w]
foreach name [lsort $open] {
    puts $names $name
}
close $names

# ---------------------------------------------------------------- route

routing_layers
global_route \
    -guide_file $build/eco_route.guide \
    -congestion_report_file $reports/eco_congestion.rpt \
    -allow_congestion \
    -verbose

detailed_route \
    -output_drc $reports/eco_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

write_db $build/eco_held_route.odb
