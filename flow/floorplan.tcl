# -----------------------------------------------------------------------------
# floorplan.tcl
# Core size, DMA band, macros, pins and taps
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage synth
set block [ord::get_db_block]

# Round to a multiple of the grid, in microns
proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

set site_width 0.054
set row_height 0.270

# ---------------------------------------------------------------- core size

# Flops count at the area of their scan twins, because the scan stage swaps
# them after the floorplan. The issue unit's share sizes its region.
set cell_area  0.0
set macro_area 0.0
set issue_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin [$inst getMaster]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match u_issue.* [$inst getName]]} {
        set issue_area [expr {$issue_area + $area}]
    }
}

set utilization 0.52
set aspect      1.6
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [snap [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [snap [expr {$core_width * $aspect}] [expr {2 * $row_height}]]

# The margin keeps the first rows clear of the pins' access on the die edge
set margin 1.08
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- DMA band

# The band is a fifth of the height and lies at 0.30 to 0.50 of it, lower
# where the north half needs 90 um for the 84 um operand store, its halo and
# a row of logic. The south half must still hold the 42 um macros.
set north_height [expr {max(0.50 * $core_height, 90.0)}]
set band_y1 [snap_down [expr {$core_y1 - $north_height}] $row_height]
set band_y0 [snap_down [expr {$band_y1 - 0.20 * $core_height}] $row_height]
set north_height [expr {$core_y1 - $band_y1}]
if {$band_y0 - $core_y0 < 42.0 + 2 * $macro_halo} {
    error "south half is [format %.1f [expr {$band_y0 - $core_y0}]] um, too low for the 42 um macros"
}

# ---------------------------------------------------------------- macro channels

# A channel on the pin side holds about five hold buffers for each input pin,
# at half density, and where the pins face another macro, the vertical tracks
# that carry every signal pin out of the channel.
set hold_buffer_area   [expr {0.27 * 0.27}]
set hold_buffers       5
set channel_density    0.5
set tracks_per_um      [expr {(1 / 0.036 + 1 / 0.048 + 1 / 0.064) * 0.4}]

proc pin_channel {insts height enclosed} {
    global hold_buffer_area hold_buffers channel_density tracks_per_um site_width
    set inputs  0
    set signals 0
    foreach inst $insts {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            incr signals
            if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        }
    }
    set width [expr {$inputs * $hold_buffers * $hold_buffer_area / ($height * $channel_density)}]
    if {$enclosed} {
        set width [expr {$width + $signals / $tracks_per_um}]
    }
    snap [expr {max($width, 2.0)}] $site_width
}

proc find_macro {path master} {
    global block
    set inst [$block findInst $path]
    if {$inst eq "NULL"} {
        error "macro $path is not in the netlist"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "$path is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

set operand_store [find_macro u_request_store.u_operand_store.u_ram fakeram_256x128]
set address_store [find_macro u_request_store.u_address_store.u_ram fakeram_256x64]
set meta_store    [find_macro u_request_store.u_meta_store.u_ram    fakeram7_256x32]
set result_store  [find_macro u_order.u_result_store.u_ram          fakeram_256x64]
set tag_store     [find_macro u_tag_table.u_tag_store.u_ram         fakeram7_128x64]
set queue_banks {}
foreach bank {0 1 2 3} {
    lappend queue_banks [find_macro u_order.u_queue_bank$bank.u_ram fakeram7_256x32]
}

proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }

set operand_channel [pin_channel [list $operand_store] [height_of $operand_store] 0]
set stack_channel   [pin_channel [list $address_store $meta_store] [height_of $operand_store] 1]
set result_channel  [pin_channel [list $result_store] [height_of $result_store] 0]
set tag_channel     [pin_channel [list $tag_store] [height_of $tag_store] 0]
set pair_channel    [pin_channel [lrange $queue_banks 0 1] [height_of [lindex $queue_banks 0]] 1]

# ---------------------------------------------------------------- north macros

# The issue unit keeps the north-west corner, as wide as its cells need at
# the starting utilization, and the request stores stand east of it with
# their pins facing west. The address store stacks over the meta store.
set issue_width [snap [expr {max($issue_area / ($north_height * $utilization), 10.0)}] $site_width]

set operand_x [expr {$core_x0 + $issue_width + $operand_channel}]
set stack_x   [expr {$operand_x + [width_of $operand_store] + $stack_channel}]
set stack_x1  [expr {$stack_x + [width_of $address_store]}]

# place_macro puts the pins on M4 tracks, every 48 nm from the die origin,
# which can lift a macro by up to one track. The north macros are lowered to
# a track first, so they stay inside the core.
set operand_y [snap_down [expr {$core_y1 - [height_of $operand_store]}] 0.048]
set address_y [snap_down [expr {$core_y1 - [height_of $address_store]}] 0.048]
set meta_y    [snap_down [expr {$address_y - [height_of $meta_store]}] 0.048]

set placements [list \
    $operand_store $operand_x $operand_y R0 \
    $address_store $stack_x   $address_y R0 \
    $meta_store    $stack_x   $meta_y    R0]

# ---------------------------------------------------------------- south macros

# The order-queue banks stand in two pairs whose centres lie one bump pitch
# apart, so that each 50 um bump cell feeds at most two banks. In a pair the
# pins face each other across one channel. Pair 2 and 3 is in the south-east
# corner, and the tag table in the south-west with its pins facing east.
set bump_pitch 50.0
set bank_width [width_of [lindex $queue_banks 0]]
set pair_width [expr {2 * $bank_width + $pair_channel}]

set pair1_x [expr {$core_x1 - $pair_width}]
set pair0_x [expr {$pair1_x - $bump_pitch}]

# The result store sits centred in the span between the tag table and the first pair
set span_x0  [expr {$core_x0 + [width_of $tag_store] + $tag_channel + $result_channel}]
set result_x [snap [expr {($span_x0 + $pair0_x - [width_of $result_store]) / 2}] $site_width]
if {$result_x < $span_x0} {
    error "the result store does not fit between the tag table and the first pair of queue banks"
}

lappend placements \
    $tag_store                 $core_x0 $core_y0 MY \
    $result_store              $result_x $core_y0 R0 \
    [lindex $queue_banks 0]    $pair0_x $core_y0 MY \
    [lindex $queue_banks 1]    [expr {$pair0_x + $bank_width + $pair_channel}] $core_y0 R0 \
    [lindex $queue_banks 2]    $pair1_x $core_y0 MY \
    [lindex $queue_banks 3]    [expr {$pair1_x + $bank_width + $pair_channel}] $core_y0 R0

foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- macro checks

set macros_placed [macro_instances]
foreach inst $macros_placed {
    set box [$inst getBBox]
    if {[$box xMin] < [dbu $core_x0] || [$box yMin] < [dbu $core_y0] ||
        [$box xMax] > [dbu $core_x1] || [$box yMax] > [dbu $core_y1]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box yMax] > [dbu $band_y0] && [$box yMin] < [dbu $band_y1]} {
        error "[$inst getName] reaches into the DMA band"
    }
    foreach other $macros_placed {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ---------------------------------------------------------------- rows, taps and channels

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# The channel blockages are soft, so they hold back only global placement and
# leave the rows open for the hold buffers that come later.
proc channel_blockage {x0 y0 x1 y1} {
    global channel_density
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {int($channel_density * 100)}] -soft
}

channel_blockage [expr {$operand_x - $operand_channel}] $operand_y $operand_x $core_y1
channel_blockage [expr {$stack_x - $stack_channel}] $operand_y $stack_x $core_y1
channel_blockage [expr {$result_x - $result_channel}] $core_y0 $result_x [expr {$core_y0 + [height_of $result_store]}]
set tag_x1 [expr {$core_x0 + [width_of $tag_store]}]
channel_blockage $tag_x1 $core_y0 [expr {$tag_x1 + $tag_channel}] [expr {$core_y0 + [height_of $tag_store]}]
foreach pair_x [list $pair0_x $pair1_x] {
    set channel_x0 [expr {$pair_x + $bank_width}]
    channel_blockage $channel_x0 $core_y0 [expr {$channel_x0 + $pair_channel}] [expr {$core_y0 + [height_of [lindex $queue_banks 0]]}]
}

# Both ends of the DMA band hold the band's own registers, inverters and port
# buffers, and every band wire and pin net meets them there. Global route of
# the first run overflowed only there (runs groute-1), where the tag table's
# row logic had been placed among them. Other logic is kept to a low density
# in those ends, so that their horizontal tracks stay with the band.
set band_end 16.0
set band_end_density 40
foreach {x0 x1} [list $core_x0 [expr {$core_x0 + $band_end}] [expr {$core_x1 - $band_end}] $core_x1] {
    create_blockage -region [list $x0 $band_y0 $x1 $band_y1] -max_density $band_end_density -soft
}

# ---------------------------------------------------------------- pins

# Pins of one group are spread evenly over a stretch of an edge in the order
# given, alternating two layers. Each layer then keeps at least two tracks
# between neighbours, which the stretch must allow.
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]

# The track of a layer nearest a coordinate, in microns. M4 and M6 run
# east to west, so their tracks are heights; M5 and M7 are the other way.
proc on_track {layer_name value} {
    global block
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set grid   [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    um [nearest_track $tracks [dbu $value]]
}

proc spread_pins {edge from to pins} {
    global die_x1 die_y1 block
    if {$edge in {left right}} {
        set layers {M4 M6}
        set sizes  {{0.240 0.024} {0.240 0.032}}
        set pitch  0.064
    } else {
        set layers {M5 M7}
        set sizes  {{0.024 0.240} {0.032 0.240}}
        set pitch  0.064
    }
    set step [expr {double($to - $from) / [llength $pins]}]
    if {2 * $step < 2 * $pitch} {
        error "[llength $pins] pins do not fit between $from and $to on the $edge edge"
    }
    # Each pin lies wholly inside the die, its outer end on the edge, and its
    # centre line on a track of its layer, where the router can reach it.
    set depth 0.120
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
        switch $edge {
            left   { set location [list $depth $along] }
            right  { set location [list [expr {$die_x1 - $depth}] $along] }
            top    { set location [list $along [expr {$die_y1 - $depth}]] }
        }
        place_pin -pin_name $pin -layer $layer \
            -location $location -pin_size [lindex $sizes [expr {$index % 2}]]
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# dmaw_in enters on the east edge and dmaw_out leaves on the west edge at the
# same heights, bit by bit in order.
spread_pins right $band_y0 $band_y1 [bus dmaw_in 608]
spread_pins left  $band_y0 $band_y1 [bus dmaw_out 608]

# Request pipes above the band on the east, responses below it over the
# queue banks. The PCIe transmit port is in the north-west and the
# completion port in the south-west.
set north_mid [expr {($band_y1 + $core_y1) / 2}]
set south_mid [expr {($core_y0 + $band_y0) / 2}]

spread_pins right $north_mid $core_y1   [list tp_req0_valid tp_req0_ready {*}[bus tp_req0_data 256]]
spread_pins right $band_y1   $north_mid [list tp_req1_valid tp_req1_ready {*}[bus tp_req1_data 256]]
spread_pins right $south_mid $band_y0   [list tp_rsp0_valid tp_rsp0_ready {*}[bus tp_rsp0_data 128]]
spread_pins right $core_y0   $south_mid [list tp_rsp1_valid tp_rsp1_ready {*}[bus tp_rsp1_data 128]]

spread_pins left $band_y1 $core_y1 [list pcie_tx_valid pcie_tx_ready {*}[bus pcie_tx_data 256]]
spread_pins left $core_y0 $band_y0 [list pcie_cpl_valid pcie_cpl_ready {*}[bus pcie_cpl_data 256] {*}[bus pcie_np_hdr_credit 8]]

# Test pins sit over the issue unit, clocks and resets just east of the
# request stores, and the AHB-Lite pins over the register block.
set clock_x1 [expr {$stack_x1 + 10.0}]
spread_pins top $core_x0 [expr {$operand_x - $operand_channel}] \
    [list scan_en test_mode {*}[bus scan_in 16] {*}[bus scan_out 16]]
spread_pins top $stack_x1 $clock_x1 {clk_core clk_fabric rst_core_n rst_fabric_n}
spread_pins top $clock_x1 $core_x1 \
    [list ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp {*}[bus ahb_htrans 2] {*}[bus ahb_hsize 3] \
         {*}[bus ahb_haddr 12] {*}[bus ahb_hwdata 32] {*}[bus ahb_hrdata 32]]

set misplaced [pins_off_track]
if {[llength $misplaced] > 0} {
    error "[llength $misplaced] pins lie outside the die or off their tracks: [lrange $misplaced 0 9]"
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins without a place: $unplaced"
}

# ---------------------------------------------------------------- report

set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

set report [open $reports/floorplan.txt w]
puts $report [format "%-26s %10.1f um2" "cell area with scan flops" $cell_area]
puts $report [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-26s %10.1f um2" "tap area" $tap_area]
puts $report [format "%-26s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-26s %10.1f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
puts $report [format "%-26s %10.2f to %.2f um" "DMA band" $band_y0 $band_y1]
puts $report [format "%-26s %10.2f um" "issue region width" $issue_width]
foreach {name width} [list operand $operand_channel stack $stack_channel result $result_channel tag $tag_channel "queue pair" $pair_channel] {
    puts $report [format "%-26s %10.2f um" "$name channel" $width]
}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-16s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $report

save_stage floorplan
