# Detailed route on M2 to M7

source flow/setup.tcl
source flow/targets.tcl

read_db $build/5_1_grt.odb
set reports $build/reports
file mkdir $reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/logs/maze.log \
  -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/drt_antennas.log
write_db $build/5_2_route.odb
