# Respin reserve
# B1 may put one spare gate level on the decision nets hold_s and forward_s, so the flow times every path
# through them 150 ps short of the period and the resizer builds that margin in A0. Sign-off reads only
# the committed SDC, in which these paths keep the full period.
set respin_reserve_ps 150
set reserve_nets [get_nets -hierarchical {*hold_s *forward_s}]
if {[llength $reserve_nets] != 2} { error "expected the two respin decision nets, found [llength $reserve_nets]" }
set_max_delay [expr {[get_property [get_clocks clk] period] - $respin_reserve_ps}] -through $reserve_nets

# Same-source bound
# A stage calls respin_bound_same_source once its parasitics are in place. B1's gate takes forward_s and
# the compare that flow/respin_same_source.tcl names, so the compare may reach its buffer no later than the
# latest arrival at forward_s that keeps the reserve: forward_s's arrival plus its slack under the
# constraints above. REL14's placement, which had no such bound, left the compare 190 ps behind forward_s
# at SS, and B1 on that A0 missed setup by 37 ps. The bound is read at the call, so a stage calls it again
# after a repair that moved forward_s. -probe keeps the paths through the pin timed on to the counters.
source flow/respin_same_source.tcl
proc respin_bound_same_source {} {
  lassign [respin_same_source_pins] same forward
  # The arrival query updates the timing, which frees any path found before it, so it comes first.
  set forward_ps [respin_arrival $forward]
  set paths [find_timing_paths -path_delay max -through [get_nets -hierarchical *forward_s]]
  if {![llength $paths]} { error "no timed path through forward_s" }
  set slack_ps [get_property [lindex $paths 0] slack]
  set bound [expr {$forward_ps + $slack_ps}]
  set_max_delay -probe $bound -to $same
  puts [format "respin reserve: same-source compare at %s %.1f ps, bound to %.1f ps (forward_s %.1f ps, slack %.1f ps)" \
    [get_full_name $same] [respin_arrival $same] $bound $forward_ps $slack_ps]
}
