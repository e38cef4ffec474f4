# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, macro and scan chain targets
# -----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok name text} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr failures
    }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ---------------------------------------------------------------- core

set recorded [odb::dbDoubleProperty_find $block starting_utilization]
if {$recorded eq "NULL"} {
    verdict 0 utilization "no starting utilization recorded, because the scan stage has not run"
} else {
    set utilization [$recorded getValue]
    verdict [expr {abs($utilization - 52.0) <= 1.5}] utilization \
        [format "%.1f %% of cells, taps and macros at the scan stage, target 52 %%" $utilization]
}

set aspect [expr {$core_height / $core_width}]
verdict [expr {abs($aspect - 1.6) <= 0.01}] aspect [format "height %.3f times the width, target 1.6" $aspect]

# ---------------------------------------------------------------- macros

# Pins of the kit's fakeram lie on its west edge in R0 and on its east edge in MY
set expected {
    u_request_store.u_operand_store.u_ram R0 north
    u_request_store.u_address_store.u_ram R0 north
    u_request_store.u_meta_store.u_ram    R0 none
    u_tag_table.u_tag_store.u_ram         MY south
    u_order.u_result_store.u_ram          R0 south
    u_order.u_queue_bank0.u_ram           MY south
    u_order.u_queue_bank1.u_ram           R0 south
    u_order.u_queue_bank2.u_ram           MY south
    u_order.u_queue_bank3.u_ram           R0 south
}
set track 0.048
foreach {path orientation edge} $expected {
    set inst [$block findInst $path]
    if {$inst eq "NULL"} {
        verdict 0 macro "$path is missing"
        continue
    }
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orientation}] orientation "$path is [$inst getOrient], planned $orientation"
    switch $edge {
        north { set gap [um [expr {[$core yMax] - [$box yMax]}]] }
        south { set gap [um [expr {[$box yMin] - [$core yMin]}]] }
        none  { set gap 0.0 }
    }
    verdict [expr {$gap >= 0 && $gap < $track}] flush [format "%s lies %.3f um from the %s core edge" $path $gap $edge]
}

proc centre_x {path} {
    set box [[[ord::get_db_block] findInst $path] getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pair0 [expr {([centre_x u_order.u_queue_bank0.u_ram] + [centre_x u_order.u_queue_bank1.u_ram]) / 2}]
set pair1 [expr {([centre_x u_order.u_queue_bank2.u_ram] + [centre_x u_order.u_queue_bank3.u_ram]) / 2}]
verdict [expr {$pair1 - $pair0 >= 50.0}] queue_pairs [format "pair centres %.1f um apart, at least one 50 um bump pitch" [expr {$pair1 - $pair0}]]

# No row may enter a macro's halo, so no cell can be legalized there
set crowded {}
set macros_found [macro_instances]
set halo [dbu $macro_halo]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros_found {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1 &&
            [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
            lappend crowded [$row getName]
        }
    }
}
verdict [expr {[llength $crowded] == 0}] halos "[llength $crowded] rows inside a macro halo of $macro_halo um"

# ---------------------------------------------------------------- pins

proc pin_side {bterm} {
    global die
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} { return none }
    if {$x <= [$die xMin]} { return west }
    if {$x >= [$die xMax]} { return east }
    if {$y >= [$die yMax]} { return north }
    if {$y <= [$die yMin]} { return south }
    return inside
}

set sides {
    pcie_*      west
    dmaw_out*   west
    tp_*        east
    dmaw_in*    east
    ahb_*       north
    clk_*       north
    rst_*       north
    scan_*      north
    test_mode   north
}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} break
    }
    if {[pin_side $bterm] ne $side} {
        lappend misplaced $name
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_pins $name
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their planned edge [lrange $misplaced 0 4]"
verdict [expr {[llength $high_pins] == 0}] pin_layers "[llength $high_pins] pins above M7"

# The band's two pins of each bit share a height, in bit order
set band_errors 0
set previous_y -1
for {set bit 0} {$bit < 608} {incr bit} {
    set in_y  [lindex [[$block findBTerm "dmaw_in\[$bit\]"] getFirstPinLocation] 2]
    set out_y [lindex [[$block findBTerm "dmaw_out\[$bit\]"] getFirstPinLocation] 2]
    if {$in_y != $out_y || $in_y <= $previous_y} {
        incr band_errors
    }
    set previous_y $in_y
}
verdict [expr {$band_errors == 0}] dma_band "$band_errors dmaw bits out of order or at unequal heights"

proc pin_y_range {pattern} {
    set low  1e12
    set high -1e12
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set y [lindex [$bterm getFirstPinLocation] 2]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    list $low $high
}
lassign [pin_y_range dmaw_in*] band_low band_high
set order_errors {}
foreach {pattern half} {tp_req* north pcie_tx* north tp_rsp* south pcie_cpl* south pcie_np_hdr_credit* south} {
    lassign [pin_y_range $pattern] low high
    if {($half eq "north" && $low <= $band_high) || ($half eq "south" && $high >= $band_low)} {
        lappend order_errors $pattern
    }
}
verdict [expr {[llength $order_errors] == 0}] pin_halves "ports on the wrong side of the band: $order_errors"

# ---------------------------------------------------------------- scan chains

# Each chain is walked from scan_in to scan_out through SI pins, past any
# buffers that repair put on the way.
proc next_flop {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst] && $pin eq "SI"} {
                    return $inst
                }
                if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $following
    }
    return NULL
}

proc reaches_port {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
        set following {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $following
    }
    return 0
}

set on_chain [dict create]
set chain_errors {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last NULL
    while {$net ne "NULL"} {
        set flop [next_flop $net]
        if {$flop eq "NULL"} break
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_errors "chain $chain loops at [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $chain
        set domain [expr {$chain == 15 ? "clk_fabric" : "clk_core"}]
        if {[clock_source $flop] ne $domain} {
            lappend chain_errors "chain $chain holds [$flop getName], which is not on $domain"
        }
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$last eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[is_first_stage $last]} {
        lappend chain_errors "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts [format "      chain %2d  %5d flops" $chain $length]
}

set off_chain 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
        incr off_chain
    }
}
verdict [expr {[llength $chain_errors] == 0}] chains "[llength $chain_errors] faults [lrange $chain_errors 0 2]"
verdict [expr {$off_chain == 0}] chain_cover "$off_chain scan flops on no chain, [dict size $on_chain] on the 16 chains"

# ---------------------------------------------------------------- verdict

if {$failures > 0} {
    error "$failures floorplan checks failed"
}
