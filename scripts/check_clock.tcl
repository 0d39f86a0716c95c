# Clock insertion delay and skew at the port registers and the macros, one corner a session
# DATABASE picks the layout (after the clock tree), CORNER is slow or fast.

set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
source flow/setup.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/4_cts.odb"}]
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Parasitics
# A routed database is extracted, anything earlier is estimated from placement with the tree on M5.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # The timer does not read what RCX extracts in the session, only a SPEF, so the result goes through one.
  set spef [file join $build checks check_clock_[lindex $corners 0].spef]
  file mkdir [file dirname $spef]
  file delete -force $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} { error "no parasitics written to $spef" }
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
sta::worst_slack_cmd max
puts "note  corner [lindex $corners 0], parasitics $parasitics, database $database"

# Tree present
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr tree_buffers }
}
result [expr {$tree_buffers > 0}] "clock tree built ($tree_buffers tree buffers)"

proc arrival {pin} {
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

proc stats {values} {
  if {![llength $values]} { return {0 0 0 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Register means
foreach clock {clk axi_clk} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set value [arrival $pin]
    if {$value ne ""} { lappend values $value }
  }
  lassign [stats $values] count mean low high
  set register_mean($clock) $mean
  puts [format "note  %s: %d registers, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $clock $count $mean $low $high [expr {$high - $low}]]
}
result [expr {$register_mean(clk) > 0 && $register_mean(axi_clk) > 0}] "both clocks propagate to their registers"
set gap [expr {$register_mean(clk) - $register_mean(axi_clk)}]
result [expr {abs($gap) <= 30.0}] [format "axi_clk mean within 30 ps of clk (%.1f ps apart)" $gap]

# Port registers
# Registers that a functional port feeds, or that feed one, found in the database and held to the mean of
# their clock.
source flow/port_registers.tcl

set port_instances {}
set ports 0
set constant_ports {}
set unregistered {}
foreach term [$block getBTerms] {
  if {![regexp {^(req_|rsp_|egr_|ack_|s_axi_)} [$term getName]]} continue
  incr ports
  set names {}
  set constant 0
  if {[$term getNet] ne "NULL"} {
    set direction [expr {[$term getIoType] eq "INPUT" ? "after" : "before"}]
    lassign [trace_registers [$term getNet] $direction 3] names constant
  }
  if {![llength $names]} {
    if {$constant} { lappend constant_ports [$term getName] } else { lappend unregistered [$term getName] }
  }
  foreach name $names { dict set port_instances $name 1 }
}
puts "note  [dict size $port_instances] port registers"
if {[llength $constant_ports]} {
  puts "note  [llength $constant_ports] ports driven by a tie cell: [join [lsort $constant_ports]]"
}
set shown [lrange [lsort -dictionary $unregistered] 0 9]
result [expr {![llength $unregistered]}] [format "every functional port reaches a register: %d of %d reach none%s" \
  [llength $unregistered] $ports [expr {[llength $shown] ? " ([join $shown])" : ""}]]

foreach clock {clk axi_clk} {
  set period [get_property [get_clocks $clock] period]
  set allowed [expr {max(0.05 * $period, 30.0)}]
  set values {}
  set worst ""
  set worst_off 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set instance [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $port_instances $instance]} continue
    set value [arrival $pin]
    if {$value eq ""} continue
    lappend values $value
    set off [expr {abs($value - $register_mean($clock))}]
    if {$off > $worst_off} {
      set worst_off $off
      set worst $instance
    }
  }
  lassign [stats $values] count mean low high
  result [expr {$count > 0 && $worst_off <= $allowed}] [format \
    "%s port registers: %d, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, worst %.1f ps off the mean (allowed %.1f, %s)" \
    $clock $count $low $high $mean [expr {$high - $low}] $worst_off $allowed $worst]
}

# Macros
# Their clock pins are tapped early from the clk tree, so that the write hold is covered at FF.
set early {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {rclk wclk} {
    set value [arrival [sta::find_pin [$inst getName]/$pin_name]]
    if {$value eq ""} {
      result 0 "[$inst getName]/$pin_name has no clock arrival"
      continue
    }
    lappend early [expr {$register_mean(clk) - $value}]
  }
}
lassign [stats $early] count mean low high
# The lead is set at FF, where the write hold is closest. At SS it only has to stay a lead.
if {[lindex $corners 0] eq "fast"} {
  set allowed {45.0 90.0}
} else {
  set allowed {25.0 200.0}
}
lassign $allowed least most
result [expr {$count == 20 && $low >= $least && $high <= $most}] [format \
  "macro clock pins: %d, %.1f to %.1f ps before the clk register mean (%.0f to %.0f allowed)" $count $low $high $least $most]

if {$failures} {
  puts "check_clock: $failures failed"
  exit 1
}
puts "check_clock: all passed"
