# Liberty view of the final database at one corner, with the clock crossing that the view leaves out
# One corner a session, because with several loaded the fast view gets the slow corner's clock to output.

source flow/views_corner.tcl

read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $views/waxwing.spef
set ::clock_tree_built 1
read_sdc $views/waxwing_func_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name waxwing_$corner -cell_name waxwing $views/waxwing_$corner.lib

# Crossing between clk and axi_clk
# The model times each port against its own clock pin, so paths inside the block from one clock to the other
# are not in it. The chip may bring the axi_clk pin up to 20 ps ahead of or behind clk. The constraints stand
# for that skew by clock-to-clock uncertainty, so here the uncertainty goes back to the clocks' own and the
# axi_clk source moves by 20 ps each way instead.
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 35
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 10
}
set report $views/clock_crossing_$corner.rpt
file delete -force $report
set missed 0
foreach skew {-20 0 20} {
  set_clock_latency -source $skew [get_clocks axi_clk]
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach side {min max} {
      set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to]]
      if {![llength $ends]} { error "no path from $from to $to" }
      set slack [get_property [lindex $ends 0] slack]
      if {$slack < 0} { incr missed }
      puts [format "Crossing %s to %s at %s, axi_clk pin %+d ps: %s slack %.1f ps" $from $to $corner $skew \
        [expr {$side eq "min" ? "hold" : "setup"}] $slack]
      report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded >> $report
    }
  }
}
puts [expr {$missed ? "crossing: $missed of 12 checks missed at $corner" : "crossing: all met at $corner"}]
