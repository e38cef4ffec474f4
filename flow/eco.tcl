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

# Only a shortfall against the extracted margins is repaired, so a database
# that meets them passes through unchanged.
set setup_margin [expr {$repair_margin(setup_extracted) * 1e-12}]
set hold_margin  [expr {$repair_margin(hold_extracted) * 1e-12}]
set reroute [open $build/eco_reroute.txt w]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
    puts "timing met with margin on extracted wires; the database passes unchanged"
    close $reroute
    save_stage eco_repair
    return
}

# A Vt swap keeps the cell's footprint and pins, and so its wires
proc footprint {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}
}

# Each instance's footprint and place before repair, so that the nets of
# new, resized and moved cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
}

# The fill and decap cells come out and go back in the same masters, largest first
set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        dict set fill_masters [$master getName] [$master getWidth]
    }
}
set fill_masters [dict keys [lsort -stride 2 -index 1 -integer -decreasing $fill_masters]]
remove_fillers

# The incremental route is started only so that the router follows the
# resizer's changes, which otherwise crash it (SIGSEGV in addDirtyNet). It is
# never ended here, and the touched nets are routed in a session of their
# own (flow/eco_route.tcl).
global_route -start_incremental

# Setup is repaired by sizing, Vt and pin swaps only, which keep every net and
# so its extracted wires. Buffering rebuilds a net from its global route, and
# on the routed database that stopped on a net whose route the detailed
# router had changed (RSZ-0074, first ECO of droute-1); a placement estimate
# beside the extracted wires is refused (EST-0104).
if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $repair_margin(setup_extracted) -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_hold $repair_margin(hold_extracted)
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# The touched nets lose their wires here and are routed in the next session,
# where the global router reads its capacity with those wires gone. Ended in
# this session, the incremental route would count the old wires as
# blockages for good, and in eco-1 and eco-2 that sent rerouted nets on
# detours of up to 420 um through the issue queue (u_issue.bank_row[16]
# grew by 75 um, with the slew misses of signoff-2 on it).
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $reroute $name
}
puts $reroute "# fill [join $fill_masters]"
close $reroute
puts "[dict size $touched] nets to reroute after repair"
save_stage eco_repair
