# Revision B1 on A0's final database, built from spare and tie cells with wires only

source flow/setup.tcl
source flow/targets.tcl

read_db $::env(A0_ODB)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

set gate_limit 30
set fanout_limit 24

# Setup slack of the start, from placement parasitics, to weigh the anchors of each section
set critical_slack 100.0
set critical_weight 10
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# Placement of every instance, compared at the end
set placement [dict create]
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Kept nets
proc kept_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "kept net $name is missing" }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  if {$drivers != 1 || [llength [$net getBTerms]] > 0} { error "kept net $name has $drivers drivers" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no driver"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

proc slack {net} {
  set paths [find_timing_paths -path_delay max -through [get_nets [$net getName]]]
  if {![llength $paths]} { return 1e6 }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set nets [dict create]
foreach name {u_scoreboard.forward_s u_scoreboard.same_source_s u_scoreboard.hold_s u_scoreboard.fence_in_s
  u_scoreboard.scoreboard_full u_axi_regs.status_write_strobe u_axi_regs.status_bit7_read_select} {
  dict set nets $name [kept_net $name]
}

# same_source_s runs from its keep buffer to the counter gates in u_axi_regs, and that wire and the buffer
# would come first on the new path from same_source_s into hold_s. The AND takes the buffer's input instead,
# which carries the same value.
set keep_buffer [[[dict get $nets u_scoreboard.same_source_s] getFirstOutput] getInst]
if {[regexp {^(BUF|HB)} [[$keep_buffer getMaster] getName]]} {
  dict set nets same_source [[$keep_buffer findITerm A] getNet]
} else {
  dict set nets same_source [dict get $nets u_scoreboard.same_source_s]
}

# In L7's layout that input came from an inverter 67 um south of its own input, which sits 15 um from
# forward_s, and B1E's AND, fed from the far end, missed setup into hold_s by 91 ps. Where the value comes
# from an inverter whose input lies nearer to forward_s's driver, the gate takes that complement, and the
# forward becomes NOR2(NOT forward_s, complement).
set same_source_complement ""
set inverter [[driver [dict get $nets same_source]] getInst]
if {[string match INV* [[$inverter getMaster] getName]]} {
  set complement [[$inverter findITerm A] getNet]
  lassign [centre [[driver [dict get $nets u_scoreboard.forward_s]] getInst]] forward_x forward_y
  set distance [dict create]
  foreach key {same_source complement} net [list [dict get $nets same_source] $complement] {
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set d [expr {abs($x - $forward_x) + abs($y - $forward_y)}]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    dict set distance $key $nearest
  }
  puts [format "same_source_s: %.1f um from forward_s, its complement %s %.1f um" \
    [expr {[dict get $distance same_source] / 1000.0}] [$complement getName] [expr {[dict get $distance complement] / 1000.0}]]
  if {[dict get $distance complement] < [dict get $distance same_source]} {
    set same_source_complement $complement
    dict set nets not_same_source $complement
  }
}
puts "same_source_s: taken from [[dict get $nets same_source] getName]"

set slack_before [dict create]
foreach name {u_scoreboard.forward_s u_scoreboard.hold_s u_scoreboard.same_source_s} {
  dict set slack_before $name [slack [dict get $nets $name]]
}

# Registers of the patch and spare groups
# Synthesis appends the flop kind to a register's name (read_data[7]$_DFFE_PP_), and the database escapes its
# brackets.
set wanted {u_axi_regs.read_data[7] u_axi_regs.w_data[7] u_axi_regs.core_reset_axi}
set registers [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> base] && $base in $wanted} {
    dict lappend registers $base $inst
  } elseif {[regexp {^spare_(\d+)_(\d+)_} $name -> column row]} {
    dict lappend members spare_${column}_$row $inst
  }
}
foreach name $wanted {
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "register $name: [expr {[dict exists $registers $name] ? [llength [dict get $registers $name]] : 0}] flops"
  }
  dict set registers $name [lindex [dict get $registers $name] 0]
}

# w_data[7] and the D pin of read_data[7]
# Both flops have only QN. Where an inverter on QN already gives w_data[7], the clear takes that net.
set read_data [dict get $registers u_axi_regs.read_data\[7\]]
dict set nets read_data_d [[$read_data findITerm D] getNet]
set w_data_n [[[dict get $registers u_axi_regs.w_data\[7\]] findITerm QN] getNet]
dict set nets w_data_n $w_data_n
set w_data ""
foreach iterm [loads $w_data_n] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set w_data [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}

# core_reset and its buffered copies
# core_reset_axi samples core_reset with no other logic, so its D net is core_reset. Every net reached from
# its root through buffers only carries the same value.
set net [[[dict get $registers u_axi_regs.core_reset_axi] findITerm D] getNet]
while {[regexp {^(BUF|HB)} [[[[driver $net] getInst] getMaster] getName]]} {
  set net [[[[driver $net] getInst] findITerm A] getNet]
}
set core_reset_nets {}
set queue [list $net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend core_reset_nets $net
  foreach iterm [loads $net] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
puts "core_reset: [llength $core_reset_nets] nets from [[lindex $core_reset_nets 0] getName]"

# Free spare cells
# A gate is free while every input sits on its group's tie nets, a flop while its D does.
set groups [dict create]
dict for {group cells} $members {
  set low ""
  set high ""
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} { set low [[$inst findITerm L] getNet] }
    if {[string match TIEHI* $master]} { set high [[$inst findITerm H] getNet] }
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {$low eq "NULL" || $high eq "NULL" || $low eq "" || $high eq ""} { error "$group has no tie nets" }
  set free [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} kind
    if {[string match TIE* $kind]} continue
    set tied 1
    if {$kind eq "SDFHx1"} {
      set tied [expr {[[$inst findITerm D] getNet] eq $low}]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ni [list $low $high]} { set tied 0 }
      }
    }
    if {$tied} { dict lappend free $kind $inst }
  }
  set count [llength $cells]
  dict set groups $group [dict create low $low high $high free $free \
    x [expr {$sum_x / $count}] y [expr {$sum_y / $count}]]
}
puts "Spare groups: [dict size $groups]"

# Logic as the patch writes it
# Each section is a list of {function output inputs}, where an input names a net in 'nets' or the output of a
# gate. A section takes all its cells from one spare group, the one nearest to its anchors, and sections are
# placed in this order.
set sections {
  forward {
    change "own-source forward"
    gates {
      {AND2 forward_own_source {u_scoreboard.forward_s same_source}}
    }
  }
  set {
    change FENCE_WHILE_FULL
    gates {
      {AND2 event_fence_while_full {u_scoreboard.fence_in_s u_scoreboard.scoreboard_full}}
    }
  }
  clear {
    change FENCE_WHILE_FULL
    gates {
      {AND2 u_axi_regs.fence_while_full_clear {u_axi_regs.status_write_strobe w_data}}
      {INV u_axi_regs.fence_while_full_clear_n {u_axi_regs.fence_while_full_clear}}
    }
  }
  read {
    change FENCE_WHILE_FULL
    gates {
      {AND2 u_axi_regs.fence_while_full_read {u_axi_regs.fence_while_full u_axi_regs.status_bit7_read_select}}
      {OR2 u_axi_regs.read_data_7_d {read_data_d u_axi_regs.fence_while_full_read}}
    }
  }
  state {
    change FENCE_WHILE_FULL
    gates {
      {FLOP fence_while_full_qn {u_axi_regs.fence_while_full_d}}
      {INV u_axi_regs.fence_while_full {fence_while_full_qn}}
      {AND2 u_axi_regs.fence_while_full_hold {u_axi_regs.fence_while_full u_axi_regs.fence_while_full_clear_n}}
      {OR2 u_axi_regs.fence_while_full_next {event_fence_while_full u_axi_regs.fence_while_full_hold}}
      {INV u_axi_regs.core_reset_n {core_reset}}
      {AND2 u_axi_regs.fence_while_full_d {u_axi_regs.fence_while_full_next u_axi_regs.core_reset_n}}
    }
  }
}

# Without an inverter on w_data[7]'s QN, one spare inverter makes it.
if {$w_data eq ""} {
  dict set sections clear gates [linsert [dict get $sections clear gates] 0 {INV w_data {w_data_n}}]
} else {
  dict set nets w_data $w_data
}
puts "w_data\[7\]: [expr {$w_data eq "" ? "from QN [$w_data_n getName] by a spare inverter" : "net [$w_data getName]"}]"

# The old inverter's long wire would load the complement on the critical path, so a spare inverter beside
# the NOR2 takes over same_source_s's value, and the old one is left with its input tied and its output open.
if {$same_source_complement ne ""} {
  dict set sections forward gates {
    {INV forward_n {u_scoreboard.forward_s}}
    {NOR2 forward_own_source {forward_n not_same_source}}
    {INV same_source {not_same_source}}
  }
}
puts "own-source forward: [expr {$same_source_complement eq "" ? "AND2 of forward_s and same_source_s" : "NOR2 of NOT forward_s and [$same_source_complement getName]"}]"

# Cells for each function, in order of preference
# The groups hold no AND2 or OR2. An AO22 with one pair on TIELO is an AND2, and with one input of each pair on
# TIEHI an OR2. Otherwise a NAND2 or NOR2 is followed by an inverter, and an XNOR2, NAND2 or NOR2 with one
# input tied serves as that inverter.
set recipes {
  AND2 {AO22x1 {NAND2x1 INVx1} {NAND2x1 XNOR2x1} {NAND2x1 NOR2x1}}
  OR2  {AO22x1 {NOR2x1 INVx1} {NOR2x1 XNOR2x1} {NOR2x1 NAND2x1}}
  INV  {INVx1 XNOR2x1 NAND2x1 NOR2x1}
  NOR2 {NOR2x1}
  FLOP {SDFHx1}
}

# Cells for a whole section from a group's free cells, or an empty list
proc plan_section {free gates} {
  set plan {}
  foreach gate $gates {
    set found 0
    foreach recipe [dict get $::recipes [lindex $gate 0]] {
      set trial $free
      set cells {}
      foreach kind $recipe {
        if {![dict exists $trial $kind] || [llength [dict get $trial $kind]] == 0} {
          set cells {}
          break
        }
        lappend cells [lindex [dict get $trial $kind] 0]
        dict set trial $kind [lrange [dict get $trial $kind] 1 end]
      }
      if {[llength $cells]} {
        set free $trial
        lappend plan [list $gate $recipe $cells]
        set found 1
        break
      }
    }
    if {!$found} { return {} }
  }
  return [list $plan $free]
}


# An anchor is a list of places with a weight, and a group's distance to it is that of its nearest place. A net
# that is short of setup slack weighs more, so that the new load or wire lands beside it.
proc net_anchor {net places} {
  set weight [expr {[slack $net] < $::critical_slack ? $::critical_weight : 1}]
  return [list $places $weight [$net getName]]
}

proc net_places {net} {
  return [lmap iterm [$net getITerms] {centre [$iterm getInst]}]
}

proc group_place {name} {
  set group [dict get $::groups $name]
  return [list [list [dict get $group x] [dict get $group y]]]
}

proc cost {group anchors} {
  set total 0
  foreach anchor $anchors {
    lassign $anchor places weight
    set nearest ""
    foreach place $places {
      lassign $place x y
      set distance [expr {abs([dict get $group x] - $x) + abs([dict get $group y] - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    incr total [expr {$weight * $nearest}]
  }
  return $total
}

# A section's anchors are its outside inputs and the loads of its outputs. Outputs of sections not yet placed
# are left out.
proc anchors {section} {
  global nets sections placed
  set result {}
  set outputs {}
  foreach gate [dict get $sections $section gates] { lappend outputs [lindex $gate 1] }
  foreach gate [dict get $sections $section gates] {
    foreach input [lindex $gate 2] {
      if {$input in $outputs} continue
      if {[dict exists $nets $input]} {
        set net [dict get $nets $input]
        lappend result [net_anchor $net [net_places $net]]
      } elseif {[dict exists $placed $input]} {
        lappend result [list [group_place [dict get $placed $input]] 1 $input]
      }
    }
  }
  dict for {other definition} $sections {
    if {$other eq $section || ![dict exists $placed $other]} continue
    foreach gate [dict get $definition gates] {
      foreach input [lindex $gate 2] {
        if {$input in $outputs} { lappend result [list [group_place [dict get $placed $other]] 1 $input] }
      }
    }
  }
  return $result
}

# Every load of forward_s moves to the gated forward, and read_data[7] takes its D from the OR.
set forward_loads [loads [dict get $nets u_scoreboard.forward_s]]
set moved [dict create \
  forward [lmap iterm $forward_loads {net_anchor [dict get $nets u_scoreboard.forward_s] [list [centre [$iterm getInst]]]}] \
  read [list [net_anchor [dict get $nets read_data_d] [list [centre $read_data]]]]]

set placed [dict create]
set plans [dict create]
dict for {section definition} $sections {
  set anchors [anchors $section]
  if {[dict exists $moved $section]} { lappend anchors {*}[dict get $moved $section] }
  set best ""
  dict for {group data} $groups {
    set result [plan_section [dict get $data free] [dict get $definition gates]]
    if {![llength $result]} continue
    set cost [cost $data $anchors]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $group $cost $result] }
  }
  if {$best eq ""} { error "no spare group can hold section $section" }
  lassign $best group cost result
  lassign $result plan free
  dict set groups $group free $free
  foreach gate [dict get $definition gates] { dict set placed [lindex $gate 1] $group }
  dict set placed $section $group
  dict set plans $section [list $group $plan]
  set weighted [lmap anchor $anchors {
    if {[lindex $anchor 1] == 1} continue
    format "%s x%d" [lindex $anchor 2] [lindex $anchor 1]
  }]
  puts [format "Section %s: %s, weighted distance %.1f um to %d anchors%s" $section $group [expr {$cost / 1000.0}] \
    [llength $anchors] [expr {[llength $weighted] ? " ([join $weighted {, }])" : ""}]]
}

# Counts against the limit, before anything changes
# The spare flop counts as a cell of its change.
set counts [dict create]
dict for {section entry} $plans {
  set change [dict get $sections $section change]
  foreach step [lindex $entry 1] {
    set kind [expr {[lindex $step 0 0] eq "FLOP" ? "flops" : "gates"}]
    dict set counts $change $kind [expr {[dict exists $counts $change $kind] ? [dict get $counts $change $kind] : 0}]
    dict set counts $change $kind [expr {[dict get $counts $change $kind] + [llength [lindex $step 2]]}]
  }
}
set over 0
dict for {change count} $counts {
  set gates [expr {[dict exists $count gates] ? [dict get $count gates] : 0}]
  set flops [expr {[dict exists $count flops] ? [dict get $count flops] : 0}]
  puts "gates $change: $gates gates and $flops flops, [expr {$gates + $flops}] of $gate_limit"
  if {$gates + $flops > $gate_limit} { set over 1 }
}
if {$over} {
  puts "B1 ECO: a change exceeds $gate_limit gates"
  exit 1
}

# Edits
# The respin nets and the spare gates are dont_touch, so the flag is lifted around each connection.
set touched {}
proc attach {iterm net} {
  global touched
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
  foreach object $held { $object setDoNotTouch 1 }
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "net $name already exists" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

# An inverter made of any spare kind
proc wire_inverter {cell input output group} {
  set kind [regsub {_ASAP7_75t_.*$} [[$cell getMaster] getName] {}]
  attach [$cell findITerm A] $input
  switch $kind {
    XNOR2x1 - NOR2x1 { attach [$cell findITerm B] [dict get $group low] }
    NAND2x1 { attach [$cell findITerm B] [dict get $group high] }
  }
  attach [$cell findITerm Y] $output
}

# Output nets first, since the read section takes the state flop's output
set spare_flop ""
dict for {section entry} $plans {
  lassign $entry group_name plan
  foreach step $plan {
    lassign $step gate recipe cells
    lassign $gate function output inputs
    if {$function ne "FLOP"} {
      if {$output ne "same_source"} { dict set nets $output [new_net $output] }
      continue
    }
    set spare_flop [lindex $cells 0]
    if {[[[$spare_flop findITerm CLK] getNet] getSigType] ne "CLOCK"} { error "[$spare_flop getName] is on no clock net" }
    set flop_nets [dict create]
    foreach pin {CLK SI SE} { dict set flop_nets $pin [[[$spare_flop findITerm $pin] getNet] getName] }
    dict set nets $output [[$spare_flop findITerm QN] getNet]
    set flop_input [lindex $inputs 0]

    # The nearest copy of core_reset with room for one more load
    set best ""
    foreach net $core_reset_nets {
      if {[llength [loads $net]] >= $fanout_limit} continue
      set cost [cost [dict get $groups $group_name] [list [list [net_places $net] 1]]]
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost] }
    }
    if {$best eq ""} { error "no copy of core_reset has room for a load" }
    dict set nets core_reset [lindex $best 0]
    set core_reset_distance [lindex $best 1]
  }
}

global_route -start_incremental

dict for {section entry} $plans {
  lassign $entry group_name plan
  set group [dict get $groups $group_name]
  puts "change [dict get $sections $section change], $section: $group_name"
  foreach step $plan {
    lassign $step gate recipe cells
    lassign $gate function output inputs
    if {$function eq "FLOP"} {
      puts [format "  spare %s %s FLOP, QN on %s, core_reset from %s (%.1f um)" [$spare_flop getName] \
        [[$spare_flop getMaster] getName] [[dict get $nets $output] getName] [[dict get $nets core_reset] getName] \
        [expr {$core_reset_distance / 1000.0}]]
      continue
    }
    set net [dict get $nets $output]
    set sources [lmap input $inputs { dict get $nets $input }]
    set first [lindex $cells 0]
    switch -glob -- "$function [lindex $recipe 0]" {
      "AND2 AO22x1" {
        attach [$first findITerm A1] [lindex $sources 0]
        attach [$first findITerm A2] [lindex $sources 1]
        attach [$first findITerm B1] [dict get $group low]
        attach [$first findITerm B2] [dict get $group low]
        attach [$first findITerm Y] $net
      }
      "OR2 AO22x1" {
        attach [$first findITerm A1] [lindex $sources 0]
        attach [$first findITerm A2] [dict get $group high]
        attach [$first findITerm B1] [lindex $sources 1]
        attach [$first findITerm B2] [dict get $group high]
        attach [$first findITerm Y] $net
      }
      "AND2 NAND2x1" - "OR2 NOR2x1" {
        set middle [new_net ${output}_n]
        attach [$first findITerm A] [lindex $sources 0]
        attach [$first findITerm B] [lindex $sources 1]
        attach [$first findITerm Y] $middle
        wire_inverter [lindex $cells 1] $middle $net $group
      }
      "NOR2 NOR2x1" {
        attach [$first findITerm A] [lindex $sources 0]
        attach [$first findITerm B] [lindex $sources 1]
        attach [$first findITerm Y] $net
      }
      "INV *" {
        wire_inverter $first [lindex $sources 0] $net $group
      }
      default { error "no wiring for $function from $recipe" }
    }
    foreach cell $cells {
      puts "  spare [$cell getName] [[$cell getMaster] getName] $function $output"
    }
  }
}

# The flop's D, once its logic stands
attach [$spare_flop findITerm D] [dict get $nets $flop_input]
foreach pin {CLK SI SE} {
  if {[[[$spare_flop findITerm $pin] getNet] getName] ne [dict get $flop_nets $pin]} { error "spare flop $pin moved" }
}

# The old same_source_s inverter goes off its nets, its input onto the nearest group's TIELO net.
if {$same_source_complement ne ""} {
  lassign [centre $inverter] x y
  set nearest ""
  dict for {name group} $groups {
    set d [expr {abs([dict get $group x] - $x) + abs([dict get $group y] - $y)}]
    if {$nearest eq "" || $d < [lindex $nearest 1]} { set nearest [list $name $d] }
  }
  set inverter_output [$inverter findITerm Y]
  set held [$inverter isDoNotTouch]
  $inverter setDoNotTouch 0
  $inverter_output disconnect
  $inverter setDoNotTouch $held
  attach [$inverter findITerm A] [dict get $groups [lindex $nearest 0] low]
  puts "  [$inverter getName] [[$inverter getMaster] getName]: input on [lindex $nearest 0]'s TIELO, output open"
}

# Loads that move
foreach iterm $forward_loads {
  attach $iterm [dict get $nets forward_own_source]
}
attach [$read_data findITerm D] [dict get $nets u_axi_regs.read_data_7_d]

# Changed nets lose their wires, and only they get new guides.
set rerouted [lsort -unique [lmap net $touched {$net getName}]]
set destroyed 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
set guided 0
foreach name $rerouted {
  if {[llength [[$block findNet $name] getGuides]] > 0} { incr guided }
}
puts "nets rewired: [llength $rerouted], wires removed from $destroyed, guides on $guided"
puts "nets: [join $rerouted { }]"
if {$guided != [llength $rerouted]} {
  puts "B1 ECO: [expr {[llength $rerouted] - $guided}] changed nets have no route guides"
  exit 1
}

# Setup through each change, on placement estimates
# A guide for the route only. The estimate is compared with the same nets' slack before the edit.
estimate_parasitics -placement
foreach name {u_scoreboard.forward_s u_scoreboard.hold_s u_scoreboard.same_source_s} {
  puts [format "setup through %s: %.1f ps before the edit, %.1f ps after" $name [dict get $slack_before $name] \
    [slack [$block findNet $name]]]
}
dict for {section definition} $sections {
  set worst ""
  foreach gate [dict get $definition gates] {
    set value [slack [dict get $nets [lindex $gate 1]]]
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  puts [format "setup through section %s: %.1f ps" $section $worst]
}

# No instance added, removed, moved, resized or turned
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $placement $name] || [dict get $placement $name] ne $now} { lappend changed $name }
}
set count [llength [$block getInsts]]
if {[llength $changed] || $count != [dict size $placement]} {
  puts "instances: FAIL, $count against [dict size $placement], changed: [lrange $changed 0 20]"
  exit 1
}
puts "instances: all $count with the same master, location and orientation as in A0"

write_db $build/5_3_eco_unrouted.odb
write_verilog $build/5_3_eco_unrouted.v
puts "B1 ECO: written $build/5_3_eco_unrouted.odb"
