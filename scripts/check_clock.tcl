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
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
puts "note  corner [lindex $corners 0], parasitics $parasitics, database $database"

# Tree present
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr tree_buffers }
}
result [expr {$tree_buffers > 0}] "clock tree built ($tree_buffers tree buffers)"

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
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
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_property $pin cell] ref_name] eq "fakeregfile_128x64"} continue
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
# Registers one step from a functional port, in either direction, against the mean of their clock.
set functional_inputs [get_ports -filter "direction == input" {req_* rsp_* egr_* ack_* s_axi_*}]
set functional_outputs [get_ports -filter "direction == output" {req_* rsp_* egr_* ack_* s_axi_*}]
set port_instances {}
foreach pin [concat [all_fanout -from $functional_inputs -endpoints_only -flat] \
    [all_fanin -to $functional_outputs -startpoints_only -flat]] {
  if {[catch {get_property $pin cell} cell]} continue
  dict set port_instances [get_full_name $cell] 1
}

foreach clock {clk axi_clk} {
  set period [get_property [get_clocks $clock] period]
  set allowed [expr {max(0.05 * $period, 30.0)}]
  set values {}
  set worst ""
  set worst_off 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set instance [get_full_name [get_property $pin cell]]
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
    set value [arrival [get_pins [$inst getName]/$pin_name]]
    if {$value eq ""} {
      result 0 "[$inst getName]/$pin_name has no clock arrival"
      continue
    }
    lappend early [expr {$register_mean(clk) - $value}]
  }
}
lassign [stats $early] count mean low high
result [expr {$count == 20 && $low >= 25.0 && $high <= 110.0}] [format \
  "macro clock pins: %d, %.1f to %.1f ps before the clk register mean (25 to 110 allowed)" $count $low $high]

if {$failures} {
  puts "check_clock: $failures failed"
  exit 1
}
puts "check_clock: all passed"
