# -----------------------------------------------------------------------------
# completer_abort.tcl
# B1 change: Completer Abort answered as an error, ERROR bit 3
# -----------------------------------------------------------------------------

# A0 holds a Completer Abort (class_abort) for a replay and reports it in
# ERROR bit 2. B1 answers it as a remote access error, like class_error, and
# reports it in bit 3, whose event and status registers are spare flops.
set change completer_abort

set abort_n [inverted_output u_completion.class_abort]
set error_n [inverted_output u_completion.class_error]

# ---------------------------------------------------------------- error status event

# error_event[2] takes class_error alone in B1, so the abort input of its
# term is moved to class_error. A repair buffer on class_error can feed the
# status term beside remote loads (A0 of close-10: place8469 drives it and
# the order slots' state registers). Its status loads then move up to
# class_error's own net, and the buffer becomes a remote load.
set status_loads {}
set remote_loads {}
foreach iterm [functional_loads $error_n] {
    set inst [$iterm getInst]
    if {[feeds_only $inst u_regs_core.error_event\[2\]]} {
        lappend status_loads $iterm
        continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach load [functional_loads [[$inst findITerm Y] getNet]] {
            if {[feeds_only [$load getInst] u_regs_core.error_event\[2\]]} {
                reconnect $load $error_n
                lappend status_loads $load
            }
        }
    }
    lappend remote_loads $iterm
}
set abort_loads [functional_loads $abort_n]
foreach iterm $abort_loads {
    require_only_feeds $iterm u_regs_core.error_event\[2\]
}
if {[llength $status_loads] == 0 || [llength $remote_loads] == 0} {
    error "class_error has [llength $status_loads] loads toward error_event\[2\] and [llength $remote_loads] others"
}

# ---------------------------------------------------------------- remote error

# Release, done status, tag finish and the error count read class_error or
# class_abort, an AND of the inverted outputs
set remote_error_n [gate class mux remote_error_n $error_n $abort_n $error_n $abort_n]
foreach iterm $remote_loads {
    reconnect $iterm $remote_error_n
}
foreach iterm $abort_loads {
    reconnect $iterm $error_n
}

# The response decision (class_respond, named done_valid after the output it
# drives) is the worst path of A0, so no gate is added to it. Its last gate
# ANDs the completion term with status != CA, and that status input takes
# !beat_poisoned instead, which is high whenever the completion term is.
set respond_gate [single_driver [input_net u_completion.done_valid D]]
set status_pins  {}
foreach iterm [$respond_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set starts [fanin [$iterm getNet]]
    if {[llength [lsearch -all -inline -not -glob $starts {u_completion.beat_status*}]] == 0} {
        lappend status_pins $iterm
    }
}
if {[llength $status_pins] != 1} {
    error "the driver of done_valid has [llength $status_pins] inputs that read the status alone"
}
reconnect [lindex $status_pins 0] [inverted_output u_completion.beat_poisoned]

# ---------------------------------------------------------------- error_event[3]

# The event register is a flop of the class cluster, beside class_abort,
# where A0 also placed error_event[2]. Both new registers are spare scan
# flops that keep the ungated clk_core leaf, scan enable and chain link
# that A0 gave them, so their QN still feeds the next flop's SI. No scan
# flop has an asynchronous reset, so each is reset synchronously by a NOR
# with the synchronized core reset, as the functional registers are.
set class_box   [[register u_completion.class_abort] getBBox]
set class_reset [core_reset 1 [um [$class_box xMin]] [um [$class_box yMin]]]
set event_next  [gate class nor completer_abort_event_next $class_reset $abort_n]
set event_n     [register_from_spare class $event_next]

# Its output crosses about 180 um to the register block, where one x1 driver
# gave 0.64 ns of slew at SS against the 320 ps limit. An inverter from each
# of the two grid clusters nearest a third and two thirds of the way splits
# the wire in three.
lassign [cluster_place class] from_x from_y
lassign [cluster_place error] to_x to_y
set named {credit class error}
set first  [nearest_cluster [expr {$from_x + ($to_x - $from_x) / 3}] [expr {$from_y + ($to_y - $from_y) / 3}] $named]
set second [nearest_cluster [expr {$from_x + 2 * ($to_x - $from_x) / 3}] [expr {$from_y + 2 * ($to_y - $from_y) / 3}] \
    [concat $named $first]]
set event_crossing [gate $first inv completer_abort_event $event_n]
set event_far_n    [gate $second inv completer_abort_event_far_n $event_crossing]

# ---------------------------------------------------------------- error_status[3]

# next = !reset & (event | (status & !(write_error & data[3])))
set request_sync_n [inverted_output u_regs_core.u_request_sync.q]
set armed_n        [inverted_output u_regs_core.armed]
set acknowledge_n  [inverted_output u_regs_core.access_acknowledge]
set write_n        [inverted_output u_regs_ahb.access_write]
set data_n         [inverted_output u_regs_ahb.access_write_data\[3\]]
for {set bit 0} {$bit < 4} {incr bit} {
    set address_n($bit) [inverted_output u_regs_ahb.access_address\[$bit\]]
}

# access to ERROR (access_address 4)
set request_armed [gate error nor error_request_armed $request_sync_n $armed_n]
set address2      [gate error inv error_address2 $address_n(2)]
set address_low   [gate error mux error_address_low_zero $address_n(0) $address_n(1) $address_n(0) $address_n(1)]
set idle_high     [gate error mux error_address3_zero_idle $address_n(3) $acknowledge_n $address_n(3) $acknowledge_n]
set first_n       [gate error nand error_access_first_n $request_armed $address2]
set second_n      [gate error nand error_access_second_n $address_low $idle_high]
set error_access  [gate error nor error_access $first_n $second_n]

# The status flop is picked before its next-state logic, which reads its output
set status_flop [free_spare error flop {D QN}]
set status_n    [[$status_flop findITerm QN] getNet]

set clear_bit    [gate error nor error_clear_bit3 $write_n $data_n]
set keep_n       [gate error mux error_status3_keep_n $error_access $clear_bit $status_n $status_n]
set hold_n       [gate error mux error_status3_hold_n $event_far_n $keep_n $event_far_n $keep_n]
set error_box    [$status_flop getBBox]
set error_reset  [core_reset 1 [um [$error_box xMin]] [um [$error_box yMin]]]
set status_next  [gate error nor error_status3_next $error_reset $hold_n]
set status_check [register_from_spare error $status_next]
if {$status_check ne $status_n} {
    error "the ERROR bit 3 flop is not the one its own feedback reads"
}

# ---------------------------------------------------------------- read data

# Bit 3 of ERROR reads as zero in A0, so it is ORed into the next state
set status       [gate error inv error_status3 $status_n]
set read_data    [register u_regs_core.access_read_data\[3\]]
set read_next_n  [gate error aoi read_data3_next_n $error_access $status \
    [input_net u_regs_core.access_read_data\[3\] D] [input_net u_regs_core.access_read_data\[3\] D]]
set read_next    [gate error inv read_data3_next $read_next_n]
reconnect [$read_data findITerm D] $read_next
