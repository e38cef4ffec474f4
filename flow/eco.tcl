# -----------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted wires
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_leaves.tcl
source flow/slow_nets.tcl

# ECO_PASS=survey lists the nets that the changes touch and stops
set survey [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "survey"}]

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

# Data slews get a repeater above 90% of the kit's 320 ps limit, at either
# corner, so that the reroute of the ECO's own changes cannot push a pin over.
set slew_threshold 288.0
set slow_pins [llength [slow_data_pins $slew_threshold]]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_rules.txt
puts "$slow_pins data pins over $slew_threshold ps on extracted wires"

# ---------------------------------------------------------------- repair

# Only a shortfall against the extracted margins is repaired, so a database
# that meets them passes through unchanged.
set setup_margin [expr {$repair_margin(setup_extracted) * 1e-12}]
set hold_margin  [expr {$repair_margin(hold_extracted) * 1e-12}]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $slow_pins == 0} {
    puts "timing and slews met with margin on extracted wires; the database passes unchanged"
    if {$survey} {
        close [open $build/eco_survey.txt w]
        exit
    }
    save_stage eco
    exit
}

# Each instance's master and place before repair, so that the nets of new,
# resized, Vt-swapped and moved cells can be found afterwards. A Vt swap
# needs its nets rerouted too, because the kit's Vt flavours differ in their
# pin shapes: close-1 kept the wires of 50 swapped cells and sign-off found
# 157 nets open at M1.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# The incremental route takes its capacity from the wires in place when it
# starts, and does not get back what a net frees when its wires are removed
# later. In eco-4 that sent the rerouted nets round their own old tracks
# (net13349, 12 um of pins, routed 181 um) and left 77 slew misses. So a
# survey pass of this script first makes the same changes and lists the nets
# that they touch, and the reroute pass removes those nets' wires here,
# before the route starts. In test survey-1 that cut the touched nets'
# global-route length by a quarter, and the DMA-band repeater nets' by half.
set survey_file $build/eco_survey.txt
if {!$survey} {
    set survey_names [open $survey_file]
    set cleared 0
    foreach name [split [string trim [read $survey_names]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    close $survey_names
    puts "$cleared wires of surveyed nets removed ahead of the reroute"
}

# Nets whose pins the detailed route of an earlier run of this pass found
# without an access point (DRT-1231, below) lose their wires too. They keep
# their guides from the routed database. The file is empty when no run
# stopped so.
set access_file $build/eco_access_nets.txt
set access_nets [dict create]
if {!$survey} {
    if {![file exists $access_file]} { close [open $access_file w] }
    set names [open $access_file]
    foreach name [split [string trim [read $names]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$access_file names $name, which the database lacks"
        }
        dict set access_nets $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    close $names
    puts "[dict size $access_nets] wires of nets without pin access in an earlier run removed"
}

# The router must follow the resizer's changes, which otherwise crash it
# (SIGSEGV in addDirtyNet, test eco-3).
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

# As at global route, hold repair may not spend the setup margin.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $repair_margin(hold_extracted) \
    -setup_margin $repair_margin(setup_extracted) -max_buffer_percent 40
set_dont_use $delay_cells

# Last, since the repeaters' nets have no parasitics until they are routed
# (flow/slow_nets.tcl)
if {$slow_pins > 0} {
    puts "[repeat_slow_nets $slew_threshold] repeaters added"
}
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# A cell's pin access depends on the cells that abut it in its row. In test
# ecofix the detailed router stopped on the SE pin of
# u_match.g_entry[48].successor[1] (DRT-1231), a flop that the ECO had not
# touched but had framed with two new hold buffers, one abutting each side;
# the flop's own wires still ended on its old access points. So the nets of
# every cell within a site or two of a new, resized, swapped or moved cell
# in the same row are rerouted too.
set reach [dbu 0.3]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
}
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach item [dict get $rows [$box yMin]] {
        lassign $item low high other
        if {$other eq $inst || $high < [$box xMin] - $reach || $low > [$box xMax] + $reach} continue
        incr neighbours
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
}
puts "[llength $changed] cells changed, $neighbours row neighbours"

if {$survey} {
    set survey_names [open $survey_file w]
    foreach name [lsort [dict keys $touched]] {
        puts $survey_names $name
    }
    close $survey_names
    puts "survey: [dict size $touched] nets to reroute"
    exit
}

# The incremental route took its capacity with the touched nets' wires in
# place, and it does not get it back when they are removed, so a net can be
# sent round its own old tracks (eco-1 lengthened u_issue.bank_row[16] by
# 75 um, eco-2 some nets by up to 420 um). Routing the touched nets in a
# session of their own avoids that, but is untried with the neighbours'
# nets included, so the reroute stays in this session as in eco-1.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets rerouted after repair"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7

# The router can still stop on a pin without an access point (DRT-1231) on
# a net that kept its wires: the clean build of close-6 stopped so at
# u_issue.g_queue[3].row[6]/D, five minutes into the route, after its
# clock-tree database had come out different from close-5's. A second
# route in the same session then ran its 64 passes on a stale state and
# ended with the first attempt's 5,185 violations (test access-1), so the
# nets that the router names are added to $access_file and the session
# exits with status 3. mk/route.mk then runs this pass again, at most twice,
# and each run removes those nets' wires ahead of the reroute, above.
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc $reports/eco_route_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
    set named {}
    foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $output] {
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin]} {
            error "unparsed DRT-1231 line: $line"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "DRT-1231 names $inst_name/$pin, which the database lacks"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $access_nets [$net getName]]} {
            lappend named [$net getName]
        }
    }
    if {[llength $named] == 0} {
        error "the ECO's detailed route stopped ($message), with no new net to reroute"
    }
    set names [open $access_file a]
    foreach name $named {
        puts $names $name
    }
    close $names
    puts "the detailed route stopped on pin access; [llength $named] more nets lose their wires\
        in the next run: $named"
    exit 3
}
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
    error "the ECO's detailed route ended with $violations violations"
}
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
}
save_stage eco
