# -----------------------------------------------------------------------------
# port_slack.tcl
# Least slack of each port interface, one corner, on the sign-off's extraction
# -----------------------------------------------------------------------------

# The integration notes give each interface's least setup and hold slack, in
# and out, with the clock arrivals that its budgets count from. This session
# loads one corner only, reads the final database with the sign-off run's own
# parasitics of that corner, and times mode func with the derates of the
# constraints, as the sign-off does. Every group must find a path on each of
# its sides, or the script stops with an error.

source flow/common.tcl

set corner $::env(PORT_SLACK_CORNER)
set spef   $::env(PORT_SLACK_SPEF)
set output $::env(PORT_SLACK_OUT)

# Interface groups: name, input ports, output ports (an empty list where the
# group has no port of that direction)
set groups {
    tp_req             {tp_req*}             {tp_req*}
    tp_rsp             {tp_rsp*}             {tp_rsp*}
    dmaw_in            {dmaw_in*}            {}
    dmaw_out           {}                    {dmaw_out*}
    pcie_tx            {pcie_tx*}            {pcie_tx*}
    pcie_cpl           {pcie_cpl*}           {pcie_cpl*}
    pcie_np_hdr_credit {pcie_np_hdr_credit*} {}
    ahb                {ahb_*}               {ahb_*}
}

foreach path [list $build/final.odb $spef] {
    if {![file exists $path]} {
        error "port_slack: $path is missing"
    }
}

# Only this corner is loaded. The file dates are the platform's, since FF
# has two SIMPLE_RVT versions.
source $kit/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach family {AO_ OA_ SIMPLE_} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${family}${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $build/final.odb
read_spef $spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/aob.sdc"}]

# Least slack over the paths through a set of ports; an empty set is none
proc least_slack {direction ports side} {
    if {![llength $ports]} {
        error "port_slack: no $direction port matches"
    }
    set path [lindex [find_timing_paths -$direction $ports -path_delay $side] 0]
    if {$path eq ""} {
        error "port_slack: no [expr {$side eq {max} ? {setup} : {hold}}] path $direction [get_full_name [lindex $ports 0]]"
    }
    return [list [get_full_name [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]] \
                 [get_property $path slack]]
}

set report [open $output w]
puts $report "# corner $corner, mode func, parasitics $spef"
foreach clock {clk_core clk_fabric} {
    puts $report [format "arrival %s %.1f" $clock [mean_clock_arrival $clock]]
}
foreach {name inputs outputs} $groups {
    foreach {direction patterns collect} [list from $inputs all_inputs to $outputs all_outputs] {
        if {![llength $patterns]} continue
        set ports {}
        foreach port [$collect] {
            foreach pattern $patterns {
                if {[string match $pattern [get_full_name $port]]} {
                    lappend ports $port
                    break
                }
            }
        }
        foreach {side check} {max setup min hold} {
            lassign [least_slack $direction $ports $side] pin slack
            puts $report [format "%-18s %-4s %-5s %8.1f %s" $name \
                [expr {$direction eq "from" ? "in" : "out"}] $check $slack $pin]
        }
    }
}
close $report
puts "port_slack: wrote $output"
