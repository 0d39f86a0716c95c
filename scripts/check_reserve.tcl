# Setup slack through the respin decision nets against the 150 ps reserve, at SS with func.sdc alone, and
# the same-source compare that B1 adds to them
# DATABASE picks the layout; a database without a clock tree is timed with ideal clocks.

source flow/setup.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { set tree 1; break }
}
set ::clock_tree_built $tree
read_sdc constraints/func.sdc
if {$tree} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl

# Parasitics
# Extracted on a routed database, estimated from placement before that
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # The timer does not read what RCX extracts in the session, only a SPEF, so the result goes through one.
  set spef [file join $build checks check_reserve.spef]
  file mkdir [file dirname $spef]
  file delete -force $spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} { error "no parasitics written to $spef" }
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
puts "check_reserve: [file tail $::env(DATABASE)], clocks [expr {$tree ? "propagated" : "ideal"}], parasitics $parasitics"

# B1 spends the reserve, so its check passes RESERVE_PS=0 and reads how much of it was used.
set reserve_ps [expr {[info exists ::env(RESERVE_PS)] ? $::env(RESERVE_PS) : 150}]
set failures 0
set slack [dict create]
foreach name {hold_s forward_s} {
  set nets [get_nets -hierarchical *$name]
  if {[llength $nets] != 1} {
    puts "FAIL  $name: [llength $nets] nets match"
    incr failures
    continue
  }
  set paths [find_timing_paths -path_delay max -through $nets]
  if {[llength $paths] == 0} {
    puts "FAIL  $name: no timed path passes it"
    incr failures
    continue
  }
  # The SDC sets ps as its time unit, and properties come in it.
  set slack_ps [get_property [lindex $paths 0] slack]
  dict set slack $name $slack_ps
  set line [format "%s: worst setup slack %.1f ps, reserve %d ps" $name $slack_ps $reserve_ps]
  if {$slack_ps >= $reserve_ps} {
    puts "ok    $line"
  } else {
    puts "FAIL  $line"
    incr failures
  }
}

# Same-source compare
# B1 gates forward_s with it (flow/respin_same_source.tcl). Where the compare reaches its buffer after
# forward_s, B1's path through hold_s is that much longer than forward_s's, so forward_s's slack less the
# difference must keep the reserve. In B1's netlist the compare reaches hold_s, and the hold_s line above
# times that path itself.
source flow/respin_same_source.tcl
lassign [respin_same_source_pins] same forward
# The net is asked rather than the pin, because B1's gate taps the net beside the buffer.
if {[llength [find_timing_paths -path_delay max -through [get_nets -of_objects $same] -through [get_nets -hierarchical *hold_s]]]} {
  puts "ok    same_source: the compare reaches hold_s in this netlist, so the hold_s line times it"
} elseif {![dict exists $slack forward_s]} {
  puts "FAIL  same_source: no slack through forward_s to compare with"
  incr failures
} else {
  set same_ps [respin_arrival $same]
  set forward_ps [respin_arrival $forward]
  set late_ps [expr {max(0.0, $same_ps - $forward_ps)}]
  set left_ps [expr {[dict get $slack forward_s] - $late_ps}]
  set line [format "same_source: compare at %.1f ps, forward_s at %.1f ps, forward_s's slack %.1f less %.1f leaves %.1f ps, reserve %d ps" \
    $same_ps $forward_ps [dict get $slack forward_s] $late_ps $left_ps $reserve_ps]
  if {$left_ps >= $reserve_ps} {
    puts "ok    $line"
  } else {
    puts "FAIL  $line"
    incr failures
  }
}

if {$failures} {
  puts "check_reserve: $failures failed"
  exit 1
}
puts "check_reserve: all passed"
