# -----------------------------------------------------------------------------
# aob.sdc
# Clocks, port budgets and exceptions for every mode
# -----------------------------------------------------------------------------

# SIGNOFF_MODE is func or shift. The flow's own stages set it to flow, which
# times func with scan_en and test_mode free, so shift paths get hold repair.
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift flow}} {
    error "aob.sdc: SIGNOFF_MODE must be func, shift or flow, not $mode"
}
set shift [expr {$mode eq "shift"}]

# ---------------------------------------------------------------- clocks

create_clock -name clk_core   -period [expr {$shift ? 10000 : 1000}] [get_ports clk_core]
create_clock -name clk_fabric -period [expr {$shift ? 10000 : 2500}] [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

if {$mode eq "func"} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # The reset synchronizers are in use in functional mode
    set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
    # Every scan flop takes SI and every clock gate is open while shifting
    set_case_analysis 1 [get_ports scan_en]
    # The reset synchronizers are bypassed while shifting, so the tester holds every reset
    set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------- drivers, loads and derates

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The fakeram Liberty is typical only, so its arcs carry a 10% derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

proc input_budget {clock delay ports} {
    set_input_delay {*}$clock -max $delay $ports
    set_input_delay {*}$clock -min 0      $ports
}

proc output_budget {clock delay ports} {
    set_output_delay {*}$clock -max $delay $ports
    set_output_delay {*}$clock -min 0      $ports
}

# Transport pipes, east edge
set delay [expr {$shift ? 2000 : 500}]
input_budget  $core $delay [get_ports {tp_req0_valid tp_req0_data tp_req1_valid tp_req1_data tp_rsp0_ready tp_rsp1_ready}]
output_budget $core $delay [get_ports {tp_req0_ready tp_req1_ready tp_rsp0_valid tp_rsp0_data tp_rsp1_valid tp_rsp1_data}]

# PCIe controller, west edge
set delay [expr {$shift ? 2000 : 400}]
input_budget  $core $delay [get_ports {pcie_tx_ready pcie_cpl_valid pcie_cpl_data pcie_np_hdr_credit}]
output_budget $core $delay [get_ports {pcie_tx_valid pcie_tx_data pcie_cpl_ready}]

# DMA write bus, entry east and exit west
input_budget  $core [expr {$shift ? 2000 : 550}] [get_ports dmaw_in]
output_budget $core [expr {$shift ? 2000 : 450}] [get_ports dmaw_out]

# AHB-Lite, north edge
set delay [expr {$shift ? 2000 : 1100}]
input_budget  $fabric $delay [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
output_budget $fabric $delay [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]

# Scan chains, chain 15 on clk_fabric
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
input_budget  $core   2000 $core_scan_in
output_budget $core   2000 $core_scan_out
input_budget  $fabric 2000 [get_ports {scan_in[15]}]
output_budget $fabric 2000 [get_ports {scan_out[15]}]

if {!$shift} {
    # Scan data moves only at the 10 ns shift clock, where its setup is checked. Hold stays.
    set_false_path -setup -from [get_ports scan_in]
    set_false_path -setup -to   [get_ports scan_out]
}

# Test controls
if {$mode ne "func"} {
    input_budget $core 2000 [get_ports {scan_en test_mode}]
}

if {$mode eq "flow"} {
    # The test controls change only at the shift clock, so the flow checks only their hold
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------- resets and clock crossings

# Raw resets are asynchronous. Each is launched by its own clock only so that
# every input has a delay, and the bound holds it within one core period of
# the synchronizers' asynchronously set pairs, of their first plain flops,
# which take the raw reset through the test bypass, and of the register
# slave's state, request and payload registers. Those are reached through
# the set pin of the clk_fabric synchronizer's second stage, which the slave
# reads to stop taking the bus as soon as rst_fabric_n falls, so paths
# through set and clear pins are timed.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay 0 {*}$core   [get_ports rst_core_n]
set_input_delay 0 {*}$fabric [get_ports rst_fabric_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# clk_core and clk_fabric are asynchronous. Every crossing goes through a two-flop
# synchronizer or a held payload, and one core period bounds its skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
