# -----------------------------------------------------------------------------
# clock_leaves.tcl
# Splitting of clock leaves whose sinks see a slow clock
# -----------------------------------------------------------------------------

# A leaf whose slowest sink reads over the limit is cut in two across the
# longer side of its sinks, and the far half gets a buffer of the driver's
# master at its centre, fed from the driver's input, so both halves arrive
# together.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc slow_leaves {limit_ps} {
    set leaves [dict create]
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit_ps} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver [single_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        dict set leaves [$net getName] $net
    }
    dict values $leaves
}

proc split_leaf {net} {
    global split_count
    set block [ord::get_db_block]
    set driver [single_driver $net]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        lassign [centre_of [$iterm getInst]] x y
        lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} { return 0 }

    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]

    # The driver keeps the half nearer to it
    lassign [centre_of $driver] driver_x driver_y
    set driver_side [expr {$axis == 0 ? $driver_x : $driver_y}]
    set middle [lindex $sinks $half $axis]
    if {$driver_side < $middle} {
        set far [lrange $sinks $half end]
    } else {
        set far [lrange $sinks 0 [expr {$half - 1}]]
    }

    set sum_x 0
    set sum_y 0
    foreach sink $far {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
    }
    if {![info exists split_count]} { set split_count 0 }
    while {[$block findInst clkbuf_split_$split_count] ne "NULL"} { incr split_count }
    set name split_$split_count
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf
    }
    incr split_count
    return 1
}

# Rounds of splits until no leaf is over the limit. The before and after
# scripts bracket each round's changes, and the after script must legalize
# and estimate the parasitics again.
proc split_slow_leaves {limit_ps before after} {
    for {set round 1} {$round <= 3} {incr round} {
        set leaves [slow_leaves $limit_ps]
        puts "clock leaf round $round: [llength $leaves] leaves over $limit_ps ps at SS"
        if {[llength $leaves] == 0} break
        uplevel #0 $before
        foreach net $leaves {
            split_leaf $net
        }
        uplevel #0 $after
    }
}
