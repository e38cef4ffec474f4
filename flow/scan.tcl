# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap ahead of placement
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage pdn
set block [ord::get_db_block]

# Every DFFHQN becomes the SDFH of its size and Vt, under the same name, with
# SE on scan_en. SI stays open until the placement stage stitches the chains
# by location. The reset synchronizers' DFFASRHQN flops have no twin.
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[scan_twin [$inst getMaster]] ne [$inst getMaster]} {
        lappend flops $inst
    }
}

# ODB swaps a master only for one with the same pins, so each flop is
# rebuilt in place of the old one.
foreach inst $flops {
    set name [$inst getName]
    set twin [scan_twin [$inst getMaster]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# ---------------------------------------------------------------- starting utilization

# The plan measures the starting utilization here, with the scan flops in.
# Later stages add buffers, so the figure is kept on the block for the checks.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
odb::dbDoubleProperty_create $block starting_utilization $utilization

# ---------------------------------------------------------------- report

set kept [dict create]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict incr swapped $master
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict incr kept $master
    }
}

set report [open $reports/scan.txt w]
puts $report [format "Starting utilization %.1f %%" $utilization]
puts $report "Scan flops"
dict for {master count} $swapped {
    puts $report [format "  %-28s %6d" $master $count]
}
puts $report "Sequential cells left off the chains"
dict for {master count} $kept {
    puts $report [format "  %-28s %6d" $master $count]
}
close $report

save_stage scan
