# Global route on M2 to M7, repair against routed parasitics at SS and FF, antenna check

set corners {slow fast}
source flow/setup.tcl
source flow/targets.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/respin_reserve.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Layer adjustments
# The first detailed route at a flat 0.25 left most of its markers on M2 and M3, so global routing keeps
# more of their tracks free for pin access and pushes the rest upward (0 overflow in a trial on run L1).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Shift links keep their hold repair, as in the clock-tree stage.
unset_case_analysis [get_ports scan_enable]
set_max_fanout 24 [current_design]

set reports $build/reports
file mkdir $reports

# First route
# No -allow_congestion, so a route with overflow stops the stage.
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Electrical repair
# The margins leave room for the routed wires: on L2's route, which was repaired here without them,
# sign-off found 9 pins up to 3.6% over the 0.32 ns slew limit at SS (run L2E).
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

# Timing repair
# Hold gets the kit's HB delay cells, as in the clock-tree stage.
# The margins cover what the detailed route costs: L2 left this stage at -0.4 ps of setup and +2 ps of
# hold in its own timing, and sign-off of its route found -21.0 ps of setup at SS and -3.8 ps (func)
# and -7.5 ps (shift) of hold at FF (run L2E). Setup is repaired again after hold, whose buffers can
# lengthen a path.
estimate_parasitics -global_routing
respin_bound_same_source
# -skip_pin_swap: the resizer's pin swap does not honour dont_touch on the respin nets (flow/detail_place.tcl).
repair_timing -setup -skip_pin_swap -setup_margin 20 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 10 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
repair_timing -setup -skip_pin_swap -setup_margin 20 -repair_tns 100 -verbose
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# Antennas (the kit's LEF carries no antenna rules, so this is expected to find nothing)
repair_antennas
check_antennas -report_file $reports/grt_antennas.log
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

write_db $build/5_1_grt.odb
