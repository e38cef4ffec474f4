# -----------------------------------------------------------------------------
# floorplan.tcl
# C0 floorplan copied from A0's
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage synth
set block [ord::get_db_block]

# C0 takes A0's place in the chip, so its die, rows, macros, keep-outs and
# pins are A0's floorplan database, not a new plan from C0's cell area.
set a0_path [file join [file dirname $build] a0 floorplan.odb]
if {![file exists $a0_path]} {
    error "A0's floorplan $a0_path is missing; make floorplan REV=a0 builds it"
}
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $a0_path
set a0_block [[$a0_db getChip] getBlock]

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ---------------------------------------------------------------- die and rows

initialize_floorplan -site asap7sc7p5t \
    -die_area  [box_um [$a0_block getDieArea]] \
    -core_area [box_um [$a0_block getCoreArea]]
source $kit/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- macros

set macro_count 0
foreach a0_inst [$a0_block getInsts] {
    if {![[$a0_inst getMaster] isBlock]} continue
    set inst [$block findInst [$a0_inst getName]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [[$a0_inst getMaster] getName]} {
        error "C0 has no [[$a0_inst getMaster] getName] named [$a0_inst getName]"
    }
    $inst setOrient [$a0_inst getOrient]
    $inst setLocation {*}[$a0_inst getLocation]
    $inst setPlacementStatus FIRM
    incr macro_count
}
if {$macro_count != [llength [macro_instances]]} {
    error "A0 places $macro_count macros, C0 has [llength [macro_instances]]"
}

# ---------------------------------------------------------------- taps and keep-outs

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

foreach a0_blockage [$a0_block getBlockages] {
    create_blockage -region [box_um [$a0_blockage getBBox]] \
        -max_density [expr {int([$a0_blockage getMaxDensity])}] \
        {*}[expr {[$a0_blockage isSoft] ? "-soft" : ""}]
}

# ---------------------------------------------------------------- pins

foreach a0_bterm [$a0_block getBTerms] {
    set bterm [$block findBTerm [$a0_bterm getName]]
    if {$bterm eq "NULL"} {
        error "C0 has no port [$a0_bterm getName]"
    }
    if {[llength [$bterm getBPins]] > 0} {
        error "port [$bterm getName] has a pin before the floorplan"
    }
    foreach a0_pin [$a0_bterm getBPins] {
        set pin [odb::dbBPin_create $bterm]
        foreach a0_box [$a0_pin getBoxes] {
            odb::dbBox_create $pin [$a0_box getTechLayer] \
                [$a0_box xMin] [$a0_box yMin] [$a0_box xMax] [$a0_box yMax]
        }
        $pin setPlacementStatus [$a0_pin getPlacementStatus]
    }
}

# ---------------------------------------------------------------- equal to A0

# Every copied part is compared with A0's, object by object.
proc taps_of {block} {
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        lappend taps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort $taps
}

proc pins_of {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $pins
}

proc rows_of {block} {
    set rows {}
    foreach row [$block getRows] {
        lappend rows [list [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount]]
    }
    lsort $rows
}

proc blockages_of {block} {
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$blockage getMaxDensity] [$blockage isSoft]]
    }
    lsort $blockages
}

set differences {}
foreach what {taps pins rows blockages} {
    if {[${what}_of $block] ne [${what}_of $a0_block]} {
        lappend differences $what
    }
}
if {[box_um [$block getDieArea]] ne [box_um [$a0_block getDieArea]]} {
    lappend differences die
}
if {[llength $differences] > 0} {
    error "C0's floorplan differs from A0's in: $differences"
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}

# ---------------------------------------------------------------- report

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin [$inst getMaster]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set report [open $reports/floorplan.txt w]
puts $report [format "%-26s %10.1f um2" "cell area with scan flops" $cell_area]
puts $report [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %10.1f um2" "tap area" $tap_area]
puts $report [format "%-26s %10.2f x %.2f um" "core" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "%-26s %10.1f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report [format "%-26s %s" "copied from" $a0_path]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-16s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report

odb::dbDatabase_destroy $a0_db
save_stage floorplan
