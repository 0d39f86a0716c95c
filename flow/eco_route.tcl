# Detailed route of the ECO
# In L2E this route stopped twice at the end of its first pass with DRT-1231, a pin of an untouched flop
# without an access point. 'signoff help closing' gives the remedy met on this kit: drop the wires of
# that pin's nets too and route again. The router keeps its own copy of the design after an error, so
# each try is a session of its own. A try that stops so exits with 3, and make starts the next one with
# the stopped cell in ECO_FREE_CELL.

source flow/setup.tcl
source flow/targets.tcl

# ECO_PREFIX names the round's databases: 5_3_eco for the first round and for B1, 5_4_eco2 for the second.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "5_3_eco"}]
set route_in $build/${prefix}_route_in.odb
read_db $route_in
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Nets of the cell that stopped the last try
set cell [expr {[info exists ::env(ECO_FREE_CELL)] ? $::env(ECO_FREE_CELL) : ""}]
if {$cell ne ""} {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    puts "ECO route: no cell $cell"
    exit 1
  }
  set freed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed [$net getName]
    }
  }
  puts "ECO route: [llength $freed] nets of $cell freed: [join $freed { }]"
  write_db $route_in
}

# A route without an open net stands as it is.
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "ECO route: $open nets to route"
if {$open == 0} {
  write_db $build/$prefix.odb
  exit
}

# Clock nets under the tree's non-default rule
# The router reads routed wires back without their taper marks, so the default-rule pin vias of these nets
# break the rule's double spacing. On a routed database that held its first three passes at about 1,330
# markers, which only the fourth pass cleared, an hour at this size. The rule is held off nets that keep
# their wires for this route and put back before the database is written. A freed clock net keeps its rule.
set held_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend held_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "ECO route: non-default rule held off [expr {[llength $held_rules] / 2}] routed nets"

if {[catch {detailed_route -output_drc $reports/${prefix}_route_drc.rpt -verbose 1} message]} {
  puts "ECO route stopped: $message"
  exit [expr {[string match *1231* $message] ? 3 : 1}]
}
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $reports/${prefix}_antennas.log
write_db $build/$prefix.odb
