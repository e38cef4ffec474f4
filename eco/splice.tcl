# -----------------------------------------------------------------------------
# splice.tcl
# Held-route wiring spliced into the patched database
# -----------------------------------------------------------------------------

source flow/common.tcl
source eco/wires.tcl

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

# ---------------------------------------------------------------- checks

set markers 0
set drc_file [open $reports/eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "router violations after the held route: $markers"
check_antennas -report_file $reports/eco_antennas.txt

set report [open $reports/eco_changes.txt a]
puts $report [format "%-18s %3d" "spliced nets" $spliced]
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
