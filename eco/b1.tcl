# -----------------------------------------------------------------------------
# b1.tcl
# Metal-only B1 respin on the routed A0 database
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/routing.tcl
source eco/wires.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

# ---------------------------------------------------------------- changes

routing_layers
global_route -start_incremental

source eco/rewire.tcl
source eco/credit_reserve.tcl
source eco/completer_abort.tcl

set report [open $reports/eco_changes.txt w]
dict for {name cells} $used {
    puts $report [format "%-18s %3d cells: %s" $name [llength $cells] [lsort -dictionary $cells]]
}
puts $report [format "%-18s %3d" "touched nets" [dict size $touched]]
close $report

set names [open $build/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $names $name
}
close $names

# ---------------------------------------------------------------- reroute

# Every net that gained or lost a pin loses its wires. No cell has moved, so
# placement and fill stay as they are, and the router keeps every other
# wire, though it reads the whole database. The other nets are not held as
# special wires in a smaller session, because the router does not check
# corner spacing against special wires, and such a reroute left M2.S.6 and
# M3.S.6 markers for the DRC deck. Nor are they held by giving their wires
# the type FIXED: the router then rerouted no other net, but left two M2
# shorts between new wires and held ones that it did not report (run
# close-4, 9898fed).
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets to route after the changes"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that no change touched. The wires of each net it names are removed too,
# and the route is run again. Those nets keep their A0 guides and are listed
# in their own file.
set access_nets [dict create]
for {set attempt 1} {1} {incr attempt} {
    file delete -force $reports/eco_route_drc.rpt
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $reports/eco_route_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break

    set named {}
    foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $output] {
        foreach token [regexp -all -inline {[^\s/()]+/[^\s/(),]+} $line] {
            lassign [split $token /] inst_name pin
            set pin  [string trimright $pin .:]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                foreach other [$block getInsts] {
                    if {[string map {\\ ""} [$other getName]] eq $inst_name} { set inst $other }
                }
            }
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
                lappend named $net
            }
        }
    }
    if {$attempt >= 3 || [llength $named] == 0} {
        error "detailed route of the respin stopped ($message) on attempt $attempt"
    }
    foreach net $named {
        dict set access_nets [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "attempt $attempt stopped on pin access; [llength $named] more nets lose their wires"
}

set names [open $build/eco_access_nets.txt w]
foreach name [lsort [dict keys $access_nets]] {
    puts $names $name
}
close $names

# ---------------------------------------------------------------- untouched nets

source eco/restore_routes.tcl

# ---------------------------------------------------------------- checks

set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set drc_file [open $reports/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}
puts "router violations after the respin: $markers"
check_antennas -report_file $reports/eco_antennas.txt

set report [open $reports/eco_changes.txt a]
puts $report [format "%-18s %3d" "pin access nets" [dict size $access_nets]]
puts $report [format "%-18s %3d" "router violations" $markers]
close $report

# A database with router violations is kept under its own name for
# inspection, and the stage stops.
if {$markers > 0} {
    save_stage eco_violations
    error "the respin is not routed clean: $markers router violations"
}
if {![design_is_routed]} {
    error "some nets are not routed after the respin"
}
save_stage eco
