# Timing ECO on the routed database against its extracted parasitics
# Three sessions, because OpenSTA can't replace a port delay that has a reference pin, and the two modes'
# SDCs give the AXI ports different ones. ECO_MODE=swap repairs shift hold at FF alone, by Vt swaps and
# then buffers, ECO_MODE=shift makes the clock edits at SS and FF, and ECO_MODE=func the func repairs.
# A port delay counts from the register that at_mean_arrival finds nearest the mean at every loaded
# corner, and sign-off picks one for each corner. With both corners loaded, L6's AXI inputs read 0.9 ps
# kinder at FF than in sign-off (runs/t1_eco_timing.rst), which is why shift hold is repaired at FF alone.

#
# Two rounds. The first (ECO_ROUND=1) reads the route's parasitics and makes every edit, clock edits too.
# Those reroute tree nets whose new wires the func session can't read: on the release run of c1da7be the
# shift session took a macro tap's delay buffer off a tree net that also feeds clkbuf_2_1__f_clk, the
# rerouted net came out 7 fF lighter, and every register below it launched 2.4 ps earlier than the func
# session had read, so a scan link that it left at +4.5 ps signed off at +2.0 ps at FF. The second round
# (ECO_ROUND=2) reads the routed first round's own extraction, makes no clock edit, and repairs whatever
# stands short of the same margins in a swap and a func session; with nothing short it changes nothing.

set mode $::env(ECO_MODE)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 2 && $mode eq "shift"} { error "the second ECO round makes no clock edits" }
set corners [expr {$mode eq "swap" ? {fast} : {slow fast}}]
source flow/setup.tcl
source flow/targets.tcl
source flow/port_registers.tcl

# Databases and parasitics of the round
if {$round == 1} {
  set prefix 5_3_eco
  set tag eco
  set spef $build/5_2_route.spef
  set input [dict get {swap 5_2_route.odb shift 5_3_eco_swap.odb func 5_3_eco_shift.odb} $mode]
} else {
  set prefix 5_4_eco2
  set tag eco2
  set spef $build/5_3_eco.spef
  set input [dict get {swap 5_3_eco.odb func 5_4_eco2_swap.odb} $mode]
}
read_db $build/$input
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# The nets that earlier sessions changed have lost their wires and have no parasitics here.
proc parasitics {} {
  uplevel #0 {
    if {[llength $corners] > 1} {
      foreach corner $corners {
        read_spef -corner $corner $spef
      }
    } else {
      read_spef $spef
    }
  }
}

# scan_enable stays free in every session. In func, the shift links then keep their hold repair. In
# shift, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with the
# mode's case analysis every register behind a gate would go untimed, while sign-off times them.
# The case analysis is kept out while the SDC is read as well, because at_mean_arrival would otherwise
# pick its register from the 2,386 ungated ones, which put L6's AXI inputs 4.3 ps kinder at FF.
proc constraints {} {
  uplevel #0 {
    set ::clock_tree_built 1
    rename set_case_analysis sdc_case_analysis
    proc set_case_analysis {value objects} {
      if {[get_full_name $objects] ne "scan_enable"} { sdc_case_analysis $value $objects }
    }
    read_sdc constraints/[expr {$mode eq "func" ? "func" : "shift"}].sdc
    rename set_case_analysis {}
    rename sdc_case_analysis set_case_analysis
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
      source flow/respin_reserve.tcl
      set_max_fanout 24 [current_design]
    }
  }
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc slack_summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]
}

proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

proc clock_mean {clock side} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set value [arrival $pin $side]
    if {$value ne ""} { lappend values $value }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A cell's layout apart from its Vt flavour, whose swap keeps every pin and wire in place
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} name
  return $name
}

# Hold by Vt swap
# An SLVT cell on a path short of the margin becomes LVT, which is slower and keeps the wires as they are,
# so that a small hold miss costs no reroute. Buffers go in only where swaps are not enough.
proc swap_for_hold {margin} {
  set block [ord::get_db_block]
  set swapped 0
  foreach path_end [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set cut [string last / $name]
      if {$cut < 0} continue
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} continue
      set lib_cell [get_lib_cells -quiet */[regsub {_SL$} $master {_L}]]
      if {[llength $lib_cell] == 0} continue
      replace_cell [get_cells [$inst getName]] [lindex $lib_cell 0]
      incr swapped
    }
  }
  puts "Hold by Vt swap: $swapped cells from SLVT to LVT"
}

# A buffer leaves the netlist and its loads move to its input net, whose wire is then rerouted.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    # A held load, such as a macro tap's next delay buffer, is released only for the move.
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Parasitics before the constraints, so that at_mean_arrival picks its register on the routed clock
# tree as sign-off does. Picked without wires, it put L6's AXI inputs 4.3 ps off at FF. They are read
# again after, because func.sdc sets the scan port loads after that pick.
parasitics
constraints
parasitics
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/${tag}_${mode}_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${tag}_${mode}_hold_before.rpt
slack_summary "Routed, round $round, $mode"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint $inst]]
}
set pins_before [net_pins $block]

# Hold margin
# Shift hold at FF is set by the AXI inputs, whose budget counts from the register nearest the clk mean.
# A reroute can move that pick, and the registers within 0.5 ps of L6's mean differ by 2.4 ps in early
# latency. Paths that the ECO left alone moved by up to 2.0 ps at FF from L6N to L6. The new nets have no
# wire parasitics here, and with 3.0 ps in func REL's sign-off read +1.6 ps, so both modes keep 4.5 ps.
set hold_margin 4.5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

if {$mode eq "shift"} {
  # axi_clk against clk
  # The two trees were balanced on placement estimates. Where axi_clk comes out late on extracted wires,
  # its root chain loses as many delay buffers as come closest to the difference at SS.
  set difference [expr {[clock_mean axi_clk max] - [clock_mean clk max]}]
  puts [format "axi_clk mean %.1f ps behind clk at SS" $difference]
  set chain {}
  set net [[[[lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0] getInst] findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match axi_clk_delay_* [[$iterm getInst] getName]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  set cut 0
  set best [expr {abs($difference)}]
  if {[llength $chain]} { set port_arrival [arrival [sta::find_pin [[lindex $chain 0] getName]/A] max] }
  for {set count 1} {$count <= [llength $chain]} {incr count} {
    if {$count == [llength $chain]} {
      set saved [expr {[arrival [sta::find_pin [[lindex $chain end] getName]/Y] max] - $port_arrival}]
    } else {
      set saved [expr {[arrival [sta::find_pin [[lindex $chain $count] getName]/A] max] - $port_arrival}]
    }
    if {abs($difference - $saved) < $best} {
      set best [expr {abs($difference - $saved)}]
      set cut $count
    }
  }
  # Within 25 ps the balance holds, and an edit would cost a reroute.
  if {abs($difference) <= 25.0} {
    set cut 0
  }
  foreach inst [lrange $chain 0 [expr {$cut - 1}]] { remove_buffer $inst }
  puts "axi_clk root: $cut of [llength $chain] delay buffers removed"

  # Macro clock leads
  # Each macro's pins should come 45 to 90 ps ahead of the clk register mean at FF. Where the lead is short
  # and the tap has delay buffers in front, the first of them goes.
  set clk_mean_fast [clock_mean clk min]
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lead [expr {$clk_mean_fast - [arrival [sta::find_pin [$inst getName]/rclk] min]}]
    set drive [[[[$inst findITerm rclk] getNet] getFirstOutput] getInst]
    set gate [[[[$drive findITerm A] getNet] getFirstOutput] getInst]
    set tap [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set head ""
    set driver [[[$tap findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match macro_clock_delay_* [[$driver getInst] getName]]} {
      set head [$driver getInst]
      set driver [[[$head findITerm A] getNet] getFirstOutput]
    }
    puts [format "%s: %.1f ps ahead of the clk mean at FF" [$inst getName] $lead]
    if {$lead < 50.0 && $head ne ""} {
      remove_buffer $head
      incr removed
    }
  }
  puts "Macro taps: $removed delay buffers removed"

  # Port register leaves
  # Sign-off holds every port register within 5% of the period of its clock's register mean at each
  # corner. The tree builder balances gated branches coarsely, and on L7 a leaf behind an ingress slot's
  # clock gate came out 68.8 ps early at SS. A leaf whose earliest port register is over 50 ps early gets
  # the delay cell in front of its buffer that leaves its port registers closest to the mean at SS and FF.
  set port_instances [port_registers $block]
  foreach clock {clk axi_clk} {
    set mean($clock,max) [clock_mean $clock max]
    set mean($clock,min) [clock_mean $clock min]
  }
  set leaves [early_port_buffers 50.0]

  proc leaf_offset {leaf clock} {
    return [port_subtree_offset $leaf $clock]
  }

  set delayed 0
  dict for {name clock} $leaves {
    set leaf [$block findInst $name]
    set input [[$leaf findITerm A] getNet]
    set location [$leaf getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]
    set best_cell ""
    set best [leaf_offset $leaf $clock]
    set before_offset $best
    foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
      insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -net [get_nets [$input getName]] -load_pins [get_pins $name/A] \
        -location [list $x $y] -buffer_name port_leaf_delay_$delayed -net_name port_leaf_delay_net_$delayed
      set offset [leaf_offset $leaf $clock]
      puts [format "  %s: %.1f ps" $cell $offset]
      remove_buffer [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
      if {$offset < $best} {
        set best $offset
        set best_cell $cell
      }
    }
    if {$best_cell ne ""} {
      insert_buffer -buffer_cell ${best_cell}_ASAP7_75t_L -net [get_nets [$input getName]] -load_pins [get_pins $name/A] \
        -location [list $x $y] -buffer_name port_leaf_delay_$delayed -net_name port_leaf_delay_net_$delayed
      incr delayed
    }
    puts [format "%s (%s): port registers %.1f ps off the mean, %.1f ps with %s" $name $clock $before_offset $best \
      [expr {$best_cell eq "" ? "no delay cell" : $best_cell}]]
  }
  puts "Port register leaves: $delayed delay cells inserted"

  # Delay chains of the tree stage
  # The tree stage counts only the port registers on the buffer that it delays. Where that buffer drives
  # further buffers, their port registers move as well and can come out late. The chain loses buffers
  # from its end, one at a time, while that brings the whole subtree's port registers nearer the mean.
  # A delay buffer that drives a tree buffer must be strong enough for its input edge. The tree stage of L9
  # used BUFx2, and its BUFx12 then gave 78 ps of clock-pin slew at TT, so any BUFx2 of a chain becomes BUFx4.
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match port_leaf_delay* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
    $inst setDoNotTouch 1
    incr resized
  }
  puts "Delay chains: $resized BUFx2 resized to BUFx4"

  # The chains' last buffers and the tree buffers that they drive are named first, since the trim
  # destroys instances.
  set chain_ends {}
  foreach inst [$block getInsts] {
    if {![string match port_leaf_delay* [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { set next [$iterm getInst] }
    }
    if {$next eq "" || [string match port_leaf_delay* [$next getName]]} continue
    lappend chain_ends [$inst getName] [$next getName]
  }

  set trimmed 0
  foreach {end_name next_name} $chain_ends {
    set end [$block findInst $end_name]
    set next [$block findInst $next_name]
    set clock [expr {[string match *axi_clk* $next_name] ? "axi_clk" : "clk"}]
    set chain_offset [port_subtree_offset $next $clock]
    set best $chain_offset
    while {$end ne "" && [string match port_leaf_delay* [$end getName]]} {
      set input [[$end findITerm A] getNet]
      set driver [[$input getFirstOutput] getInst]
      lassign [$end getLocation] x y
      remove_buffer $end
      set offset [port_subtree_offset $next $clock]
      if {$offset >= $best} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$input getName]] \
          -load_pins [get_pins [$next getName]/A] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name port_leaf_delay_kept -net_name port_leaf_delay_kept_net
        break
      }
      set best $offset
      incr trimmed
      set end $driver
    }
    puts [format "%s (%s): subtree port registers %.1f ps off the mean, %.1f ps after the trim" $next_name \
      $clock $chain_offset $best]
  }
  puts "Delay chains: $trimmed buffers removed"

  # Port budgets follow the tree
  constraints
  slack_summary "Clock edits"

  # Hold in shift
  # The swap session has repaired shift hold at FF alone. This pass catches what the clock edits moved.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
    puts "Hold repair stopped: $message"
  }
}

if {$mode eq "swap"} {
  # Shift hold at FF
  # Vt swaps cost no reroute, so they reach further than the buffers.
  swap_for_hold [expr {$hold_margin + 1.5}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
    puts "Hold repair stopped: $message"
  }
}

if {$mode eq "func"} {
  # Repair in func
  # L5's route stood 4.3% under the slew limit in sign-off, where a 5% margin here buffered a net.
  repair_design -slew_margin 2 -cap_margin 5
  # -skip_pin_swap: the resizer's pin swap does not honour dont_touch on the respin nets (flow/detail_place.tcl).
  # -skip_gate_cloning: nor does its gate cloning. In REL15 the second repair below cloned a gate on the
  # forward_s path and stopped the stage with ODB-0373 (connect to dont_touch net u_scoreboard.forward_s).
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin 5 -repair_tns 100 -verbose
  swap_for_hold [expr {$hold_margin + 1.5}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
    puts "Hold repair stopped: $message"
  }
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin 5 -repair_tns 100 -verbose
}
set_dont_use $dont_use_cells
slack_summary "Repaired, $mode"

# Legalize new cells only
# Every cell that kept its place and master is locked, so that the legalizer moves only new and resized ones.
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [footprint $inst]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} continue
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $placement }
}
check_placement -verbose
global_connect

# Nets that changed lose their wires
# These are the nets whose pins changed, the nets of every new, moved or resized cell, and in func the
# nets that the swap and shift sessions left without a wire.
set rerouted {}
if {$mode eq "func"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend rerouted [$net getName]
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend rerouted $name }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [footprint $inst]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend rerouted [$net getName] }
  }
}
# Neighbours of changed cells
# A new cell put beside an old one can leave one of the old cell's pins without an access point, and the
# router then stops with DRT-1231 at the end of its first pass. Every cell within two sites of a changed
# one has its nets rerouted as well.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
set neighbours 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    set name [$inst getName]
    set now [list [$inst getLocation] [footprint $inst]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
      if {$j < 0 || $j >= $count} continue
      lassign [lindex $cells $j] other_x0 other_x1 other
      if {$other_x0 > $x1 + $reach || $other_x1 < $x0 - $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend rerouted [$net getName] }
      }
      incr neighbours
    }
  }
}
puts "ECO, $mode: $neighbours neighbouring cells"

set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO, $mode: [llength $rerouted] nets to reroute"
if {$mode ne "func"} {
  write_db $build/${prefix}_$mode.odb
  exit
}

if {[llength $rerouted] == 0} {
  puts "ECO, func: nothing changed, the route stands"
  write_db $build/${prefix}_unrouted.odb
  exit
}

# Global route
# A full route gives every net a guide, also those that the swap and shift sessions changed. The router
# keeps the wires that are left.
global_route -congestion_report_file $reports/${tag}_congestion.rpt

write_db $build/${prefix}_unrouted.odb
