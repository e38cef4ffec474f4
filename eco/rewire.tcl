# -----------------------------------------------------------------------------
# rewire.tcl
# Spare gates and net queries for metal-only changes
# -----------------------------------------------------------------------------

# Every net that gains or loses a pin is rerouted, and every spare that a
# change takes is listed under that change.
set touched       [dict create]
set used          [dict create]
set spare_choices {}

# ---------------------------------------------------------------- registers

# Registers by their RTL name, without the cell type that synthesis appends
# (u_issue.credit[3] for u_issue.credit\[3\]$_SDFF_PP0_)
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.+)\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ ""} [$inst getName]] -> rtl_name]} {
        dict set registers $rtl_name $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the database"
    }
    dict get $registers $name
}

# The kit's scan flops have QN only, so a register's net carries its inverse
proc inverted_output {name} {
    set net [[[register $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "register $name drives nothing"
    }
    return $net
}

proc input_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "pin $pin of register $name is open"
    }
    return $net
}

# ---------------------------------------------------------------- fan-in and fan-out

# A buffer whose output reaches scan inputs alone, such as a hold buffer
# on a chain link
proc scan_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {![scan_repeater [$iterm getInst]]} { return 0 }
    }
    return 1
}

# Input pins on a net, less the scan chain and its repeaters, which stay as
# they are
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[scan_repeater [$iterm getInst]]} continue
        lappend loads $iterm
    }
    return $loads
}

# Registers, macros and ports that an instance reaches through logic
proc fanout_ends {inst} {
    set ends {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach port [[$output getNet] getBTerms] {
                lappend ends [$port getName]
            }
            foreach load [functional_loads [$output getNet]] {
                set next [$load getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                set master [$next getMaster]
                if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
                    lappend ends [string map {\\ ""} [$next getName]]
                } else {
                    lappend queue $next
                }
            }
        }
    }
    lsort -unique $ends
}

# The registers and ports behind a net
proc fanin {net} {
    set starts {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            lappend starts [$port getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
                lappend starts [string map {\\ ""} [$driver getName]]
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    lsort -unique $starts
}

proc feeds_only {inst register_name} {
    set register_inst [string map {\\ ""} [[register $register_name] getName]]
    expr {[fanout_ends $inst] eq [list $register_inst]}
}

# Stops the change if a pin it moves also feeds logic beyond the one register
proc require_only_feeds {iterm register_name} {
    if {![feeds_only [$iterm getInst] $register_name]} {
        error "[[$iterm getInst] getName] feeds more than $register_name"
    }
}

# ---------------------------------------------------------------- core reset

# The synchronized core reset is a buffer and inverter tree below the last
# synchronizer flop. The net of the wanted sense (1: reset, 0: its inverse)
# with a pin nearest the given point is returned.
proc core_reset {sense x y} {
    set flop  [register u_core_reset_sync.reset]
    set queue [list [[$flop findITerm QN] getNet] 0]
    set best  NULL
    set best_distance 1e9
    while {[llength $queue] > 0} {
        set queue [lassign $queue net value]
        if {$value == $sense} {
            foreach iterm [$net getITerms] {
                lassign [[$iterm getInst] getLocation] pin_x pin_y
                set distance [expr {abs([um $pin_x] - $x) + abs([um $pin_y] - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        foreach load [functional_loads $net] {
            set master [[$load getInst] getMaster]
            set output [[$load getInst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
                lappend queue [$output getNet] $value
            } elseif {[string match {INV*} [$master getName]]} {
                lappend queue [$output getNet] [expr {1 - $value}]
            }
        }
    }
    if {$best eq "NULL"} {
        error "no core reset net of sense $sense below u_core_reset_sync.reset"
    }
    return $best
}

# ---------------------------------------------------------------- spares

# Input pins of each spare kind, in the order the gate procedure takes them.
# AO22 stands in for the mux. Given (a b a b) it is an AND2, and given
# (a a b b) an OR2.
set gate_pins {
    nand {A B}
    nor  {A B}
    xor  {A B}
    inv  {A}
    mux  {A1 A2 B1 B2}
    aoi  {A1 A2 B1 B2}
}

proc tie_net {cluster} {
    set tie [[ord::get_db_block] findInst tielo_spare_$cluster]
    if {$tie eq "NULL"} {
        error "no spare cluster $cluster"
    }
    [$tie findITerm L] getNet
}

# A cluster stands where its tie cell is
proc cluster_place {cluster} {
    set tie [[ord::get_db_block] findInst tielo_spare_$cluster]
    if {$tie eq "NULL"} {
        error "no spare cluster $cluster"
    }
    lmap value [$tie getLocation] { um $value }
}

proc nearest_cluster {x y skip} {
    set best ""
    set best_distance 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^tielo_spare_(.+)$} [$inst getName] -> cluster] || $cluster in $skip} continue
        lassign [cluster_place $cluster] cluster_x cluster_y
        set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
        if {$distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare cluster near $x $y"
    }
    return $best
}

# The clock port that reaches a flop through buffers and inverters alone,
# or nothing where a clock gate or other logic stands on the way
proc ungated_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [single_driver $net]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A spare is free while its data inputs are all on its cluster's tie net. A
# spare flop must also hang on an ungated clk_core leaf, because the
# registers that B1 adds are clocked every core cycle.
proc free_in_cluster {cluster kind} {
    set tie  [tie_net $cluster]
    set free {}
    for {set copy 0} {1} {incr copy} {
        set inst [[ord::get_db_block] findInst spare_${cluster}_$kind$copy]
        if {$inst eq "NULL"} {
            return $free
        }
        set open 1
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK SI SE}} continue
            if {[$iterm getNet] ne $tie} { set open 0 }
        }
        if {$kind eq "flop" && [ungated_clock $inst] ne "clk_core"} { set open 0 }
        if {$open} { lappend free $inst }
    }
}

# ---------------------------------------------------------------- pin access

# The held route moves no A0 wire, so a spare pin that A0's wires cover on
# its M2 tracks can't be joined. Every M1 and M2 shape of A0's wiring, vias'
# pads and cuts included, that lies over or beside a spare is listed by spare.
set access_margin [expr {round([dbu 0.2])}]
set access_layers {}
foreach name {M1 V1 M2} {
    dict set access_layers [[[ord::get_db_tech] findLayer $name] getNumber] $name
}
set spare_bins   [dict create]
set spare_frames [dict create]
set spare_shapes [dict create]
set bin_size     [expr {round([dbu 2.0])}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set frame [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
        [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
    dict set spare_frames [$inst getName] $frame
    lassign $frame x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            dict lappend spare_bins $bx,$by [$inst getName]
        }
    }
}

proc note_spare_shape {net layer x0 y0 x1 y1} {
    global spare_bins spare_frames spare_shapes bin_size
    set near {}
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            if {[dict exists $spare_bins $bx,$by]} { lappend near {*}[dict get $spare_bins $bx,$by] }
        }
    }
    foreach name [lsort -unique $near] {
        lassign [dict get $spare_frames $name] fx0 fy0 fx1 fy1
        if {$x1 < $fx0 || $x0 > $fx1 || $y1 < $fy0 || $y0 > $fy1} continue
        dict lappend spare_shapes $name [list $net $layer $x0 $y0 $x1 $y1]
    }
}

foreach net [[ord::get_db_block] getNets] {
    foreach shape [wire_shapes [$net getWire]] {
        set layer [lindex $shape 0]
        if {[dict exists $access_layers $layer]} {
            note_spare_shape $net [dict get $access_layers $layer] {*}[lrange $shape 1 end]
        }
    }
}

# A pin is free when no A0 wire of another net lies over any of its M1
# shapes or beside them, on M2 within the 18 nm spacing along the track, or
# on M1 and V1 within 27 nm. The router picks a pin's access point before it
# sees the held wires, and it took one under an A0 wire on a pin whose other
# points were open, so the whole pin must be clear. Nets that the change
# reroutes don't count. The first blocking shape is returned, or nothing.
proc pin_blocked {inst pin excluded} {
    global spare_shapes
    set shapes [expr {[dict exists $spare_shapes [$inst getName]] ? [dict get $spare_shapes [$inst getName]] : {}}]
    foreach box [pin_boxes $inst $pin] {
        lassign $box x0 y0 x1 y1
        foreach shape $shapes {
            lassign $shape net layer sx0 sy0 sx1 sy1
            if {[$net getName] in $excluded} continue
            if {$layer eq "M2"} {
                set clear [expr {$sx1 <= $x0 - 18 || $sx0 >= $x1 + 18 || $sy1 <= $y0 || $sy0 >= $y1}]
            } else {
                set clear [expr {$sx1 <= $x0 - 27 || $sx0 >= $x1 + 27 || $sy1 <= $y0 - 27 || $sy0 >= $y1 + 27}]
            }
            if {!$clear} {
                return [format "%s of %s at %.3f %.3f" $layer [$net getName] \
                    [um [expr {max($sx0, $x0)}]] [um [expr {max($sy0, $y0)}]]]
            }
        }
    }
    return ""
}

# ---------------------------------------------------------------- spare choice

# The first free spare of the kind in the named cluster whose pins are all
# free is taken, and failing that one in the nearest other clusters within
# 35 um, which takes in the grid clusters around it. A flop may come from farther, from the nearest
# cluster that has one on clk_core. The nets on the judged pins now and the
# given nets are rerouted, so their wires don't block; the cluster's tie net
# keeps its A0 wires less the branches to the pins that leave it (eco/b1.tcl),
# and where it keeps none over a pin, that pin is free. Every spare passed over is kept with its reason.
set spare_reach 35.0
set passed_over {}

# Clusters whose spares the held route could not wire: in close-10's respin
# the output of spare_1_3_inv3, in the issue queue's dense rows, kept a
# short within 8 um of the spare through the held route's rounds.
set refused_clusters {1_3}

proc choose_spare {cluster kind pins nets} {
    global spare_reach passed_over refused_clusters
    lassign [cluster_place $cluster] x y
    set skip $refused_clusters
    set next $cluster
    if {$next in $skip} {
        set next [nearest_cluster $x $y $skip]
    }
    while {1} {
        lassign [cluster_place $next] next_x next_y
        set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if {$next ne $cluster && $kind ne "flop" && $distance > $spare_reach} break
        foreach inst [free_in_cluster $next $kind] {
            set excluded [lmap net $nets { $net getName }]
            lappend excluded [[tie_net $next] getName]
            foreach pin $pins {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} { lappend excluded [$net getName] }
            }
            set blocked ""
            foreach pin $pins {
                set reason [pin_blocked $inst $pin $excluded]
                if {$reason ne ""} {
                    set blocked "$pin blocked by $reason"
                    break
                }
            }
            if {$blocked eq ""} { return $inst }
            lappend passed_over [list [$inst getName] $blocked]
        }
        lappend skip $next
        if {[catch {nearest_cluster $x $y $skip} next]} break
    }
    foreach entry $passed_over {
        puts "passed over [join $entry {: }]"
    }
    error "no spare $kind within reach of cluster $cluster has free access to [join $pins {, }]"
}

proc free_spare {cluster kind pins {nets {}}} {
    global passed_over
    set passed $passed_over
    set inst [choose_spare $cluster $kind $pins $nets]
    set passed_over $passed
    return $inst
}

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc take_spare {cluster kind pins nets} {
    global change used spare_choices passed_over
    set passed_over {}
    set inst [choose_spare $cluster $kind $pins $nets]
    $inst setDoNotTouch 0
    dict lappend used $change [$inst getName]
    foreach entry $passed_over {
        lappend spare_choices [list $change {*}$entry]
    }
    lappend spare_choices [list $change [$inst getName] taken]
    return $inst
}

# One spare gate: its tie-offs are cut, its inputs go to the given nets and
# its output drives a new net of the given name.
proc gate {cluster kind name args} {
    global gate_pins
    set pins [dict get $gate_pins $kind]
    if {[llength $args] != [llength $pins]} {
        error "$kind takes [llength $pins] inputs, $name gives [llength $args]"
    }
    set output [odb::dbNet_create [ord::get_db_block] $name]
    if {$output eq "NULL"} {
        error "a net $name is already in the design"
    }
    set inst [take_spare $cluster $kind [concat $pins Y] [concat $args [list $output]]]
    foreach pin $pins net $args {
        reconnect [$inst findITerm $pin] $net
    }
    reconnect [$inst findITerm Y] $output
    return $output
}

# A spare flop keeps its clock, scan enable and chain link, and takes the
# given next state on D. Its QN net, which links the chain on, carries the
# inverse of the register.
proc register_from_spare {cluster next} {
    set inst [take_spare $cluster flop {D QN} [list $next]]
    reconnect [$inst findITerm D] $next
    [$inst findITerm QN] getNet
}
