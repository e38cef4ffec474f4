# -----------------------------------------------------------------------------
# pdn.tcl
# Rails, straps, supply mesh and macro grids
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage floorplan
set block [ord::get_db_block]

# ---------------------------------------------------------------- supply nets

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

# M8 and M9 carry the bump array's current across the block, every 10.8 um,
# so each 16 um bump pad covers at least one strap of its own rail. The M7
# straps at the same pitch only join M6 to M8, which run the same way.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 2.000

# Cut pitches keep the via arrays inside the deck's V6 and V8 spacing, which
# pdngen's default arrays break on ASAP7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grid

# The fakeram supply pins are M4 bars across the whole macro. The core M5
# straps pass over it, and this grid drops vias onto the bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- checks

# Every supply pin, taps and macros included, must sit on its net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
