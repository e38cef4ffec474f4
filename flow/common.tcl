# -----------------------------------------------------------------------------
# common.tcl
# Libraries, constraints and checks shared by the stages
# -----------------------------------------------------------------------------

set kit      $::env(FLOW_HOME)/platforms/asap7
set build    $::env(FLOW_BUILD)
set reports  $build/reports
set macros   {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64}

# Rows stop this far from a macro, and the macro grid fills the gap
set macro_halo 1.08

file mkdir $reports

# ---------------------------------------------------------------- libraries

# Every flavour is read, so a cell of any Vt that synthesis chose is timed.
# Flavours whose LEF the database lacks are marked dont_use by the reader.
proc read_libraries {corner} {
    global kit macros
    source $kit/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE} {
            read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz]
        }
        read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty $kit/lib/NLDM/$macro.lib
    }
}

proc set_flow_dont_use {} {
    foreach pattern $::env(FLOW_DONT_USE) {
        set_dont_use [get_lib_cells $pattern]
    }
}

# ---------------------------------------------------------------- constraints

# A constraint that names an object which is not there is a warning in
# OpenSTA. Here it stops the stage.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc constraints/aob.sdc
    set messages [utl::teeStringEnd]
    set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
    if {$missing > 0} {
        error "constraints/aob.sdc names $missing objects that are not in the design"
    }
}

# ---------------------------------------------------------------- units

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# ---------------------------------------------------------------- databases

proc load_stage {name} {
    global build
    read_db $build/$name.odb
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# ---------------------------------------------------------------- queries

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The scan flop that replaces a flop, or the master itself where there is none.
# DFFASRHQN has no twin, because no ASAP7 scan flop has an asynchronous reset.
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {^DFFHQNx([123])_ASAP7_75t_} $name {SDFHx\1_ASAP7_75t_} twin_name]} {
        return $master
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan flop $twin_name for $name"
    }
    return $twin
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# First stages of the two-flop synchronizers are named stage1
proc is_first_stage {flop} {
    regexp {\.stage1(\\\[|\$|$)} [$flop getName]
}

proc single_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The clock port behind a register, through clock gates and buffers
proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [single_driver $net]
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# ---------------------------------------------------------------- pins

# The track in a sorted list nearest a value, both in database units
proc nearest_track {tracks value} {
    set index [lsearch -sorted -integer -bisect $tracks $value]
    set best [lindex $tracks [expr {max($index, 0)}]]
    set next [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
    expr {abs($next - $value) < abs($best - $value) ? $next : $best}
}

# Signal pins that reach outside the die or whose centre line misses a track
# of their layer, by name
proc pins_off_track {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box   [lindex [$bpin getBoxes] 0]
            set layer [$box getTechLayer]
            set grid  [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks [$grid getGridY]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set tracks [$grid getGridX]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
                [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
                [nearest_track $tracks $centre] != $centre} {
                lappend misplaced [$bterm getName]
            }
        }
    }
    return $misplaced
}
