# Liberty view of the final database at one corner, with the clock crossing that the view leaves out
# One corner a session, because with several loaded the fast view gets the slow corner's clock to output.

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# Kit views of the corner
# The flow's setup.tcl knows only SS and FF, so the same LVT and SLVT files are found here by corner name.
# The register file has a typical view only, which serves every corner.
source $platform/liberty_suppressions.tcl
set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libs] != 10} { error "expected 10 cell libraries at $corner, found [llength $libs]" }
foreach lib $libs { read_liberty $lib }
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $views/waxwing.spef
set ::clock_tree_built 1
read_sdc $views/waxwing_func_views.sdc
set_propagated_clock [all_clocks]

# Crossing between clk and axi_clk
# The model times each port against its own clock pin, so paths inside the block from one clock to the other
# are not in it. Their slack bounds the skew that the chip may leave between the two pins.
set report $views/clock_crossing_$corner.rpt
file delete -force $report
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach side {min max} {
    set ends [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to]]
    if {![llength $ends]} { error "no path from $from to $to" }
    set slack [get_property [lindex $ends 0] slack]
    puts [format "Crossing %s to %s at %s: %s slack %.1f ps" $from $to $corner \
      [expr {$side eq "min" ? "hold" : "setup"}] $slack]
    report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded >> $report
  }
}

write_timing_model -library_name waxwing_$corner -cell_name waxwing $views/waxwing_$corner.lib
