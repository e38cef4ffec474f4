# -----------------------------------------------------------------------------
# pdn.tcl
# C0 settings of the power grid stage
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- power grid

# At 1.1 GHz the drop would come close to the 3% limit on A0's grid. C0
# halves the pitch of one strap layer, which cut the floorplan estimate by
# a sixth (C0 Analysis at 1.1 GHz, section Power Grid). Halving M5 added
# via stacks from M2 through M4 at every new strap, and global route then
# overflowed on M2 and M4 (section First C0 Runs), so the layer is M6. M8
# and M9 stay as A0 has them, so the bumps feed the same straps.
#
# The 608 band wires run east to west on M2, M4 and M6, and global route
# overflowed where they meet the band's registers at its ends (section Run
# c0-5). The extra straps took a seventh of M6's tracks, so they stop short
# of the DMA band, which keeps A0's M6 straps only.
set strap_layer M6

# The band's rows, from the density blockages over its two ends, the only
# ones that reach the core's west or east edge
proc c0_band_rows {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set low  {}
    set high {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} continue
        lappend low  [$box yMin]
        lappend high [$box yMax]
    }
    if {[llength $low] != 2 || [lindex [lsort -unique $low] 0] != [lindex $low 1]
        || [lindex [lsort -unique $high] 0] != [lindex $high 1]} {
        error "C0's grid expects the two blockages of the DMA band's ends, found [llength $low]"
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([lindex $low 0]) / $dbu}] [expr {double([lindex $high 0]) / $dbu}]]
}

if {[info commands a0_add_pdn_stripe] eq ""} {
    rename add_pdn_stripe a0_add_pdn_stripe
    proc add_pdn_stripe {args} {
        set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
        if {$layer ne $::strap_layer} {
            uplevel 1 [list a0_add_pdn_stripe {*}$args]
            return
        }
        set pitch  [lsearch -exact $args -pitch]
        set offset [lsearch -exact $args -offset]
        set width  [lindex $args [expr {[lsearch -exact $args -width] + 1}]]
        set gap    [lindex $args [expr {[lsearch -exact $args -spacing] + 1}]]
        if {$pitch < 0 || $offset < 0 || [lindex $args $pitch+1] != 5.4} {
            error "C0's grid expects A0's $layer straps at a 5.4 um pitch with an offset"
        }
        # A0's straps, then the extra ones half a pitch on, south and north of the band
        uplevel 1 [list a0_add_pdn_stripe {*}$args]
        set core [[ord::get_db_block] getCoreArea]
        set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
        set core_y0 [expr {double([$core yMin]) / $dbu}]
        set core_y1 [expr {double([$core yMax]) / $dbu}]
        lassign [c0_band_rows] band_y0 band_y1
        set pair  [expr {2 * $width + $gap}]
        set first [expr {[lindex $args $offset+1] + 2.7}]
        set south 0
        while {$core_y0 + $first + $south * 5.4 + $pair <= $band_y0} { incr south }
        set north 0
        while {$core_y0 + $first + $north * 5.4 < $band_y1} { incr north }
        set north_count 0
        while {$core_y0 + $first + ($north + $north_count) * 5.4 + $pair <= $core_y1} { incr north_count }
        puts "C0 grid: $south extra $layer straps south of the band ($band_y0 um), $north_count north of it ($band_y1 um)"
        foreach {start count} [list $first $south [expr {$first + $north * 5.4}] $north_count] {
            if {$count == 0} continue
            set extra $args
            lset extra $offset+1 [format %.3f $start]
            uplevel 1 [list a0_add_pdn_stripe {*}$extra -number_of_straps $count]
        }
    }
}
