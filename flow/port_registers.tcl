# Registers on port paths
# Buffers, inverters, delay cells and the kept-net buffers are followed to any depth, so that repair
# buffers cannot take a register out of the set. trace_registers crosses at most the given number of other
# cells, and port_registers allows three, which covers the enable muxes and the reset gate on ready and
# valid outputs. Shared by scripts/check_clock.tcl and the ECO's port register leaves.

proc register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set ::single_path_masters {}
proc pass_through {master} {
  set name [$master getName]
  if {![dict exists $::single_path_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { incr inputs 2 }
      }
    }
    dict set ::single_path_masters $name [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
  }
  return [dict get $::single_path_masters $name]
}

# A net is queued again only when it is reached with more logic cells left than before, which also ends
# any loop. A clock gate ends the trace without counting, and a tie cell marks the port as constant.
proc trace_registers {start direction logic_cells} {
  set found {}
  set constant 0
  lassign [expr {$direction eq "after" ? {INPUT OUTPUT} : {OUTPUT INPUT}}] entry_type exit_type
  set left [dict create [$start getId] $logic_cells]
  set queue [list $start $logic_cells]
  while {[llength $queue]} {
    set queue [lassign $queue net budget]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $entry_type} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[register $inst]} { dict set found [$inst getName] 1 }
        continue
      }
      if {[regexp {^TIE} [$master getName]]} {
        set constant 1
        continue
      }
      set remaining [expr {[pass_through $master] ? $budget : $budget - 1}]
      if {$remaining < 0} continue
      foreach other [$inst getITerms] {
        set other_mterm [$other getMTerm]
        if {[$other_mterm getSigType] ne "SIGNAL" || [$other_mterm getIoType] ne $exit_type} continue
        set next [$other getNet]
        if {$next eq "NULL"} continue
        set id [$next getId]
        if {[dict exists $left $id] && [dict get $left $id] >= $remaining} continue
        dict set left $id $remaining
        lappend queue $next $remaining
      }
    }
  }
  return [list [dict keys $found] $constant]
}

# Functional ports only, as sign-off's port skew counts them
proc port_registers {block} {
  set found [dict create]
  foreach term [$block getBTerms] {
    if {![regexp {^(req_|rsp_|egr_|ack_|s_axi_)} [$term getName]] || [$term getNet] eq "NULL"} continue
    set direction [expr {[$term getIoType] eq "INPUT" ? "after" : "before"}]
    foreach name [lindex [trace_registers [$term getNet] $direction 3] 0] { dict set found $name 1 }
  }
  return $found
}

# Tree buffers that drive a port register more than threshold ps ahead of its clock's register mean at SS.
# They use the caller's arrival proc, port_instances and mean(CLOCK,max|min).
proc early_port_buffers {threshold} {
  global port_instances mean
  set found [dict create]
  foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $port_instances [$inst getName]]} continue
      set late [arrival $pin max]
      if {$late eq "" || $mean($clock,max) - $late <= $threshold} continue
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
      dict set found [[$driver getInst] getName] $clock
    }
  }
  return $found
}

# Worst distance from the mean at SS and FF over every port register below a tree buffer, which can drive
# further buffers as well as registers
proc port_subtree_offset {buffer clock} {
  global port_instances mean
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set worst 0.0
  set queue [list [[$buffer findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[dict exists $port_instances [$inst getName]]} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, abs([arrival $pin max] - $mean($clock,max)), abs([arrival $pin min] - $mean($clock,min)))}]
      }
    }
  }
  return $worst
}
