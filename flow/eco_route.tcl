# -----------------------------------------------------------------------------
# eco_route.tcl
# Route of the nets that the timing ECO touched
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage eco_repair
set block [ord::get_db_block]

# ---------------------------------------------------------------- nets

set listed [open $build/eco_reroute.txt]
set names {}
set fill_masters {}
foreach line [split [read $listed] "\n"] {
    if {[regexp {^# fill (.*)$} $line -> masters]} {
        set fill_masters $masters
    } elseif {$line ne ""} {
        lappend names $line
    }
}
close $listed

if {[llength $names] == 0} {
    puts "no net to reroute"
    save_stage eco
    return
}

# ---------------------------------------------------------------- global route

# Only the listed nets are routed, against the capacity that the other nets'
# wires leave. On droute-1 the 4,568 nets of a repair with the margins of
# corners.tcl overflowed 105 edges by one to three tracks, in the issue queue
# and at the band ends, which detailed routing settles, so an overflow is
# reported rather than stopping the stage.
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the reroute list is not in the database"
    }
    grt::add_net_to_route $net
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# ---------------------------------------------------------------- fill and detailed route

filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route \
    -output_drc $reports/eco_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
}
save_stage eco
