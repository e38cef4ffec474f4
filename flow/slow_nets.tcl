# -----------------------------------------------------------------------------
# slow_nets.tcl
# Repeaters on routed data nets whose far loads read a slow slew
# -----------------------------------------------------------------------------

# close-2's sign-off read 17 pins over the 320 ps slew limit at SS on its own
# extraction, none over a capacitance limit, after global route had found
# none with its 30% margin:
#   * five DMA-band data wires, each a BUFx3 at the east edge driving one
#     register D pin 120 um west. u_passthrough.dmaw_out[441] took 185 ps at
#     the buffer's output and 369 ps at the register: the wire alone adds
#     about 320 ps, so no larger driver brings it under the limit.
#   * 15 scan-enable pins of match-unit slot registers on net1674, which a
#     BUFx16f, already the largest buffer, drives to 30 pins spread over
#     48 um of the match array.
# Both need the wire cut. A net with a load pin over the threshold keeps its
# driver and its nearer half of loads; the farther half moves to a new buffer
# placed halfway between the driver and those loads' centre, fed by the net
# itself. A two-pin wire so gets a repeater at its middle. The detailed placer
# legalizes it and the ECO reroutes its nets.
#
# The repeater has the driver's master when that is a buffer, else BUFx4f of
# the driver's Vt. A BUFx10 on every DMA-band wire (eco-4) would have read
# 275 ps at the worst pin on close-3's wires, but the wider cells moved more
# neighbours in the congested middle of the die, and their reroute missed
# setup by 192.9 ps.

proc slow_data_pins {threshold_ps} {
    set slow {}
    foreach pin [get_pins -hierarchical * -filter "direction==input"] {
        if {[get_property $pin is_clock]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $threshold_ps} continue
        lappend slow $pin
    }
    return $slow
}

proc repeater_master {driver} {
    set name [[$driver getMaster] getName]
    if {[string match BUF* $name]} {
        return [$driver getMaster]
    }
    if {![regexp {(_ASAP7_75t_[A-Z]+)$} $name -> suffix]} {
        set suffix _ASAP7_75t_R
    }
    set master [[ord::get_db] findMaster BUFx4f$suffix]
    if {$master eq "NULL"} {
        error "no repeater master BUFx4f$suffix for the driver [$driver getName]"
    }
    return $master
}

proc add_repeater {net index} {
    set block [ord::get_db_block]
    set driver [single_driver $net]
    if {$driver eq "NULL"} {
        puts "net [$net getName] has no driving cell (a port) and keeps its wire"
        return 0
    }
    if {[[$driver getMaster] isBlock]} {
        puts "net [$net getName] is driven by macro [$driver getName] and keeps its wire"
        return 0
    }
    lassign [centre_of $driver] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        lassign [centre_of [$iterm getInst]] x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    if {[llength $sinks] == 0} { return 0 }
    set sinks [lsort -integer -index 0 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]

    set master [repeater_master $driver]
    set buffer [odb::dbInst_create $block $master eco_repeater_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_repeater_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach sink $far {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $output
    }
    puts [format "net %s: %d of %d loads behind eco_repeater_%d (%s) at (%.2f, %.2f) um" \
        [$net getName] [llength $far] [llength $sinks] $index [$master getName] [um $x] [um $y]]
    return 1
}

# Adds a repeater to each net with a load over threshold_ps at either corner
# and returns the number added. The new nets have no parasitics until they
# are routed and extracted, so one pass is made.
proc repeat_slow_nets {threshold_ps} {
    set nets [dict create]
    foreach pin [slow_data_pins $threshold_ps] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
    puts "[dict size $nets] data nets have a load over $threshold_ps ps"
    set added 0
    dict for {name net} $nets {
        incr added [add_repeater $net $added]
    }
    return $added
}
