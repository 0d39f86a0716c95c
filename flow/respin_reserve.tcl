# Respin reserve
# B1 may put one spare gate level on the decision nets hold_s and forward_s, so the flow times every path
# through them 150 ps short of the period and the resizer builds that margin in A0. Sign-off reads only
# the committed SDC, in which these paths keep the full period.
set respin_reserve_ps 150
set reserve_nets [get_nets -hierarchical {*hold_s *forward_s}]
if {[llength $reserve_nets] != 2} { error "expected the two respin decision nets, found [llength $reserve_nets]" }
set_max_delay [expr {[get_property [get_clocks clk] period] - $respin_reserve_ps}] -through $reserve_nets

# Same-source bound
# A stage calls respin_bound_same_source once its parasitics are in place: the compare that B1 gates
# forward_s with must then reach its buffer no later than forward_s arrives (flow/respin_same_source.tcl).
# REL14's placement left it 190 ps behind forward_s at SS, and B1 on that A0 missed setup by 37 ps. The
# bound is forward_s's arrival at the call, so it moves with the stage. -probe keeps the paths through
# the pin timed on to the counters behind it.
source flow/respin_same_source.tcl
proc respin_bound_same_source {} {
  lassign [respin_same_source_pins] same forward
  set bound [respin_arrival $forward]
  set_max_delay -probe $bound -to $same
  puts [format "respin reserve: same-source compare at %s %.1f ps, bound to forward_s's %.1f ps" \
    [get_full_name $same] [respin_arrival $same] $bound]
}
