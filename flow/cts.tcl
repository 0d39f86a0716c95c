# Clock trees for clk and axi_clk, with the macros left off

set corners {slow fast}
source flow/setup.tcl
source flow/targets.tcl

read_db $build/3_place.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M7, so it is estimated as M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Macro clock pins off the tree
# The tree builder would put the ten macros on a macro tree of their own, clocked well apart from the
# flops. Their pins are taken off here and hung on the register tree in the next stage.
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
    incr macro_pins
  }
}
puts "Macro clock pins off the tree: $macro_pins"

# Trees
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

write_db $build/4_1_cts_tree.odb

