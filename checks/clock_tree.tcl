# -----------------------------------------------------------------------------
# clock_tree.tcl
# Clock arrival at register pins, one corner
# -----------------------------------------------------------------------------

set kit    $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_ODB)

# ---------------------------------------------------------------- libraries

# The file dates are the platform's, because FF has two SIMPLE_RVT versions
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# ---------------------------------------------------------------- constraints

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics

if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "PARASITICS extracted"
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated"
}

# ---------------------------------------------------------------- arrivals

foreach clock {clk_core clk_fabric} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "no arrival at [get_full_name $pin]"
        }
        if {[string match fakeram* $cell]} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    foreach {kind values} [list flops $flops macros $macros] {
        if {[llength $values] == 0} {
            puts "ARRIVAL $clock $kind 0 0 0 0"
            continue
        }
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        puts [format "ARRIVAL %s %s %d %.1f %.1f %.1f" $clock $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
    }
}
