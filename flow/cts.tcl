# Clock trees, macro clock taps, axi_clk balance, and setup and hold repair at SS and FF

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
set dbu [$block getDbUnitsPerMicron]
set macro_early 60.0

# Macro clock pins off the tree
# The tree builder would put the ten macros on a macro tree of their own, clocked well apart from the
# flops. Their pins are taken off here and hung on the register tree once it exists.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict set macro_pins [$inst getName]/$pin [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off the tree: [dict size $macro_pins]"

# Trees
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a pin's rising clock edge at SS (the worst late arrival over both corners)
proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [late_arrival [get_full_name $pin]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Macro taps
# Each macro's two clock pins go on the clk tree net whose driver arrives closest to 60 ps before the
# flops' mean, so that a flop's clock-to-output alone covers the macros' write hold at FF. Nets further
# than 40 um from the pins are not used, to keep the branch short.
set clk_mean [register_mean clk]
set target [expr {$clk_mean - $macro_early}]
puts [format "clk register mean %.1f ps, macro target %.1f ps" $clk_mean $target]

set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set arrival [late_arrival [$inst getName]/Y]
  if {$arrival eq ""} continue
  lassign [$output getAvgXY] ok x y
  lappend candidates [list $net $arrival $x $y]
}
puts "Tap candidates: [llength $candidates] tree nets"

set reach [expr {40 * $dbu}]
set taps {}
dict for {key value} $macro_pins {
  lassign $value iterm original
  set macro [lindex [split $key /] 0]
  if {[dict exists $taps $macro]} {
    $iterm connect [dict get $taps $macro]
    continue
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $arrival] }
  }
  if {$best eq ""} { error "no clk tree net within 40 um of $key" }
  lassign $best miss net arrival
  $iterm connect $net
  dict set taps $macro $net
  puts [format "Tap %s on %s (driver at %.1f ps)" $macro [$net getName] $arrival]
}
estimate_parasitics -placement
foreach key [dict keys $macro_pins] {
  puts [format "Macro pin %s at %.1f ps, %.1f ps before the flop mean" $key [late_arrival $key] \
    [expr {$clk_mean - [late_arrival $key]}]]
}

# axi_clk against clk
# The AXI tree is a few hundred sinks and comes out shorter than the core tree. Buffers at its root
# bring the two means together, so the crossing registers see the edges that the SDC assumes.
set axi_root [[$block findBTerm axi_clk] getNet]
for {set added 0} {$added < 12} {incr added} {
  set difference [expr {[register_mean clk] - [register_mean axi_clk]}]
  puts [format "axi_clk mean %.1f ps behind clk" $difference]
  if {$difference < 15.0} break
  set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
  insert_buffer -net [get_nets [$axi_root getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name axi_clk_delay_$added -location [list $x $y]
  set axi_root [[$block findBTerm axi_clk] getNet]
  estimate_parasitics -placement
}
puts [format "Means after balance: clk %.1f ps, axi_clk %.1f ps" [register_mean clk] [register_mean axi_clk]]

detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
set_max_fanout 24 [current_design]
estimate_parasitics -placement

# Repair at SS and FF together
# scan_enable is left free in this session, so that the shift links between neighbouring flops get their
# hold buffers too.
repair_design
repair_timing -setup -hold -hold_margin 15 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

report_wns
report_tns
report_worst_slack -min
write_db $build/4_cts.odb
