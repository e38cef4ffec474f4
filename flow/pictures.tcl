# -----------------------------------------------------------------------------
# pictures.tcl
# One picture of the layout, chosen by PICTURE
# -----------------------------------------------------------------------------

set build   $::env(FLOW_BUILD)
set reports $build/reports
set picture $::env(PICTURE)

# Each picture is drawn from its own stage's database. The tool crashes when
# a second database is read after the window has run, so every picture takes
# a session of its own.
set stages {placement cts layout final congestion global_route}
read_db $build/[dict get $stages $picture].odb

set commands {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
if {$picture in {placement congestion}} {
    append commands {gui::set_display_controls "Nets/*" visible false} "\n"
}
# The router's own congestion map lives only in the routing session, so the
# picture shows the wire density estimate (RUDY) of the routed placement.
if {$picture eq "congestion"} {
    append commands {gui::set_heatmap RUDY rebuild} "\n"
    append commands {gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true} "\n"
}
append commands "save_image -width 600 $reports/$picture.png"

# save_image works only inside gui::show
gui::show $commands false
