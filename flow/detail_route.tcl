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

# The floorplan centres each pin on the die edge, so half of it lies outside
# the die, and many miss the track centres. The router then finds no access
# to some of them (DRT-0255). Each pin is slid inward to lie just inside the
# edge and its centre is moved to the nearest track of its layer.
proc nearest_track {tracks value} {
    set index [lsearch -sorted -real -bisect $tracks $value]
    set best [lindex $tracks [expr {max($index, 0)}]]
    set next [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
    expr {abs($next - $value) < abs($best - $value) ? $next : $best}
}

set die [$block getDieArea]
set pins_moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box   [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set grid [$block findTrackGrid $layer]
        if {$x0 < [$die xMin]} { set x1 [expr {$x1 + [$die xMin] - $x0}]; set x0 [$die xMin] }
        if {$x1 > [$die xMax]} { set x0 [expr {$x0 - ($x1 - [$die xMax])}]; set x1 [$die xMax] }
        if {$y0 < [$die yMin]} { set y1 [expr {$y1 + [$die yMin] - $y0}]; set y0 [$die yMin] }
        if {$y1 > [$die yMax]} { set y0 [expr {$y0 - ($y1 - [$die yMax])}]; set y1 [$die yMax] }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {($y0 + $y1) / 2}]
            set shift [expr {[nearest_track [$grid getGridY] $centre] - $centre}]
            set y0 [expr {$y0 + $shift}]
            set y1 [expr {$y1 + $shift}]
        } else {
            set centre [expr {($x0 + $x1) / 2}]
            set shift [expr {[nearest_track [$grid getGridX] $centre] - $centre}]
            set x0 [expr {$x0 + $shift}]
            set x1 [expr {$x1 + $shift}]
        }
        if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} continue
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        odb::dbBox_create $moved $layer $x0 $y0 $x1 $y1
        $moved setPlacementStatus PLACED
        incr pins_moved
    }
}
puts "$pins_moved pins moved inside the die and onto tracks"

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
