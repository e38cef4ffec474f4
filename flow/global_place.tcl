# -----------------------------------------------------------------------------
# global_place.tcl
# DMA band registers, global placement and scan stitching
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage scan
set block [ord::get_db_block]

read_libraries SS
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# ---------------------------------------------------------------- DMA band registers

# The first register of each dmaw bit sits beside its east pin and the second
# beside its west pin, which the placer would not do by itself, since any
# point on the straight line between the pins costs the same wire. They are
# found from the pins, through the inverters that follow a QN output.
proc flop_behind {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [single_driver $net]
        if {$inst eq "NULL"} { return NULL }
        if {[is_scan_flop $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc flop_ahead {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
    }
    return NULL
}

# Flops go into the first free sites of each band row, counted from the core
# edge inward, around the taps and endcaps that are already there.
set taken_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend taken_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc fill_row {row flops from_east} {
    global taken_by_row
    set box [$row getBBox]
    set taken {}
    if {[dict exists $taken_by_row [$box yMin]]} {
        set taken [dict get $taken_by_row [$box yMin]]
    }
    set site [[$row getSite] getWidth]
    set x [expr {$from_east ? [$box xMax] : [$box xMin]}]
    foreach flop $flops {
        set width [[$flop getMaster] getWidth]
        while 1 {
            set x0 [expr {$from_east ? $x - $width : $x}]
            set x1 [expr {$x0 + $width}]
            set clash 0
            foreach span $taken {
                if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { set clash 1 }
            }
            if {!$clash} break
            set x [expr {$from_east ? $x - $site : $x + $site}]
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x0 [$box yMin]
        $flop setPlacementStatus FIRM
        lappend taken [list $x0 $x1]
        set x [expr {$from_east ? $x0 : $x1}]
    }
}

set row_flops [dict create]
for {set bit 0} {$bit < 608} {incr bit} {
    set in_pin  [$block findBTerm "dmaw_in\[$bit\]"]
    set out_pin [$block findBTerm "dmaw_out\[$bit\]"]
    set east_flop [flop_ahead [$in_pin getNet]]
    set west_flop [flop_behind [$out_pin getNet]]
    if {$east_flop eq "NULL" || $west_flop eq "NULL"} {
        error "no register pair found between dmaw_in\[$bit\] and dmaw_out\[$bit\]"
    }
    set pin_y [lindex [$in_pin getFirstPinLocation] 2]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} break
    }
    dict lappend row_flops $row [list $east_flop $west_flop]
}

# No macro reaches the band, so each band row spans the core and holds both ends
dict for {row pairs} $row_flops {
    set east_flops {}
    set west_flops {}
    foreach pair $pairs {
        lappend east_flops [lindex $pair 0]
        lappend west_flops [lindex $pair 1]
    }
    fill_row $row $east_flops 1
    fill_row $row $west_flops 0
}

# ---------------------------------------------------------------- global placement

# One tie cell drives every constant after synthesis, which would pull all its
# loads together, so each load gets its own tie first.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

global_placement -timing_driven -routability_driven -density 0.60

# ---------------------------------------------------------------- scan chains

# Chains 0 to 14 take the clk_core flops and chain 15 the clk_fabric flops.
# The clk_core flops are cut into 15 slabs of equal count from south to north,
# and each slab is walked in 2.7 um bands, east and west in turn. A chain
# never ends on a synchronizer's first stage, because scan_out would then
# carry a signal that can be metastable.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops} {
    set band [dbu 2.7]
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set stripe [expr {$y / $band}]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    switch [clock_source $inst] {
        clk_core   { lappend core_flops $inst }
        clk_fabric { lappend fabric_flops $inst }
        default    { error "[$inst getName] is clocked by neither clk_core nor clk_fabric" }
    }
}

set by_height {}
foreach flop $core_flops {
    lappend by_height [list [lindex [location $flop] 1] $flop]
}
set by_height [lsort -integer -index 0 $by_height]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last  [expr {($chain + 1) * $count / 15 - 1}]
    set slab {}
    foreach item [lrange $by_height $first $last] {
        lappend slab [lindex $item 1]
    }
    lappend chains [snake $slab]
}
lappend chains [snake $fabric_flops]

set chain_report [open $reports/scan_chains.txt w]
set chain 0
foreach flops $chains {
    # Move a synchronizer first stage off the end of the chain
    while {[is_first_stage [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }

    set in_pin [$block findBTerm "scan_in\[$chain\]"]
    if {[$in_pin getNet] eq "NULL"} {
        $in_pin connect [odb::dbNet_create $block [$in_pin getName]]
    }
    set previous [$in_pin getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL, and now takes the last QN
    set out_pin [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    }

    puts $chain_report [format "chain %2d  %5d flops  %s" $chain [llength $flops] [clock_source [lindex $flops 0]]]
    incr chain
}
close $chain_report

# Every endpoint must be timed and every clock defined, now that SI is driven
utl::teeStringBegin
check_setup -verbose
set setup_problems [string trim [utl::teeStringEnd]]
if {$setup_problems ne ""} {
    error "check_setup is not clean"
}

save_stage global_place
