# Same-source compare against forward_s
# B1 forwards a load only from a write of its own source: its gate takes forward_s and the same-source
# compare, which flow/b1_eco.tcl picks up at the input of same_source_s's buffer, and drives hold_s's
# leave term. In A0 that compare feeds only the counters in u_axi_regs, so no path through it sees the
# respin reserve. Where it reaches its buffer no later than forward_s reaches its net, B1's gate costs
# what forward_s's reserve was kept for; where it comes later, the difference comes out of that reserve.
# flow/respin_reserve.tcl bounds it in the flow, and scripts/check_reserve.tcl reads it.

# The pin at which B1 takes the compare, and forward_s's driver pin
proc respin_same_source_pins {} {
  set same_net [get_nets -hierarchical *same_source_s]
  set forward_net [get_nets -hierarchical *forward_s]
  if {[llength $same_net] != 1 || [llength $forward_net] != 1} {
    error "expected one same_source_s and one forward_s net, found [llength $same_net] and [llength $forward_net]"
  }
  set same_driver [get_pins -of_objects $same_net -filter "direction==output"]
  set forward_driver [get_pins -of_objects $forward_net -filter "direction==output"]
  if {[llength $same_driver] != 1 || [llength $forward_driver] != 1} {
    error "expected one driver on same_source_s and on forward_s"
  }
  # The keep buffer, as flow/b1_eco.tcl finds it
  set cell [get_cells -of_objects $same_driver]
  set pin $same_driver
  if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
    set pin [get_pins [get_full_name $cell]/A]
  }
  return [list $pin $forward_driver]
}

# Latest arrival at a pin, in ps, over both edges and every corner loaded
proc respin_arrival {pin} {
  # The arrival query reads what the last timing update left, so one is forced first.
  sta::worst_slack_cmd max
  set worst ""
  foreach rf {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf max]
    if {$path eq "NULL"} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || $arrival > $worst} { set worst $arrival }
  }
  if {$worst eq ""} { error "no arrival at [get_full_name $pin]" }
  return $worst
}
