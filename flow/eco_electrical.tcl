# -----------------------------------------------------------------------------
# eco_electrical.tcl
# Slew and capacitance repair by sizing on the routed database, and hold
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl

load_stage eco
set block [ord::get_db_block]

read_corner_libraries
set ::clock_tree_built 1
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# The SPEF of the timing ECO's database, from a session of its own (flow/extract.tcl)
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
}
report_corners $reports/eco_electrical_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before_rules.txt

# ---------------------------------------------------------------- drivers

# The finish stage's extraction of the timing ECO found about 90 pins over
# the 320 ps slew limit at SS, on the test-enable net of the match unit's
# clock gates, on the issue queue's row data and on a few others. Each is
# driven by a cell that global route's estimate had found strong enough.
# The driver of each such pin is swapped for the next larger cell of the same
# function, which keeps every net and so its extracted wires.
proc violating_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
        set pins [get_pins -quiet $pin]
        if {[llength $pins] == 0} continue
        set net [get_nets -quiet -of_objects $pins]
        if {[llength $net] == 0} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

# The next larger cell of the same family (the name without its drive, as
# BUF in BUFx4 and BUFx12f) and the same Vt that may be used, or ""
proc next_size {cell} {
    set name [get_property $cell ref_name]
    if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> family suffix]} {
        return ""
    }
    set master [lindex [get_lib_cells */$name] 0]
    set area [get_property $master area]
    set best ""
    set best_area 1e9
    foreach candidate [get_lib_cells -quiet */${family}x*${suffix}] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${family}x\[0-9p\]+f?${suffix}\$" $candidate_name]} continue
        if {[get_property $candidate dont_use]} continue
        set candidate_area [get_property $candidate area]
        if {$candidate_area > $area && $candidate_area < $best_area} {
            set best $candidate_name
            set best_area $candidate_area
        }
    }
    return $best
}

# ---------------------------------------------------------------- repair

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set fill_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        dict set fill_masters [$master getName] [$master getWidth]
    }
}
set fill_masters [dict keys [lsort -stride 2 -index 1 -integer -decreasing $fill_masters]]
remove_fillers

global_route -start_incremental

# ---------------------------------------------------------------- clock leaves

# The first whole sign-off run read 31 register clock pins over the 60 ps
# clock-slew limit at TT, at most 79.4 ps, on leaves behind the issue queue's
# row gates whose sinks lie far apart. flow/clock_slew.tcl lists each clock
# net with a pin over 52 ps at TT. Each such leaf gets a second buffer of its
# driver's size, fed from the driver's input and placed at the centre of the
# half of the sinks farther from the driver, which then drives that half.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set listed [open $build/eco.clock_slew.txt]
set clock_nets [split [string trim [read $listed]] "\n"]
close $listed
set extra_touched {}
set split 0
foreach name $clock_nets {
    if {$name eq ""} continue
    # The database keeps the brackets of a bus index escaped in a net name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "clock net $name is not in the database"
    }
    set driver [single_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "clock net $name is not driven by a buffer and is left as it is"
        continue
    }
    lassign [centre_of $driver] driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        lassign [centre_of [$iterm getInst]] x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    if {[llength $sinks] < 2} continue
    set sinks [lsort -real -index 0 $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set feed [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_split_$split]
    $buffer setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_eco_split_$split]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach sink $far {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $leaf
    }
    lappend extra_touched $net $feed
    puts "clock net $name: [llength $far] of [llength $sinks] sinks moved to clknet_eco_split_$split"
    incr split
}
puts "$split clock leaves split"

# ---------------------------------------------------------------- sizing

set resized 0
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach name [violating_drivers] {
        set cell [get_cells $name]
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set larger [next_size $cell]
        if {$larger eq ""} {
            puts "round $round: $name ([get_property $cell ref_name]) has no larger cell"
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        incr changed
    }
    puts "round $round: $changed drivers sized up"
    incr resized $changed
    if {$changed == 0} break
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_sized_rules.txt

# A driver that is already the largest of its family gets a buffer on its
# output, beside it. The first run of this stage left the AOI21x1 that drives
# the match unit's clock-gate test enables at 27 fF, over its 23 fF limit.
set buffered 0
foreach name [violating_drivers] {
    set cell [get_cells $name]
    if {[string match fakeram* [get_property $cell ref_name]] || [next_size $cell] ne ""} continue
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set net [get_nets -of_objects $output]
    lassign [[$block findInst $name] getLocation] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_full_name $net] \
        -location [list [um $x] [um $y]] \
        -buffer_name eco_drive_buffer_$buffered -net_name eco_drive_net_$buffered
    incr buffered
}
puts "$buffered drivers buffered"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_buffered_rules.txt
repair_hold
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
foreach net $extra_touched {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "$resized drivers sized up; [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_electrical_congestion.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/eco_electrical_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
if {![design_is_routed]} {
    error "some nets are not routed after the electrical ECO"
}
save_stage eco_electrical
