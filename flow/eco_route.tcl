# Detailed route of the ECO
# From L2E to REL11 this route stopped with DRT-1231 on a pin of an untouched flop without an access
# point. The cause is in the routed wires that the ECO keeps (see 'Wire ends on a pin at a box edge'
# below), and such nets are freed before the route. 'signoff help closing' gives the remedy
# met on this kit for a stop all the same: drop the wires of that pin's nets too and route again. The
# router keeps its own copy of the design after an error, so each try is a session of its own. A try that
# stops so exits with 3, and make starts the next one with the stopped cell in ECO_FREE_CELL.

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

# Wire ends on a pin at a box edge
# The router's first pass cuts the die into boxes of 7 by 7 global-route cells. A box takes a pin of a
# routed net wherever a wire of that net ends on the pin's shape inside the box (edges count to both
# boxes), keeps only the pin's access points inside the box, and stops with DRT-1231 when none is left
# (FlexDRWorker::initNets_searchRepair and initNet_term_helper in the router's source). The detailed
# route now and then leaves a wire split at a box edge on a pin's shape, away from its access points: in
# REL11 the wire of u_queue_table.gen_queue[22].tail_q[3]'s SE pin ends on the pin's 1 um M2 bar at
# x = 27.930 um, the edge between two boxes, while its preferred access point is at the east end,
# x = 28.917 um. The box to the west takes the pin and stops. In L9's and REL11's ECO inputs the one
# flop pin found so is the pin that the router stopped on (in L9 u_scoreboard.gen_entry[17].mask_q[6]/D
# at x = 43.890 um), and T7's second round and REL11's B1, which routed in one try, have none. Such nets
# are freed here and routed anew. Macro pins are left out: two wires end so on macro pins in each of
# these databases and none stopped the router.
proc first_pass_edges {block} {
  set grid [$block getGCellGrid]
  set edges {}
  foreach axis {x y} list [list [$grid getGridX] [$grid getGridY]] {
    set lines {}
    for {set index 0} {$index < [llength $list]} {incr index 7} {
      dict set lines [lindex $list $index] 1
    }
    dict set edges $axis $lines
  }
  return $edges
}

# Routing-layer shapes of a placed instance's pin, each as {layer xMin yMin xMax yMax}
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] a b c d
      switch $orient {
        R0 {}
        MX { lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d }
        MY { lassign [list [expr {$width - $c}] [expr {$width - $a}]] a c }
        R180 {
          lassign [list [expr {$width - $c}] [expr {$width - $a}]] a c
          lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d
        }
        default { error "pin_shapes: orientation $orient of [$inst getName] not handled" }
      }
      lappend shapes [list [$layer getName] [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]]
    }
  }
  return $shapes
}

# Path points of a wire, each as {layer x y} (opcodes 4 POINT, 5 POINT_EXT, 12 END_DECODE)
proc wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      4 { lappend points [list [[$decoder getLayer] getName] {*}[$decoder getPoint]] }
      5 { lappend points [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint_ext] 0 1]] }
    }
  }
  return $points
}

# Routed nets with a wire point on a standard-cell pin of the net, on a first-pass box edge,
# as a dict net name -> {pin layer x y}
proc edge_pin_nets {block} {
  set edges [first_pass_edges $block]
  set xs [dict get $edges x]
  set ys [dict get $edges y]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set candidates {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE"} continue
      set box [$iterm getBBox]
      set crosses 0
      dict for {line -} $xs {
        if {$line >= [$box xMin] && $line <= [$box xMax]} { set crosses 1; break }
      }
      if {!$crosses} {
        dict for {line -} $ys {
          if {$line >= [$box yMin] && $line <= [$box yMax]} { set crosses 1; break }
        }
      }
      if {$crosses} { lappend candidates $iterm }
    }
    if {![llength $candidates]} continue
    set points [wire_points [$net getWire]]
    foreach iterm $candidates {
      foreach shape [pin_shapes $iterm] {
        lassign $shape layer a b c d
        foreach point $points {
          lassign $point point_layer x y
          if {$point_layer eq $layer && $x >= $a && $x <= $c && $y >= $b && $y <= $d
              && ([dict exists $xs $x] || [dict exists $ys $y])} {
            dict set found $net [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $layer $x $y]
          }
        }
      }
    }
  }
  return $found
}

set dbu [$block getDbUnitsPerMicron]
set edge_nets [edge_pin_nets $block]
dict for {net where} $edge_nets {
  lassign $where pin layer x y
  puts "ECO route: net [$net getName] freed, its wire ends on $pin ($layer) at a first-pass box edge, [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
  odb::dbWire_destroy [$net getWire]
}
puts "ECO route: [dict size $edge_nets] nets freed for wire ends on a pin at a first-pass box edge"
if {[dict size $edge_nets]} {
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
