# -----------------------------------------------------------------------------
# floorplan.tcl
# Core size, DMA band, macros, pins and taps
# -----------------------------------------------------------------------------

source flow/common.tcl

load_stage synth
set block [ord::get_db_block]
set db    [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# Round up to a multiple of the grid, in microns
proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

set site_width 0.054
set row_height 0.270

# ---------------------------------------------------------------- core size

# Flops count at the area of their scan twins, because the scan stage swaps
# them after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin [$inst getMaster]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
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

# The band takes 0.30 to 0.50 of the height. Above it the north half must
# hold the 84 um operand store with room for its halo and a row of logic.
set band_y0 [snap [expr {$core_y0 + 0.30 * $core_height}] $row_height]
set band_y1 [snap [expr {$core_y0 + 0.50 * $core_height}] $row_height]
set north_height [expr {$core_y1 - $band_y1}]
if {$north_height < 90.0} {
    error "north half is [format %.1f $north_height] um, below the 90 um that the operand store needs"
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
    global hold_buffer_area hold_buffers channel_density tracks_per_um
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
set issue_area 0.0
foreach inst [$block findInsts u_issue.*] {
    set master [scan_twin [$inst getMaster]]
    set issue_area [expr {$issue_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set issue_width [snap [expr {max($issue_area / ($north_height * $utilization), 10.0)}] $site_width]

set operand_x [expr {$core_x0 + $issue_width + $operand_channel}]
set stack_x   [expr {$operand_x + [width_of $operand_store] + $stack_channel}]
set stack_x1  [expr {$stack_x + [width_of $address_store]}]

set placements [list \
    $operand_store $operand_x [expr {$core_y1 - [height_of $operand_store]}] R0 \
    $address_store $stack_x   [expr {$core_y1 - [height_of $address_store]}] R0 \
    $meta_store    $stack_x   [expr {$core_y1 - [height_of $address_store] - [height_of $meta_store]}] R0]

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

proc channel_blockage {x0 y0 x1 y1} {
    global channel_density
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {int($channel_density * 100)}]
}

set operand_y0 [expr {$core_y1 - [height_of $operand_store]}]
channel_blockage [expr {$operand_x - $operand_channel}] $operand_y0 $operand_x $core_y1
channel_blockage [expr {$stack_x - $stack_channel}] $operand_y0 $stack_x $core_y1
channel_blockage [expr {$result_x - $result_channel}] $core_y0 $result_x [expr {$core_y0 + [height_of $result_store]}]
set tag_x1 [expr {$core_x0 + [width_of $tag_store]}]
channel_blockage $tag_x1 $core_y0 [expr {$tag_x1 + $tag_channel}] [expr {$core_y0 + [height_of $tag_store]}]
foreach pair_x [list $pair0_x $pair1_x] {
    set channel_x0 [expr {$pair_x + $bank_width}]
    channel_blockage $channel_x0 $core_y0 [expr {$channel_x0 + $pair_channel}] [expr {$core_y0 + [height_of [lindex $queue_banks 0]]}]
}

# ---------------------------------------------------------------- DMA band pins

# dmaw_in enters on the east edge and dmaw_out leaves on the west edge at the
# same height, bit by bit in order, alternating M4 and M6 so each layer keeps
# two or more tracks between pins.
set die_x1    [expr {$core_x1 + $margin}]
set dma_bits  608
set dma_pitch [expr {($band_y1 - $band_y0) / $dma_bits}]
for {set bit 0} {$bit < $dma_bits} {incr bit} {
    set y [expr {$band_y0 + ($bit + 0.5) * $dma_pitch}]
    if {$bit % 2 == 0} {
        set layer M4
        set size {0.240 0.024}
    } else {
        set layer M6
        set size {0.240 0.032}
    }
    place_pin -pin_name "dmaw_in\[$bit\]"  -layer $layer -location [list $die_x1 $y] -pin_size $size
    place_pin -pin_name "dmaw_out\[$bit\]" -layer $layer -location [list 0 $y]       -pin_size $size
}

# ---------------------------------------------------------------- other pins

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc pin_group {region pins} {
    set_io_pin_constraint -region $region -pin_names $pins
    set_io_pin_constraint -group -order -pin_names $pins
}

set north_mid [expr {($band_y1 + $core_y1) / 2}]
set south_mid [expr {($core_y0 + $band_y0) / 2}]
set tag_top   [expr {$core_y0 + [height_of $tag_store]}]

pin_group right:$north_mid-$core_y1 [list tp_req0_valid tp_req0_ready {*}[bus tp_req0_data 256]]
pin_group right:$band_y1-$north_mid [list tp_req1_valid tp_req1_ready {*}[bus tp_req1_data 256]]
pin_group right:$south_mid-$band_y0 [list tp_rsp0_valid tp_rsp0_ready {*}[bus tp_rsp0_data 128]]
pin_group right:$core_y0-$south_mid [list tp_rsp1_valid tp_rsp1_ready {*}[bus tp_rsp1_data 128]]

pin_group left:$band_y1-$core_y1 [list pcie_tx_valid pcie_tx_ready {*}[bus pcie_tx_data 256]]
pin_group left:$core_y0-$band_y0 [list pcie_cpl_valid pcie_cpl_ready {*}[bus pcie_cpl_data 256] {*}[bus pcie_np_hdr_credit 8]]

# Test pins sit over the issue unit, clocks and resets just east of the
# request stores, and the AHB-Lite pins over the register block.
set clock_x1 [expr {$stack_x1 + 10.0}]
pin_group top:$core_x0-[expr {$operand_x - $operand_channel}] \
    [list scan_en test_mode {*}[bus scan_in 16] {*}[bus scan_out 16]]
pin_group top:$stack_x1-$clock_x1 {clk_core clk_fabric rst_core_n rst_fabric_n}
pin_group top:$clock_x1-$core_x1 \
    [list ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp {*}[bus ahb_htrans 2] {*}[bus ahb_hsize 3] \
         {*}[bus ahb_haddr 12] {*}[bus ahb_hwdata 32] {*}[bus ahb_hrdata 32]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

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
