# -----------------------------------------------------------------------------
# rewire.tcl
# Spare gates and net queries for metal-only changes
# -----------------------------------------------------------------------------

# Every net that gains or loses a pin is rerouted, and every spare that a
# change takes is listed under that change.
set touched [dict create]
set used    [dict create]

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
    set tie [tie_net $cluster]
    for {set copy 0} {1} {incr copy} {
        set inst [[ord::get_db_block] findInst spare_${cluster}_$kind$copy]
        if {$inst eq "NULL"} {
            return NULL
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK SI SE}} continue
            if {[$iterm getNet] ne $tie} { set free 0 }
        }
        if {$kind eq "flop" && [ungated_clock $inst] ne "clk_core"} { set free 0 }
        if {$free} { return $inst }
    }
}

# The cluster nearest the clk_fabric registers has its flops on clk_fabric,
# and that can be the cluster beside the ERROR register. A flop is then
# taken from the nearest cluster that has one on clk_core.
proc free_spare {cluster kind} {
    set inst [free_in_cluster $cluster $kind]
    if {$inst ne "NULL"} {
        return $inst
    }
    if {$kind ne "flop"} {
        error "cluster $cluster has no free $kind left"
    }
    lassign [cluster_place $cluster] x y
    set skip [list $cluster]
    while {$inst eq "NULL"} {
        set other [nearest_cluster $x $y $skip]
        set inst [free_in_cluster $other flop]
        lappend skip $other
    }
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

proc take_spare {cluster kind} {
    global change used
    set inst [free_spare $cluster $kind]
    $inst setDoNotTouch 0
    dict lappend used $change [$inst getName]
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
    set inst [take_spare $cluster $kind]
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
    set inst [take_spare $cluster flop]
    reconnect [$inst findITerm D] $next
    [$inst findITerm QN] getNet
}
