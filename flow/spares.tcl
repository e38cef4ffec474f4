# -----------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for the metal-only respin
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage place
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- cluster contents

# The kit has no two-input mux, so AO22 is the mux kind. LVT matches the
# flops and keeps the respin's gates fast. The flop, the widest kind, stands
# in the middle of its row, so every kind stays near the cluster centre.
set kinds {
    nand NAND2x1_ASAP7_75t_L
    nor  NOR2x1_ASAP7_75t_L
    aoi  AOI22x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
    mux  AO22x1_ASAP7_75t_L
    xor  XOR2x1_ASAP7_75t_L
    inv  INVx1_ASAP7_75t_L
}
# Four of each kind (1,120 cells in 40 clusters) were 1.9% of the 58,116
# standard cells of this stage, taps aside, but 1.7% of the 64,605 routed
# instances of eco-1, after the clock trees and hold cells. Five of each make
# 1,400, about 2.1% of the routed instances.
set per_kind 5
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# ---------------------------------------------------------------- cluster sites

# A grid of at most 30 um puts every core point within 21.2 um of a cluster
set core      [$block getCoreArea]
set core_x0   [um [$core xMin]]
set core_y0   [um [$core yMin]]
set core_x1   [um [$core xMax]]
set core_y1   [um [$core yMax]]
set grid_max  30.0
set columns   [expr {int(ceil(($core_x1 - $core_x0) / $grid_max))}]
set rows      [expr {int(ceil(($core_y1 - $core_y0) / $grid_max))}]
set pitch_x   [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y   [expr {($core_y1 - $core_y0) / $rows}]

set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend sites ${column}_$row \
            [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    }
}

# One more cluster beside each register that B1 changes. The error status
# bit 3 has no register in A0, so its neighbours in the same register stand in.
proc register_centre {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    error "no register matches $pattern"
}

foreach {name pattern} {
    credit u_issue.credit_ok*
    class  u_completion.class_abort*
    error  u_regs_core.error_status*2*
} {
    lappend sites $name {*}[register_centre $pattern]
}

# ---------------------------------------------------------------- macro keep-out

# A cluster that falls on a macro or its halo moves out across the nearest
# edge, far enough that the whole cluster stays clear.
set row_height 0.270
set site_width 0.054
set cluster_width 0.0
foreach {kind master_name} $kinds {
    set cluster_width [expr {$cluster_width + [um [[$db findMaster $master_name] getWidth]]}]
}
set clear_x [expr {$macro_halo + $cluster_width / 2 + 0.3}]
set clear_y [expr {$macro_halo + ($per_kind + 1) * $row_height / 2 + 0.3}]

proc move_off_macros {x y} {
    global clear_x clear_y core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max($x, $core_x0 + $clear_x), $core_x1 - $clear_x)}]
    set y [expr {min(max($y, $core_y0 + $clear_y), $core_y1 - $clear_y)}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set x0 [expr {[um [$box xMin]] - $clear_x}]
        set y0 [expr {[um [$box yMin]] - $clear_y}]
        set x1 [expr {[um [$box xMax]] + $clear_x}]
        set y1 [expr {[um [$box yMax]] + $clear_y}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves {}
        if {$x0 > $core_x0 + $clear_x} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
        if {$x1 < $core_x1 - $clear_x} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
        if {$y0 > $core_y0 + $clear_y} { lappend moves [list [expr {$y - $y0}] $x $y0] }
        if {$y1 < $core_y1 - $clear_y} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

set moved {}
foreach {name x y} $sites {
    lappend moved $name {*}[move_off_macros $x $y]
}
set sites $moved

# A move can leave a core corner under a macro beyond reach. Such a point
# gets a cluster of its own at the nearest free place, which leaves 3 um of
# the 25 um for the spread of the cells.
set reach 22.0
set core_points {}
for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + 2.0}]} {
    for {set y $core_y0} {$y <= $core_y1} {set y [expr {$y + 2.0}]} {
        lappend core_points $x $y
    }
}
foreach {x y} $core_points {
    set nearest 1e9
    foreach {name cx cy} $sites {
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $reach} {
        lappend sites extra[expr {[llength $sites] / 3}] {*}[move_off_macros $x $y]
    }
}

# ---------------------------------------------------------------- scan and clock hookup

# A spare flop joins the chain right after the nearest scan flop of its clock
# whose clock is not gated, so it takes that flop's clock, scan enable and
# chain link, and no chain mixes clocks.
set link_flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_driver [single_driver $clock_net]
    if {$clock_driver ne "NULL" && [string match ICG* [[$clock_driver getMaster] getName]]} continue
    set next_link 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} { set next_link 1 }
    }
    if {!$next_link} continue
    dict lappend link_flops [clock_source $inst] $inst
}

proc nearest_flop {clock x y} {
    global link_flops
    set best ""
    set best_distance 1e9
    foreach flop [dict get $link_flops $clock] {
        set box [$flop getBBox]
        set distance [expr {abs([um [$box xMin]] - $x) + abs([um [$box yMin]] - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no scan flop on $clock to link a spare flop to" }
    return $best
}

proc link_after {spare flop} {
    global block link_flops
    set chain_net [[$flop findITerm QN] getNet]
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
            set successor $iterm
        }
    }
    set spare_net [odb::dbNet_create $block [$spare getName]_QN]
    $successor disconnect
    $successor connect $spare_net
    [$spare findITerm QN] connect $spare_net
    [$spare findITerm SI] connect $chain_net
    [$spare findITerm SE] connect [[$flop findITerm SE] getNet]
    [$spare findITerm CLK] connect [[$flop findITerm CLK] getNet]

    # The spare now sits between the flop and its successor, and links on from there
    set clock [clock_source $flop]
    dict set link_flops $clock [lsearch -all -inline -not -exact [dict get $link_flops $clock] $flop]
    dict lappend link_flops $clock $spare
}

# The cluster nearest the clk_fabric registers takes clk_fabric for its flops
set fabric_x 0.0
set fabric_y 0.0
set fabric_flops [dict get $link_flops clk_fabric]
foreach flop $fabric_flops {
    set box [$flop getBBox]
    set fabric_x [expr {$fabric_x + [um [$box xMin]] / [llength $fabric_flops]}]
    set fabric_y [expr {$fabric_y + [um [$box yMin]] / [llength $fabric_flops]}]
}
set fabric_cluster ""
set best_distance 1e9
foreach {name x y} $sites {
    set distance [expr {hypot($x - $fabric_x, $y - $fabric_y)}]
    if {$distance < $best_distance} {
        set fabric_cluster $name
        set best_distance $distance
    }
}

# ---------------------------------------------------------------- clusters

# Each cluster is laid out as one row per copy, kinds side by side, and the
# legalizer then slides it into the free sites around that spot.
proc row_orient {y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} { return [$row getOrient] }
    }
    return R0
}

set report [open $reports/spares.txt w]
set spare_count 0
set untouchable {}
foreach {name x y} $sites {
    set x0 [expr {round(($x - $cluster_width / 2) / $site_width) * $site_width}]
    set y0 [expr {$core_y0 + round(($y - $per_kind * $row_height / 2 - $core_y0) / $row_height) * $row_height}]
    set x0 [expr {min(max($x0, $core_x0), $core_x1 - $cluster_width)}]
    set y0 [expr {min(max($y0, $core_y0), $core_y1 - ($per_kind + 1) * $row_height)}]
    set clock [expr {$name eq $fabric_cluster ? "clk_fabric" : "clk_core"}]

    # One tie cell holds every input of the cluster low
    set tie [odb::dbInst_create $block $tie_master tielo_spare_$name]
    set tie_net [odb::dbNet_create $block tielo_spare_$name]
    [$tie findITerm L] connect $tie_net
    $tie setOrient [row_orient [expr {$y0 + $per_kind * $row_height}]]
    $tie setLocation [dbu $x0] [dbu [expr {$y0 + $per_kind * $row_height}]]
    $tie setPlacementStatus PLACED

    for {set copy 0} {$copy < $per_kind} {incr copy} {
        set cell_x $x0
        set cell_y [expr {$y0 + $copy * $row_height}]
        foreach {kind master_name} $kinds {
            set master [$db findMaster $master_name]
            set spare [odb::dbInst_create $block $master spare_${name}_$kind$copy]
            $spare setOrient [row_orient $cell_y]
            $spare setLocation [dbu $cell_x] [dbu $cell_y]
            $spare setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [um [$master getWidth]]}]
            incr spare_count

            if {$kind eq "flop"} {
                [$spare findITerm D] connect $tie_net
                link_after $spare [nearest_flop $clock $x $y]
                continue
            }
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            lappend untouchable $spare
        }
    }
    puts $report [format "%-8s %8.2f %8.2f  %s" $name $x $y $clock]
}

# ---------------------------------------------------------------- legalization

# Supplies go on before dont_touch, which global_connect would respect. The
# spare flops stay free, because a dont_touch flop stops the tree builder.
global_connect
foreach spare $untouchable {
    $spare setDoNotTouch 1
}
detailed_placement
check_placement -verbose

set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} { incr instances }
}
puts $report [format "%d spare cells in %d clusters, %.1f %% of %d cells" \
    $spare_count [expr {[llength $sites] / 3}] [expr {100.0 * $spare_count / $instances}] $instances]
close $report

save_stage spares
