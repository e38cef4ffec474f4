# -----------------------------------------------------------------------------
# detail_route.tcl
# Fill, detailed routing and the routed database
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage global_route
set block [ord::get_db_block]

if {![grt::have_routes]} {
    error "the global_route database holds no routes"
}

# ---------------------------------------------------------------- pins

# The router finds no access to a pin that straddles the die edge or misses
# its track (DRT-0255). The floorplan places them so; this stops the stage if
# any has moved since.
set misplaced [pins_off_track]
if {[llength $misplaced] > 0} {
    error "[llength $misplaced] pins lie outside the die or off their tracks: [lrange $misplaced 0 9]"
}

# ---------------------------------------------------------------- fill

# Decap and filler cells go in before routing, because the decap cells carry
# M1 shapes that the router must see. Every Vt has its own fill, since a gap
# takes the implant of its neighbours. The largest cells come first.
set fill_masters {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------- route

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/detail_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# ---------------------------------------------------------------- checks

# The router writes its last violations to the report, one entry each
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
    set drc_file [open $reports/detail_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

check_antennas -report_file $reports/antennas.txt
if {![design_is_routed]} {
    error "some nets are not routed"
}

set report [open $reports/detail_route.txt w]
puts $report [format "%-24s %d" "router violations" $markers]
close $report
report_design_area

# The database and DEF are written here, ahead of any parasitic extraction,
# which would drop the router's patches.
save_stage detail_route
write_def $build/detail_route.def
