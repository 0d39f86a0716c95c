# Placed timing at SS, utilization, spare reach, congestion and a DEF for the picture

source flow/setup.tcl
source flow/targets.tcl

read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup_worst20.rpt
report_checks -path_delay max -through [get_nets -hierarchical *hold_s] -digits 3 > $reports/place_hold_s.rpt
report_checks -path_delay max -through [get_nets -hierarchical *forward_s] -digits 3 > $reports/place_forward_s.rpt
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns %.3f (SS, ideal clocks)" [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cells
set cells 0
set slvt 0
set flops 0
set scan_flops 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set name [$master getName]
  if {[regexp {^TAPCELL} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_SL $name]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[regexp {^SDF} $name]} { incr scan_flops }
}
set core [$block getCoreArea]
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}] }
}
puts $summary "instances [llength [$block getInsts]]"
puts $summary [format "utilization_pct %.1f (cells and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / double($dbu * $dbu)}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary "flops $flops"
puts $summary "scan_flops $scan_flops"
report_design_area

# Spare reach
# Distance from each placed cell to the nearest spare group, measured centre to centre along the rows
# and columns (Manhattan), as a route would run.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_tielo$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set spare_area 0
set worst 0
set worst_inst ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach group $groups {
    set distance [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_inst [$inst getName]
  }
}
puts $summary "spare_groups [llength $groups]"
puts $summary [format "spare_area_pct %.2f" [expr {100.0 * $spare_area / $cell_area}]]
puts $summary [format "spare_worst_distance_um %.1f (%s)" [expr {$worst / double($dbu)}] $worst_inst]

# Congestion
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
close $summary

write_def $build/3_place.def
