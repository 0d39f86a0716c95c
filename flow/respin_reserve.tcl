# Respin reserve
# B1 may put one spare gate level on the decision nets hold_s and forward_s, so the flow times every path
# through them 150 ps short of the period and the resizer builds that margin in A0. Sign-off reads only
# the committed SDC, in which these paths keep the full period.
set respin_reserve_ps 150
set reserve_nets [get_nets -hierarchical {*hold_s *forward_s}]
if {[llength $reserve_nets] != 2} { error "expected the two respin decision nets, found [llength $reserve_nets]" }
set_max_delay [expr {[get_property [get_clocks clk] period] - $respin_reserve_ps}] -through $reserve_nets
