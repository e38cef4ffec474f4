# -----------------------------------------------------------------------------
# routing.tcl
# Routing layers and the global route, shared by the two global-route sessions
# -----------------------------------------------------------------------------

proc routing_layers {} {
    # Signals stay below the M8 and M9 supply mesh. M1 carries only the
    # cells' own pins, because the M1 rails leave no free track for routing.
    set_routing_layers -signal M2-M7 -clock M4-M7

    # Usage is about a third of the tracks over most of the core, so the
    # derating is light. M2 and M3 lose the most to pin access.
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.15
}

# The west end of the DMA band keeps a few hundred overflows on M5 and M7,
# where its registers, their port buffers and the hold buffers are packed
# against the dmaw_out pins. More rip-up iterations take 40 s each there and
# barely change the count, so the stage goes on with them and the report
# lists them for detailed routing to settle.
proc route_globally {congestion_report} {
    global build reports
    global_route \
        -guide_file $build/route.guide \
        -congestion_iterations 5 \
        -congestion_report_file $reports/$congestion_report \
        -allow_congestion \
        -verbose
}
