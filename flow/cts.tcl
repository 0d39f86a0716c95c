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
set dbu [$block getDbUnitsPerMicron]

# Macro clock gates off the tree
# The tree builder would put the ten macros on a macro tree of their own, clocked well apart from the
# flops. The clock gates in front of their pins are taken off the tree here and hung on the register tree
# in the next stage.
set macro_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    [[$gate getInst] findITerm CLK] disconnect
    incr macro_gates
  }
}
puts "Macro clock gates off the tree: $macro_gates"

# Trees
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Tree tidy
# Two shapes that the tree builder leaves broke the clock-pin slew limit on L9 (78.07 ps at TT against 60),
# and the tree stage is where they are mended:
# - A register on a branch net. The builder hung three registers directly on level-3 nets, each of which
#   also feeds eight to ten leaf buffers; the registers sat 53 to 76 um from the net's driver. Each such
#   register goes to the leaf buffer on that net that is nearest to it, and so gets as many buffers as its
#   neighbours.
# - A leaf buffer of a small gated tree, which the builder places at its H-tree branch point rather than
#   among its registers: one grant_clk leaf sat 33 um from the mean position of its 22 registers, which gave
#   61.8 ps at TT. A leaf buffer whose farthest register lies over 30 um away, and would lie at least 10 um
#   nearer from the centre of its registers' box, moves to that centre. The repair stage legalizes it.
# On L9's tree database, with placement parasitics at TT, this moved 3 registers and 43 leaf buffers, and the
# worst clock-pin slew fell from 69.4 to 38.3 ps.
proc clock_buffer {inst} { string match BUF* [[$inst getMaster] getName] }
proc clock_sinks {net} {
  set driver [$net getFirstOutput]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [clock_buffer [$iterm getInst]]} continue
    lappend sinks $iterm
  }
  return $sinks
}
proc load_buffers {net} {
  set driver [$net getFirstOutput]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [clock_buffer [$iterm getInst]]} { lappend buffers [$iterm getInst] }
  }
  return $buffers
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc pin_xy {iterm} { lrange [$iterm getAvgXY] 1 2 }

set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  if {[string match clkbuf* [[$driver getInst] getName]]} { lappend tree_nets $net }
}

set moved_registers 0
foreach net $tree_nets {
  set leaves {}
  foreach buffer [load_buffers $net] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ![llength [load_buffers $output]]} { lappend leaves $buffer }
  }
  if {![llength $leaves]} continue
  foreach sink [clock_sinks $net] {
    set inst [$sink getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$sink getMTerm] getName] ne "CLK"} continue
    set best ""
    foreach leaf $leaves {
      set gap [distance [pin_xy $sink] [pin_xy [$leaf findITerm A]]]
      if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap] }
    }
    lassign $best leaf gap
    $sink disconnect
    $sink connect [[$leaf findITerm Y] getNet]
    puts [format "Tree tidy: %s from branch net %s to leaf %s, %.1f um away" [$inst getName] [$net getName] \
      [$leaf getName] [expr {$gap / double($dbu)}]]
    incr moved_registers
  }
}

set moved_leaves 0
foreach net $tree_nets {
  if {[llength [load_buffers $net]]} continue
  set sinks [clock_sinks $net]
  if {![llength $sinks]} continue
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [pin_xy $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set driver [$net getFirstOutput]
  set far_now 0
  set far_centre 0
  foreach sink $sinks {
    set far_now [expr {max($far_now, [distance [pin_xy $sink] [pin_xy $driver]])}]
    set far_centre [expr {max($far_centre, [distance [pin_xy $sink] $centre])}]
  }
  if {$far_now <= 30 * $dbu || $far_now - $far_centre < 10 * $dbu} continue
  set buffer [$driver getInst]
  set box [[$buffer getMaster] getWidth]
  lassign $centre x y
  $buffer setLocation [expr {round($x - $box / 2)}] [expr {round($y - [[$buffer getMaster] getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  puts [format "Tree tidy: leaf %s to its registers' centre, farthest register %.1f um -> %.1f um" \
    [$buffer getName] [expr {$far_now / double($dbu)}] [expr {$far_centre / double($dbu)}]]
  incr moved_leaves
}
puts "Tree tidy: $moved_registers registers moved off branch nets, $moved_leaves leaf buffers moved"

write_db $build/4_1_cts_tree.odb

