# Timing ECO on the routed database against its extracted parasitics at SS and FF

set corners {slow fast}
source flow/setup.tcl
source flow/targets.tcl

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/respin_reserve.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
unset_case_analysis [get_ports scan_enable]
set_max_fanout 24 [current_design]

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

proc slack_summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]
  return [expr {$setup < 0 || $hold < 0}]
}

# Routed parasitics
# A single read annotates only the first corner, so the SPEF is read once for each.
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt
if {![slack_summary "Routed"]} {
  puts "ECO: nothing to repair"
  write_db $build/5_3_eco.odb
  exit
}

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 2 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
set_dont_use $dont_use_cells
detailed_placement
global_connect

# Nets of new, moved or resized cells lose their wires
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO: $touched wires removed for rerouting"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
write_db $build/5_3_eco.odb
