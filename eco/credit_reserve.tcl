# -----------------------------------------------------------------------------
# credit_reserve.tcl
# B1 change: issue stops at two non-posted header credits
# -----------------------------------------------------------------------------

# B1 raises both thresholds of the registered compare by two. The A0 compare
# is kept and fed credit - 2, and its result is held low while the credit
# register holds 0 or 1, where credit - 2 would wrap.
set change credit_reserve

# ---------------------------------------------------------------- credit bits

for {set bit 0} {$bit < 8} {incr bit} {
    set credit_n($bit) [inverted_output u_issue.credit\[$bit\]]
}

# Loads of bits 1 to 7, all in the compare, listed before spares join the nets
for {set bit 1} {$bit < 8} {incr bit} {
    set compare_loads($bit) [functional_loads $credit_n($bit)]
    foreach iterm $compare_loads($bit) {
        require_only_feeds $iterm u_issue.credit_ok
    }
}

# ---------------------------------------------------------------- credit less two

# Bits 1 to 7 count down by one. Bit k flips while bits 1 to k-1 are zero
# (low_zero), and the nets carry inverted bits, as the registers do.
set minus_n(1) [gate credit inv credit_minus_two_n1 $credit_n(1)]
set minus_n(2) [gate credit xor credit_minus_two_n2 $credit_n(2) $credit_n(1)]

set low_zero(3) [gate credit mux credit_low_zero3 $credit_n(1) $credit_n(2) $credit_n(1) $credit_n(2)]
set minus_n(3)  [gate credit xor credit_minus_two_n3 $credit_n(3) $low_zero(3)]

set low_zero(4) [gate credit mux credit_low_zero4 $low_zero(3) $credit_n(3) $low_zero(3) $credit_n(3)]
set minus_n(4)  [gate credit xor credit_minus_two_n4 $credit_n(4) $low_zero(4)]

set low_zero(5) [gate credit mux credit_low_zero5 $low_zero(4) $credit_n(4) $low_zero(4) $credit_n(4)]
set minus_n(5)  [gate credit xor credit_minus_two_n5 $credit_n(5) $low_zero(5)]

set low_zero(6) [gate credit mux credit_low_zero6 $low_zero(5) $credit_n(5) $low_zero(5) $credit_n(5)]

# Bits 6 and 7 take an AOI22 with a NOR of the same inputs on its second
# pair, so the change needs only four of the cluster's XOR2.
set neither(6) [gate credit nor credit_neither6 $credit_n(6) $low_zero(6)]
set minus_n(6) [gate credit aoi credit_minus_two_n6 $credit_n(6) $low_zero(6) $neither(6) $neither(6)]

set low_zero_n(7) [gate credit nand credit_low_zero7_n $low_zero(6) $credit_n(6)]
set low_zero(7)   [gate credit inv credit_low_zero7 $low_zero_n(7)]
set neither(7)    [gate credit nor credit_neither7 $credit_n(7) $low_zero(7)]
set minus_n(7)    [gate credit aoi credit_minus_two_n7 $credit_n(7) $low_zero(7) $neither(7) $neither(7)]

set at_least_two [gate credit nand credit_at_least_two $low_zero(7) $credit_n(7)]

# ---------------------------------------------------------------- compare

for {set bit 1} {$bit < 8} {incr bit} {
    foreach iterm $compare_loads($bit) {
        reconnect $iterm $minus_n($bit)
    }
}

set credit_ok [register u_issue.credit_ok]
set compare   [input_net u_issue.credit_ok D]
set blocked   [gate credit nand credit_ok_next_n $compare $at_least_two]
set next      [gate credit inv credit_ok_next $blocked]
reconnect [$credit_ok findITerm D] $next
