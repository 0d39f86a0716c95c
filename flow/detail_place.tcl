# Electrical and setup repair, detailed placement

source flow/setup.tcl
source flow/targets.tcl

read_db $build/3_3_scan_chains.odb
read_sdc constraints/func.sdc
source flow/respin_reserve.tcl
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Scan enable tree
# Case analysis makes scan_enable a constant, which the resizer never buffers. It is released for this
# session so that the repair builds a tree for its 16,000 loads.
unset_case_analysis [get_ports scan_enable]
set_max_fanout 24 [current_design]

estimate_parasitics -placement
repair_design

detailed_placement

# Setup repair against the placed wires, then legalize what it changed
# Pin swapping is off in every setup repair of the flow: the resizer's pin swap does not honour
# dont_touch, and in the project's CI run on df84897 it moved an input onto the respin net
# u_scoreboard.same_source_s and stopped the stage with ODB-0373. The respin nets must keep their one
# driver and their loads (flow/targets.tcl), so the move is not used.
# The repair keeps 10 ps in hand for the legalization after it: in a CI trial on 8 threads the repair
# ended at +0.4 ps and the legalized placement read the respin reserve 1.7 ps short (148.3 of 150 ps,
# scripts/check_reserve.tcl), while trials on 3 threads read 152.6 and 158.1 ps.
estimate_parasitics -placement
respin_bound_same_source
repair_timing -setup -skip_pin_swap -setup_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers get their supplies
global_connect

write_db $build/3_place.odb
