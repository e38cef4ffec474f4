# -----------------------------------------------------------------------------
# box_check.tcl
# The rule check of a database in the splice's boxes, in a session of its own
# -----------------------------------------------------------------------------
#
# The splice runs it on two databases:
#
# - The A0 start database. The router's check reads markers in A0 itself
#   within larger boxes (single nets' end-of-line keep-outs along lines
#   across the boxes, some corner spacings), and none in a small box about
#   the same spot. Such a marker is not the respin's, and the splice leaves
#   out any marker that this check also finds, alike in type, sources,
#   layer and box.
# - The spliced database with its corner extensions. The router's checker
#   reads a database once per session and then follows only some of its
#   changes: a wire replaced on a net it had already read was checked as
#   before (close-10's first held route, net6240), while a fresh session
#   read the same database with no marker there.
#
# ECO_CHECK_DB names the database and ECO_CHECK_REPORT the report.

source flow/common.tcl
source eco/rule_check.tcl

read_db $::env(ECO_CHECK_DB)
set_routing_layers -signal M2-M7 -clock M4-M7

set box_file [open $build/eco_check_boxes.txt]
set boxes [split [string trim [read $box_file]] \n]
close $box_file
if {[llength $boxes] == 0} {
    error "no boxes in $build/eco_check_boxes.txt"
}

set markers [check_boxes_into $boxes $::env(ECO_CHECK_REPORT)]
puts "rule check of $::env(ECO_CHECK_DB) on [llength $boxes] boxes: [llength $markers] markers"
