# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees, macro clock hookup and timing repair
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_leaves.tcl

load_stage spares
set block [ord::get_db_block]

read_corner_libraries
read_constraints
source $kit/setRC.tcl
set_flow_dont_use

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 at 19
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- macro clock pins

# The tree builder would give the macros a branch of their own that arrives
# well before the registers around them. Their clock pins come off the net
# here and join the leaf of a neighbouring register once the tree is built.
# The registers on the same net are the candidates.
set macro_clock_nets [dict create]
foreach macro [macro_instances] {
    set pin [$macro findITerm clk]
    dict set macro_clock_nets $macro [$pin getNet]
}

set macro_neighbours [dict create]
dict for {macro net} $macro_clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} { dict lappend macro_neighbours $macro $inst }
    }
    [$macro findITerm clk] disconnect
}

# ---------------------------------------------------------------- clock gates

# The RTL names the RVT clock gate, whose delay grows 2.5 times from FF to SS
# where the LVT clock buffers grow 1.4 times. In run groute-5 the mean
# arrival of clk_core, which the many gated registers set, came 52 ps after
# a free dmaw_in register at SS but 38 ps before it at FF, so those port
# registers lost setup at SS and needed hold delay at FF. The gates take the
# LVT master of the same size, which has the same footprint.
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^(ICGx[0-9]+)_ASAP7_75t_R$} $name {\1_ASAP7_75t_L} lvt_name]} continue
    $inst swapMaster [[ord::get_db] findMaster $lvt_name]
    incr gates
}
puts "$gates clock gates swapped to LVT"

# ---------------------------------------------------------------- tree

# LVT buffers, because the first Vt that synthesis names gives the clock
# buffers. Leaf clusters of at most 16 sinks within 20 um keep the leaf wires
# short enough for the 60 ps clock-slew limit at TT: with 20 sinks within
# 40 um (run cts-3), 15 leaves reached 66 to 87 ps with global-route wires,
# the gated leaves behind the issue queue's row gates among them. Dummy loads
# are left out, since the builder looks for them among the RVT cells and
# stops (CTS-0118).
#
# The builder takes the 584 clock gates as macro sinks, and by default
# clustered them in fours over up to 168 um, so that their tree averaged
# 209 um of wire to each gate (cts-4). Every gated register then arrived
# late, and latency balancing put 78 delay buffers into the free branches,
# six BUFx16f in series at the root of the register tree, for an insertion of
# up to 483 ps at SS. The gates are clustered like registers instead.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -macro_clustering_size 16 \
    -macro_clustering_max_diameter 20 \
    -dont_use_dummy_load \
    -repair_clock_nets

# ---------------------------------------------------------------- macros onto the tree

set macro_report [open $reports/cts_macros.txt w]
dict for {macro neighbours} $macro_neighbours {
    set pin_box [[$macro findITerm clk] getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set nearest ""
    set best 1e12
    foreach flop $neighbours {
        lassign [centre_of $flop] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    # Each macro gets a leaf buffer of its own beside its clock pin, a sibling
    # of the neighbour's leaf buffer, so that it arrives with the registers
    # and its pin sees a short wire. Joined to the neighbour's leaf directly
    # (run cts-3), three macros read 70 to 82 ps of slew at TT.
    set leaf [[$nearest findITerm CLK] getNet]
    set leaf_driver [single_driver $leaf]
    if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set feed [[$leaf_driver findITerm A] getNet]
    } else {
        set feed $leaf
    }
    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_macro_$name]
    set side [expr {[$macro getOrient] eq "MY" ? 1.5 : -2.5}]
    $buffer setLocation [expr {$pin_x + [dbu $side]}] $pin_y
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block clknet_macro_$name]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    [$macro findITerm clk] connect $macro_net
    puts $macro_report [format "%-40s %-32s %6.1f um" [$macro getName] [$feed getName] [um $best]]
}
close $macro_report

# ---------------------------------------------------------------- scan chains by clock leaf

# The chains were stitched by location before the tree existed, so a link
# often joins two branches whose arrivals differ by 100 ps, and each such
# link needs hold buffers. Each chain is stitched again with the flops of one
# leaf net kept together, in the order in which the chain first reached that
# leaf, so only the links between leaves see skew.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

proc chain_tail {net port} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $port} { return [list port $port] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set found [chain_tail [[$inst findITerm Y] getNet] $port]
            if {$found ne ""} {
                if {[lindex $found 0] eq "port"} { return [list pin $iterm] }
                return $found
            }
        }
    }
    return ""
}

set chain_buffers {}
set chain_report [open $reports/cts_scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    # Head net, the one whose loads include the first SI
    set head [$in_port getNet]
    foreach iterm [$head getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set head [[$inst findITerm Y] getNet]
        }
    }

    # Walk the chain
    set flops {}
    set net $head
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set flop [[lindex $loads 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set tail [chain_tail $net $out_port]
    if {$tail eq "" || [llength $flops] == 0} {
        error "scan chain $chain could not be traced from scan_in to scan_out"
    }

    # Group by leaf, in the order of first arrival
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ordered {}
    dict for {leaf members} $groups {
        lappend ordered {*}$members
    }
    while {[is_first_stage [lindex $ordered end]]} {
        set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }

    # Stitch, straight from QN to SI, and leave buffers of the old links for removal
    set previous $head
    foreach flop $ordered {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL" && [single_driver $old] ne "NULL" &&
            [string match BUF* [[[single_driver $old] getMaster] getName]]} {
            lappend chain_buffers [single_driver $old]
        }
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set tail_object [lindex $tail 1]
    $tail_object disconnect
    $tail_object connect $previous
    puts $chain_report [format "chain %2d  %5d flops  %4d leaves" $chain [llength $ordered] [dict size $groups]]
}

close $chain_report

# Buffers left without loads came from the old links
foreach buffer [lsort -unique $chain_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# ---------------------------------------------------------------- legalization

detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------- wide clock leaves

# The builder keeps to the 20 um diameter only on the large trees. Below a
# clock gate it made two leaves of up to 16 sinks spread over 25 to 55 um,
# and the tx_clock leaf spans 103 um, so sign-off read up to 79.4 ps of clock
# slew at TT on them (signoff-2). Such leaves are split here on placement
# wires, and again after global routing, whose wires read up to five times
# the placement estimate on some of them. The limit here is 40 ps at SS on
# placement wires, and the one on global-route wires is in global_route.tcl.
split_slow_leaves 40.0 {} {detailed_placement; estimate_parasitics -placement}

# ---------------------------------------------------------------- repair

report_corners $reports/cts_before_repair.txt

# The scan links between gated and free branches of the tree take most of
# the hold buffers, about a fifth of the cells, which is above the default
# ceiling of the repair.
repair_rules
repair_timing -setup -setup_margin $repair_margin(setup_estimated) -repair_tns 100
repair_hold $repair_margin(hold_estimated)
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_corners $reports/cts_timing.txt
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded \
        > $reports/cts_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
        > $reports/cts_hold_$corner.txt
}
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_design_rules.txt
report_design_area

save_stage cts
