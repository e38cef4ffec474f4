# -----------------------------------------------------------------------------
# b1.tcl
# Metal-only B1 respin on the routed A0 database
# -----------------------------------------------------------------------------

source flow/common.tcl
source eco/wires.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

# ---------------------------------------------------------------- changes

source eco/rewire.tcl
source eco/credit_reserve.tcl
source eco/completer_abort.tcl

set report [open $reports/eco_changes.txt w]
dict for {name cells} $used {
    puts $report [format "%-18s %3d cells: %s" $name [llength $cells] [lsort -dictionary $cells]]
}
puts $report [format "%-18s %3d" "touched nets" [dict size $touched]]
close $report

set report [open $reports/eco_spares.txt w]
foreach choice $spare_choices {
    lassign $choice name inst verdict
    puts $report [format "%-16s %-22s %s" $name $inst [expr {$verdict eq "taken" ? "taken" : "passed over, $verdict"}]]
}
close $report

set names [open $build/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $names $name
}
close $names

# ---------------------------------------------------------------- patched database

# Every net that gained or lost a pin loses its wires, and the held route of
# eco/held_route.tcl routes exactly those nets. No cell has moved, so
# placement and fill stay as they are. The held route reads the DEF, because
# making nets special in a session read from an .odb is known to crash.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets lose their wires"

save_stage eco_patched
write_route_def $build/eco_patched.def {}
