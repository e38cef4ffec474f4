# -----------------------------------------------------------------------------
# a0_check.tcl
# The rule check of the A0 start database in the splice's boxes
# -----------------------------------------------------------------------------
#
# The router's check reads markers in A0 itself within larger boxes (single
# nets' end-of-line keep-outs along lines across the boxes, some corner
# spacings), and none in a small box about the same spot. Such a marker is
# not the respin's, and the splice leaves out any marker that this check
# also finds, alike in type, sources, layer and box.

source flow/common.tcl
source eco/rule_check.tcl

read_db $::env(ECO_START)
set_routing_layers -signal M2-M7 -clock M4-M7

set box_file [open $build/eco_check_boxes.txt]
set boxes [split [string trim [read $box_file]] \n]
close $box_file
if {[llength $boxes] == 0} {
    error "no boxes in $build/eco_check_boxes.txt"
}

set markers [check_boxes_into $boxes $reports/eco_check_a0.rpt]
puts "A0 rule check on [llength $boxes] boxes: [llength $markers] markers"
