# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted wires
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

load_stage detail_route
set block [ord::get_db_block]

read_corner_libraries
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# ---------------------------------------------------------------- parasitics

# The kit has one set of extraction rules. The SPEF comes from a session of
# its own (flow/extract.tcl), because extraction drops the router's patches
# from the database in memory, and the ECO of droute-1 that extracted here
# left 3.8 million violations for the router. Each corner reads the SPEF on
# its own, since a single read leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
    read_spef -corner $corner $build/detail_route.spef
}
report_corners $reports/eco_before.txt

set setup_slack [sta::worst_slack_scene slow max]
set hold_slack  [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]

# ---------------------------------------------------------------- repair

# Setup is repaired by Vt swaps alone, which keep every cell's footprint,
# pins and place, and so every wire: the database needs no reroute. Hold is
# not repaired here, because a hold cell needs a reroute, and that reroute
# failed twice on close-1 (section The Closing Run of the closure record).
# Only a shortfall against the extracted setup margin is repaired, so a
# database that meets it passes through unchanged.
set setup_margin [expr {$repair_margin(setup_extracted) * 1e-12}]
if {$setup_slack >= $setup_margin} {
    puts "setup met with margin on extracted wires; the database passes unchanged"
    save_stage eco
    return
}

proc footprint {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The router must follow the resizer's changes, which otherwise crash it
# (SIGSEGV in addDirtyNet, test eco-3). Nothing is rerouted, so the
# incremental route is never ended.
global_route -start_incremental
repair_timing -setup -setup_margin $repair_margin(setup_extracted) -repair_tns 100 -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# The Liberty footprints group some sizes together (INVx1 with INVx2, and
# the delay cells with BUFx4), so a swap to another size is taken back.
set swapped 0
set restored 0
foreach inst [$block getInsts] {
    set old [dict get $before [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[footprint $old] eq [footprint $new]} {
        incr swapped
    } else {
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr restored
    }
}
puts "$swapped Vt swaps kept, $restored size changes taken back"
report_corners $reports/eco_after.txt
check_placement -verbose
save_stage eco
