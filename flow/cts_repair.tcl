# Macro clock taps, axi_clk balance, then setup and hold repair at SS and FF

set corners {slow fast}
source flow/setup.tcl
source flow/targets.tcl

read_db $build/4_1_cts_chains.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rising clock edge at a pin, late (SS) or early (FF)
proc arrival {pin side} {
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

proc register_mean {clock side} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set value [arrival $pin $side]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Macro taps
# Each macro's two clock gates get a buffer of their own beside the macro, fed from a clk tree net that
# arrives early enough, with delay buffers added in front until the pins come about 60 ps before the
# flops' mean at FF. That lead lets a flop's clock-to-output alone cover the macros' 55 ps of derated
# write hold there. At SS the lead is about twice as long, which the write paths can afford.
set macro_early 60.0
set tolerance 8.0
set clk_mean [register_mean clk min]
set clk_mean_slow [register_mean clk max]
set target [expr {$clk_mean - $macro_early}]
puts [format "clk register mean %.1f ps at FF (%.1f at SS), macro target %.1f ps at FF" $clk_mean $clk_mean_slow $target]

# Candidates are the buffers of the free-running clk tree. Nets behind a clock gate are left out, since
# the gate's enable would stop the macros too.
proc gated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] ne "clk"}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 1 }
  }
  return 1
}

set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || [gated $inst]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  set value [arrival [sta::find_pin [$inst getName]/Y] min]
  if {$value eq ""} continue
  lassign [$output getAvgXY] ok x y
  lappend candidates [list [$output getNet] $value $x $y]
}
puts "Tap candidates: [llength $candidates] nets of the free-running clk tree"

# The latest net within reach that still leaves the chain its time. A net feeds at most two macros, so
# that the added wire does not slow the flops on it.
proc pick_tap {candidates x y latest reach uses} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net value net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > $reach || $value > $latest} continue
    if {[dict exists $uses [$net getName]] && [dict get $uses [$net getName]] >= 2} continue
    if {$best eq "" || $value > [lindex $best 1]} { set best [list $net $value] }
  }
  return $best
}

set tap_master [[$block getDb] findMaster BUFx4_ASAP7_75t_L]
set reach [expr {160 * $dbu}]
set taps {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set buffer [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  # The pins face outwards, so the buffer and the pins' two clock gates go just outside the macro's pin edge.
  lassign [[$inst findITerm rclk] getAvgXY] ok pin_x pin_y
  set box [$inst getBBox]
  set outside [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
  $buffer setLocation $outside $pin_y
  $buffer setPlacementStatus PLACED
  # An ICGx1 takes 60 ps at FF to drive a macro clock pin (23 fF), so each gate drives the pin through a
  # BUFx4 of its own.
  set side 1
  foreach pin {rclk wclk} {
    set gated [[$inst findITerm $pin] getNet]
    set gate [[$gated getFirstOutput] getInst]
    [$gate findITerm CLK] connect $net
    $gate setLocation $outside [expr {$pin_y + 2 * $side * round(0.27 * $dbu)}]
    $gate setPlacementStatus PLACED
    set drive [odb::dbInst_create $block $tap_master macro_clock_drive_${index}_$pin]
    set pin_net [odb::dbNet_create $block macro_clock_${index}_$pin]
    $pin_net setSigType CLOCK
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $pin_net
    [$drive findITerm Y] connect $pin_net
    [$drive findITerm A] connect $gated
    $drive setLocation $outside [expr {$pin_y + $side * round(0.27 * $dbu)}]
    $drive setPlacementStatus PLACED
    set side -1
  }
  # inst, buffer, head of the chain in front of it, allowance for the chain, pin position
  lappend taps [list $inst $buffer $buffer 12.0 $outside $pin_y]
  incr index
}

set delay_count 0
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  set updated {}
  set uses {}
  foreach tap $taps {
    set net [[[lindex $tap 2] findITerm A] getNet]
    if {$net ne "NULL"} { dict incr uses [$net getName] }
  }
  foreach tap $taps {
    lassign $tap inst buffer head allowance x y
    set input [$head findITerm A]
    if {[$input getNet] eq "NULL"} {
      set best [pick_tap $candidates $x $y [expr {$target - $allowance}] $reach $uses]
      if {$best eq ""} { error "no free-running clk tree net within 160 um of [$inst getName] arrives early enough" }
      $input connect [lindex $best 0]
      dict incr uses [[lindex $best 0] getName]
      set changed 1
    }
    lappend updated [list $inst $buffer $head $allowance $x $y]
  }
  set taps $updated
  # The taps load the trunk, so the flops' mean moves with them and is measured again each round.
  if {$changed || $round > 0} {
    estimate_parasitics -placement
    set clk_mean [register_mean clk min]
    set clk_mean_slow [register_mean clk max]
    set target [expr {$clk_mean - $macro_early}]
  }

  # Too late: pick an earlier net. Too early: one more delay buffer in front of the chain.
  set updated {}
  set settled 1
  foreach tap $taps {
    lassign $tap inst buffer head allowance x y
    set pin [sta::find_pin [$inst getName]/rclk]
    set miss [expr {[arrival $pin min] - $target}]
    puts [format "Round %d: %s from %s, %.1f ps before the flop mean at FF, %.1f at SS" $round [$inst getName] \
      [[[$head findITerm A] getNet] getName] [expr {$clk_mean - [arrival $pin min]}] \
      [expr {$clk_mean_slow - [arrival $pin max]}]]
    if {$miss > $tolerance} {
      [$head findITerm A] disconnect
      set allowance [expr {$allowance + $miss}]
      set settled 0
    } elseif {$miss < -$tolerance} {
      set net [[$head findITerm A] getNet]
      set delay [odb::dbInst_create $block [[$block getDb] findMaster BUFx2_ASAP7_75t_L] macro_clock_delay_$delay_count]
      set link [odb::dbNet_create $block macro_clock_link_$delay_count]
      $link setSigType CLOCK
      [$head findITerm A] disconnect
      [$head findITerm A] connect $link
      [$delay findITerm Y] connect $link
      [$delay findITerm A] connect $net
      $delay setLocation [expr {round($x)}] [expr {round($y)}]
      $delay setPlacementStatus PLACED
      set head $delay
      incr delay_count
      set settled 0
    }
    lappend updated [list $inst $buffer $head $allowance $x $y]
  }
  set taps $updated
  if {$settled} break
}
puts "Macro taps: $delay_count delay buffers"

# The repair steps below must leave the taps as they are.
foreach inst [$block getInsts] {
  if {[regexp {^macro_clock_(tap|delay|drive)_} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Clock pins
# Each pin drives one BUFx12 beside it and nothing else, so that the driving cell of the constraints sees
# the same load at both pins and the trees can be balanced from the pins.
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
# insert_buffer appends a number to the name, so the buffer is found as the pin's only load.
proc pin_buffer {block clock} {
  set loads [[[$block findBTerm $clock] getNet] getITerms]
  if {[llength $loads] != 1} { error "$clock pin has [llength $loads] loads, expected its pin buffer alone" }
  return [[lindex $loads 0] getInst]
}

foreach clock {clk axi_clk} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set clock_pin_x($clock) [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  insert_buffer -net [get_nets [[[$block findBTerm $clock] getNet] getName]] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin_net -location [list $clock_pin_x($clock) $core_y]
}

# axi_clk against clk
# The AXI tree has about 120 sinks and comes out far shorter than the core tree. Buffers behind its pin
# buffer bring the two register means together at SS, to within 10 ps either way.
set added 0
for {set round 0} {$round < 8} {incr round} {
  set difference [expr {[register_mean clk max] - [register_mean axi_clk max]}]
  puts [format "axi_clk mean %.1f ps ahead of clk at SS" $difference]
  if {$difference < 10.0} break
  set cell [expr {$difference < 25.0 ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  for {set step 0} {$step < max(1, int($difference / 40.0))} {incr step} {
    set root [[[pin_buffer $block axi_clk] findITerm Y] getNet]
    insert_buffer -net [get_nets [$root getName]] -buffer_cell $cell \
      -buffer_name axi_clk_delay_$added -location [list $clock_pin_x(axi_clk) $core_y]
    incr added
  }
  estimate_parasitics -placement
}
foreach clock {clk axi_clk} { [pin_buffer $block $clock] setDoNotTouch 1 }
puts [format "Means after balance: clk %.1f ps at SS (%.1f at FF), axi_clk %.1f ps at SS (%.1f at FF), %d buffers" \
  [register_mean clk max] [register_mean clk min] [register_mean axi_clk max] [register_mean axi_clk min] $added]

# Port register leaves
# Sign-off holds every port register within 5% of the period of its clock's register mean at each corner.
# The tree builder balances gated branches only coarsely, and on L7 a leaf behind an ingress slot's clock
# gate came out 68.8 ps early at SS. A tree buffer that drives a port register over 40 ps early at SS gets
# one to four BUFx4 in front of it, as many as leave every port register below it closest to the mean at SS
# and FF. Buffers rather than HB delay cells keep the tree buffer's input edge sharp, and a BUFx2 was too
# weak for it: on L9 a BUFx12 behind one gave 78 ps of clock-pin slew at TT.
source flow/port_registers.tcl
set port_instances [port_registers $block]
foreach clock {clk axi_clk} {
  set mean($clock,max) [register_mean $clock max]
  set mean($clock,min) [register_mean $clock min]
}
set leaves [early_port_buffers 40.0]

proc leaf_offset {leaf clock} {
  estimate_parasitics -placement
  return [port_subtree_offset $leaf $clock]
}

set delayed 0
dict for {name clock} $leaves {
  set leaf [$block findInst $name]
  lassign [$leaf getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set offsets [list [leaf_offset $leaf $clock]]
  set chain {}
  for {set count 1} {$count <= 4} {incr count} {
    set input [[$leaf findITerm A] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$input getName]] -load_pins [get_pins $name/A] \
      -location $location -buffer_name port_leaf_delay_$delayed -net_name port_leaf_delay_net_$delayed
    lappend chain [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    incr delayed
    lappend offsets [leaf_offset $leaf $clock]
  }
  set best [lsearch -exact -real $offsets [tcl::mathfunc::min {*}$offsets]]

  # The buffers nearest the leaf go first, and their loads move back to their input nets. insert_buffer
  # appends a number to each name, so the buffers are kept as objects.
  foreach buffer [lreverse [lrange $chain $best end]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach buffer [lrange $chain 0 [expr {$best - 1}]] { $buffer setDoNotTouch 1 }
  puts [format "%s (%s): port registers %.1f ps off the mean, %.1f ps with %d BUFx4" $name $clock \
    [lindex $offsets 0] [lindex $offsets $best] $best]
}
estimate_parasitics -placement

detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/respin_reserve.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
set_max_fanout 24 [current_design]
estimate_parasitics -placement
respin_bound_same_source

# Repair at SS and FF together
# scan_enable is left free in this session, so that the shift links between neighbouring flops get their
# hold buffers too.
# Hold buffers may be the kit's HB delay cells, which the platform's *xp* pattern bars, because one of
# them covers a shift link that would otherwise take several BUFx2.
# With a 5 ps margin the resizer went on adding buffers for endpoints already inside the margin band
# (3,000 buffers while the hold TNS stayed at -51 ps), so the margin is 2 ps here and the buffer count is
# capped. The global-route stage repairs hold again on better parasitics.
repair_design
# -skip_pin_swap: the resizer's pin swap does not honour dont_touch on the respin nets (flow/detail_place.tcl).
repair_timing -setup -skip_pin_swap -repair_tns 100 -verbose
write_db $build/4_2_cts_setup.odb
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
if {[catch {repair_timing -hold -hold_margin 2 -max_buffer_percent 15 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_connect

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap} > $build/reports/cts_hold_worst.rpt
write_db $build/4_cts.odb
