# -----------------------------------------------------------------------------
# readback.tcl
# One-instance chip top on the hand-off views, one corner
# -----------------------------------------------------------------------------

set kit  $::env(FLOW_HOME)/platforms/asap7
set port $::env(READBACK_PORT)

# ---------------------------------------------------------------- abstract

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster aob]
if {$master eq "NULL"} {
    error "$::env(READBACK_LEF) has no macro aob"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "SIZE %.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts [format "LEFPIN %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] \
                [$mterm getSigType] [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

# ---------------------------------------------------------------- timing view

read_liberty $::env(READBACK_LIB)

set cell [lindex [get_lib_cells */aob] 0]
if {$cell eq ""} {
    error "$::env(READBACK_LIB) has no cell aob"
}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set lib_port [$ports next]
    if {![$lib_port is_bus]} {
        puts "LIBPIN [get_name $lib_port] [sta::liberty_port_direction $lib_port]"
        continue
    }
    set bits [$lib_port member_iterator]
    while {[$bits has_next]} {
        set bit [$bits next]
        puts "LIBPIN [get_name $bit] [sta::liberty_port_direction $bit]"
    }
    $bits finish
}
$ports finish

# ---------------------------------------------------------------- chip top

read_verilog $::env(READBACK_TOP)
link_design aob_chip
puts "LINKED [get_full_name [get_cells u_aob]]"

# ---------------------------------------------------------------- one port path

# The view counts from the block's clock pin, where the port budgets count
# from the clock's arrival at the block's registers, so that arrival is added
# to each budget. The ports have no driver, as when the view was written.
set clock $::env(READBACK_CLOCK)
create_clock -name $clock -period $::env(READBACK_PERIOD) [get_ports $clock]
set_clock_uncertainty -setup $::env(READBACK_SETUP_UNCERTAINTY) [get_clocks $clock]
set_clock_uncertainty -hold  $::env(READBACK_HOLD_UNCERTAINTY) [get_clocks $clock]

# The clock must be propagated. With an ideal clock the timer also takes the
# view's clock tree arc off each check, about 300 ps at SS.
set_propagated_clock [all_clocks]
set_input_delay -max $::env(READBACK_DELAY_MAX) -clock $clock [get_ports $port]
set_input_delay -min $::env(READBACK_DELAY_MIN) -clock $clock [get_ports $port]

foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} {
        error "no $check path from $port"
    }
    puts [format "SLACK %s %.2f" $check [get_property $path slack]]
}
