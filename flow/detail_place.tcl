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
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers get their supplies
global_connect

write_db $build/3_place.odb
