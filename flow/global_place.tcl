# Port buffers and timing-driven global placement

source flow/setup.tcl
source flow/targets.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# Respin nets
# These must reach routing as one net each with one driver, so the resizer may not buffer or merge them.
set kept 0
foreach net [$block getNets] {
  if {[regexp {([^./]+)$} [$net getName] -> leaf] && $leaf in $respin_nets} {
    set_dont_touch [get_nets [$net getName]]
    incr kept
  }
}
puts "Respin nets held: $kept of [llength $respin_nets]"

# Ties and synthesis buffers
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
remove_buffers

# Port buffers
# buffer_ports skips inputs under case analysis, so the two scan controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_enable scan_mode} {
  insert_buffer -net [get_nets [[[$block findBTerm $port] getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_input
}

# Scan enable tree
# Case analysis makes scan_enable a constant, which the resizer never buffers. It is released for this
# session so that the repair builds a tree for its 16,000 loads.
unset_case_analysis [get_ports scan_enable]
set_max_fanout 24 [current_design]

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
