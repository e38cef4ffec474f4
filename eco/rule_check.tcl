# -----------------------------------------------------------------------------
# rule_check.tcl
# The detailed router's rule check in the boxes of the respin's splice
# -----------------------------------------------------------------------------
#
# The checker reads the database at its first call in a session and then
# follows only some changes: after a wire was replaced on a net it had
# read, it checked the old wire. A database that changed after the first
# check is therefore checked in a session of its own.

# Each box is checked on its own, and a marker that two boxes share is kept
# once. The result is the markers' text, three lines each, as the router
# writes them. A box whose check writes no report stops the respin.
proc check_boxes {boxes scratch} {
    set check {}
    set seen [dict create]
    foreach box $boxes {
        file delete $scratch
        drt::check_drc -box $box -output_file $scratch
        if {![file exists $scratch]} {
            error "the rule check of box $box wrote no report"
        }
        set check_file [open $scratch]
        set text [read $check_file]
        close $check_file
        set markers [regexp -all -inline \
            {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = \([^\n]*\) on Layer \S+} $text]
        if {[regexp -all {violation type:} $text] != [llength $markers]} {
            error "the rule check of box $box wrote markers that could not be read"
        }
        foreach marker $markers {
            if {[dict exists $seen $marker]} continue
            dict set seen $marker 1
            append check $marker \n
        }
    }
    file delete $scratch
    return $check
}

# The markers of the boxes in the database at path, from a session of its
# own (eco/box_check.tcl), their text written to the given report. The
# session's boxes are those of $build/eco_check_boxes.txt.
proc check_in_session {path report} {
    set ::env(ECO_CHECK_DB) $path
    set ::env(ECO_CHECK_REPORT) $report
    file delete $report
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] eco/box_check.tcl >@ stdout 2>@ stderr
    set check_file [open $report]
    set markers [check_markers [read $check_file]]
    close $check_file
    return $markers
}

# The markers of the boxes in this session's database, their text written
# to the given report
proc check_boxes_into {boxes report} {
    set check [check_boxes $boxes [file rootname $report]_box.rpt]
    set check_file [open $report w]
    puts -nonewline $check_file $check
    close $check_file
    return [check_markers $check]
}

# The markers of a check's text, each as {type sources layer x0 y0 x1 y1}
# with the box in microns as the router writes it
proc check_markers {check} {
    set markers {}
    foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $check] {
        # split on blanks, since a name keeps its backslashes (u_issue.bank_row\[25\])
        lappend markers [list $type [lsort [regexp -all -inline {\S+} $sources]] $layer $x0 $y0 $x1 $y1]
    }
    if {[llength $markers] != [regexp -all {violation type:} $check]} {
        error "[regexp -all {violation type:} $check] markers written, [llength $markers] read"
    }
    return $markers
}

# The markers that the given dict of known markers lacks
proc markers_not_in {markers known} {
    set kept {}
    foreach marker $markers {
        if {![dict exists $known $marker]} { lappend kept $marker }
    }
    return $kept
}
