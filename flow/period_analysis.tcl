# -----------------------------------------------------------------------------
# period_analysis.tcl
# A layout's clk_core setup paths under other constraints
# -----------------------------------------------------------------------------

# Inputs from the environment
set database    $::env(ANALYSIS_ODB)
set constraints $::env(ANALYSIS_SDC)
set output      $::env(ANALYSIS_OUT)
set spef        [expr {[info exists ::env(ANALYSIS_SPEF)] ? $::env(ANALYSIS_SPEF) : ""}]
set clock_tree  [expr {[info exists ::env(ANALYSIS_CLOCK_TREE)] ? $::env(ANALYSIS_CLOCK_TREE) : 1}]

# Files and switches checked
foreach path [concat $database $constraints $spef] {
    if {![file isfile $path]} {
        error "period_analysis: $path is missing"
    }
}
if {$clock_tree ni {0 1}} {
    error "period_analysis: ANALYSIS_CLOCK_TREE must be 0 or 1, not $clock_tree"
}

# common.tcl makes a reports folder under FLOW_BUILD. That is the output
# folder here, so that nothing is written beside the database being read.
file mkdir $output
set ::env(FLOW_BUILD) $output
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/common.tcl

# ---------------------------------------------------------------- design

read_db $database
read_libraries SS

# ---------------------------------------------------------------- parasitics

set parasitics "estimated at placement"
if {$spef ne ""} {
    read_spef $spef
    # Drivers without parasitics
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    set parasitics "$spef, drivers unannotated $unannotated, partly $partial"
} else {
    source $kit/setRC.tcl
    # Clock tree wires on M5
    if {$clock_tree} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- constraints

# The parasitics are read first, as in the sign-off, since the port budgets
# count from the register that the file picks by its timed clock arrival.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built  $clock_tree

# Names that match nothing
utl::teeStringBegin
read_sdc $constraints
set messages [utl::teeStringEnd]
set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
if {$missing > 0} {
    error "period_analysis: $constraints names $missing objects that are not in the design"
}

# Settings lines of both files
set period [get_property [get_clocks clk_core] period]
set header [format "# database   %s\n# parasitics %s\n# clk_core   %.1f ps, clocks %s" \
    $database $parasitics $period [expr {$clock_tree ? "propagated" : "ideal"}]]

# ---------------------------------------------------------------- failing endpoints

set failing [find_timing_paths -path_group clk_core -path_delay max -sort_by_slack \
    -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]

set failing_count 0
set stream [open $output/endpoints.txt w]
puts $stream $header
puts $stream "# slack_ps startpoint endpoint"
foreach path_end $failing {
    set slack [get_property $path_end slack]
    # Zero slack is not failing
    if {$slack >= 0} continue
    incr failing_count
    puts $stream [format "%.2f %s %s" $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $stream

# ---------------------------------------------------------------- worst paths

set worst [find_timing_paths -path_group clk_core -path_delay max -sort_by_slack \
    -group_path_count 100 -endpoint_path_count 1]
if {![llength $worst]} {
    error "period_analysis: no clk_core setup path"
}

# The path ends are freed by the timer's next query, a pin's arrival or a
# report among them, so each one is read out in full before any other query.
set rows {}
foreach path_end $worst {
    set points [get_property $path_end points]
    set start  [get_property [lindex $points 0] pin]

    # The pin list runs from the endpoint back to the clock port, so the
    # launching register's clock pin comes right after its output.
    set clock_pin ""
    if {![$start is_top_level_port] && ![$path_end is_path_delay]} {
        set pins [[$path_end path] pins]
        set clock_pin [get_full_name [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]]
    }

    # Capture clock arrival
    set capture -
    if {![$path_end is_output_delay] && ![$path_end is_path_delay]} {
        set capture [format %.2f [sta::time_sta_ui [$path_end target_clk_delay]]]
    }

    # A stage is a cell whose input and output follow each other, which
    # leaves out the launching register.
    set stages 0
    set cell_delay 0.0
    set wire_delay 0.0
    set flavours [dict create LVT 0 RVT 0 SLVT 0 other 0]
    set previous_instance ""
    set previous_arrival  ""
    foreach point $points {
        set pin      [get_property $point pin]
        set arrival  [get_property $point arrival]
        set instance [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
        if {$previous_arrival ne "" && $instance ne "" && $instance eq $previous_instance} {
            incr stages
            set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
            switch -glob [get_property $instance ref_name] {
                *_SL    { dict incr flavours SLVT }
                *_L     { dict incr flavours LVT }
                *_R     { dict incr flavours RVT }
                default { dict incr flavours other }
            }
        } elseif {$previous_arrival ne ""} {
            set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
        }
        set previous_instance $instance
        set previous_arrival  $arrival
    }

    lappend rows [list [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
        [get_property $path_end slack] $clock_pin [get_property [lindex $points 0] arrival] $capture \
        $stages $cell_delay $wire_delay $flavours]
}

# ---------------------------------------------------------------- launch arrivals

# The late arrival of the edge that the clock-to-output arc starts from.
# Every AOB register takes the rising edge, at time 0, so another edge stops
# the session rather than be timed from the wrong one.
proc launch_arrival {name} {
    set pin [get_pins $name]
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set transition ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    if {$transition ne "rise"} {
        error "period_analysis: $name launches on '$transition', not on a rising edge"
    }
    return [get_property $pin arrival_max_rise]
}

# Cell delay takes in the launching register's clock-to-output arc where
# the launch is known, so that launch, cell and wire delay add up to the
# endpoint's arrival. Ideal clocks reach every register at the edge, as the
# constraints set no latency; a clock pin's own arrival would follow the
# unbuffered clock net instead, up to 13 ns on place.odb.
set stream [open $output/paths.txt w]
puts $stream $header
puts $stream "# startpoint endpoint slack_ps launch_ps capture_ps stages cell_ps wire_ps lvt rvt slvt other"
foreach row $rows {
    lassign $row start end slack clock_pin start_arrival capture stages cell_delay wire_delay flavours
    set launch -
    if {$clock_pin ne ""} {
        set arrival [expr {$clock_tree ? [launch_arrival $clock_pin] : 0.0}]
        set launch [format %.2f $arrival]
        set cell_delay [expr {$cell_delay + $start_arrival - $arrival}]
    }
    puts $stream [format "%s %s %.2f %s %s %d %.2f %.2f %d %d %d %d" $start $end $slack $launch $capture \
        $stages $cell_delay $wire_delay {*}[dict values $flavours]]
}
close $stream

# ---------------------------------------------------------------- reports

# Five worst paths in full
report_checks -path_group clk_core -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/clk_core_worst.txt
puts "period_analysis: $failing_count failing clk_core endpoints, [llength $rows] worst paths, in $output"
