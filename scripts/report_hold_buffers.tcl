# Hold buffers of a final database by the endpoint group they feed (env DATABASE, SPEF, MODE, OUT, STAGES)

set corners {fast}
source flow/setup.tcl
set mode $::env(MODE)

# Earlier databases, label=database each, that tell which stage put a buffer in
set stages {}
foreach entry [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : ""}] {
  if {![regexp {^([^=]+)=(.+)$} $entry -> label path] || ![file exists $path]} {
    error "STAGES entry $entry names no database"
  }
  lappend stages $label $path
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Constraints as in sign-off, loaded as in flow/eco.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
rename set_case_analysis sdc_case_analysis
proc set_case_analysis {value objects} {
  if {[get_full_name $objects] ne "scan_enable"} { sdc_case_analysis $value $objects }
}
read_sdc constraints/$mode.sdc
rename set_case_analysis {}
rename sdc_case_analysis set_case_analysis
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Hold buffers
# repair_timing -hold names its buffers hold<N>, and the flow gives it only the HB delay cells.
set buffers [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^hold[0-9]+$} [$inst getName]] || ![string match HB* $master]} continue
  dict set buffers [$inst getName] $inst
  dict incr masters $master
}

# Stage of each buffer: the first earlier database that holds it, else the ECO after them
set stage_of [dict create]
foreach {label path} $stages {
  set other [odb::dbDatabase_create]
  odb::read_db $other $path
  foreach inst [[[$other getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[dict exists $buffers $name] && ![dict exists $stage_of $name]} { dict set stage_of $name $label }
  }
  odb::dbDatabase_destroy $other
}
set later [expr {[llength $stages] ? "eco" : "unknown"}]
dict for {name inst} $buffers {
  if {![dict exists $stage_of $name]} { dict set stage_of $name $later }
}

# Chains
# A chain starts at a buffer whose input no hold buffer drives and takes every hold buffer behind it.
proc hold_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set name [[$driver getInst] getName]
  if {[dict exists $::buffers $name]} { return $name }
  return ""
}

set chain_of [dict create]
set chains [dict create]
dict for {name inst} $buffers {
  if {[hold_driver $inst] ne ""} continue
  set members {}
  set sinks {}
  set waiting [list $inst]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    lappend members [$current getName]
    dict set chain_of [$current getName] $name
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $current || ![$iterm isInputSignal]} continue
      if {[dict exists $buffers [$load getName]]} { lappend waiting $load } else { lappend sinks "[$load getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] { lappend sinks [$bterm getName] }
  }
  dict set chains $name [dict create members $members sinks $sinks]
}

# Endpoint group of a pin: output ports by edge, macro pins, scan links, then registers by unit
proc pin_group {name} {
  if {[string first / $name] < 0} {
    foreach {pattern edge} {req_* west rsp_* west egr_* east ack_* east s_axi_* AXI scan_out* scan} {
      if {[string match $pattern $name]} { return "$edge outputs" }
    }
    return "other outputs"
  }
  set cut [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return "macro inputs" }
  if {[string range $name [expr {$cut + 1}] end] eq "SI"} { return "scan links" }
  if {[string match u_axi_regs.* $name]} { return "AXI registers" }
  return "[lindex [split $name .] 0] registers"
}

# Worst hold path of every endpoint, with the chains on it
# A path end is freed by the next search, so each is read at once.
set pin_owner [dict create]
dict for {name inst} $buffers { dict set pin_owner "$name/Y" [dict get $chain_of $name] }
set ends_of [dict create]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set owners {}
  foreach pin [[$end path] pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $pin_owner $pin_name]} { lappend owners [dict get $pin_owner $pin_name] }
  }
  if {![llength $owners]} continue
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name [$end pin]]
  set start_clock [get_full_name [get_property $end startpoint_clock]]
  set end_clock [get_full_name [$end target_clk]]
  set record [list [expr {[$end slack] * 1e12}] $end_name $start_name $start_clock $end_clock]
  foreach owner [lsort -unique $owners] {
    if {![dict exists $ends_of $owner] || [lindex [dict get $ends_of $owner] 0] > [lindex $record 0]} {
      dict set ends_of $owner $record
    }
  }
}

# The delay that a chain adds at FF, from its first input to its last output, rise and fall averaged
proc early_arrival {pin_name edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $pin_name] vertices] 0] $edge min]
  if {$path eq "NULL"} { return "" }
  return [$path arrival]
}
proc chain_delay {members} {
  set first [lindex $members 0]
  set total 0.0
  set count 0
  foreach edge {rise fall} {
    set begin [early_arrival $first/A $edge]
    set latest ""
    foreach member $members {
      set value [early_arrival $member/Y $edge]
      if {$value ne "" && ($latest eq "" || $value > $latest)} { set latest $value }
    }
    if {$begin eq "" || $latest eq ""} continue
    set total [expr {$total + ($latest - $begin) * 1e12}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

# Why a chain is there, from its worst path
proc reason {start_name end_name start_clock end_clock} {
  set group [pin_group $end_name]
  if {[string first / $start_name] < 0} { return "port budget (input)" }
  set cut [string last / $start_name]
  set inst [$::block findInst [string range $start_name 0 [expr {$cut - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return "macro clock pins early" }
  if {$group eq "macro inputs"} { return "macro input hold" }
  if {[string match "* outputs" $group]} { return "port budget (output)" }
  if {$group eq "scan links"} { return "short scan link" }
  if {$start_clock ne $end_clock} { return "$start_clock to $end_clock" }
  return "short register path"
}

# Chains on no endpoint's worst hold path
# These lie on a second path to an endpoint whose worst path starts elsewhere. Their group is that of the
# first register, macro or port found behind them, and their reason comes from what drives the chain.
proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]}]
}
proc forward_sink {sinks} {
  set waiting $sinks
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting name]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cut [string last / $name]
    if {$cut < 0} { return $name }
    set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} continue
    if {[is_register $inst]} { return $name }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend waiting "[[$load getInst] getName]/[[$load getMTerm] getName]" }
      }
      foreach bterm [[$iterm getNet] getBTerms] { lappend waiting [$bterm getName] }
    }
  }
  return ""
}
proc driver_reason {head group} {
  set net [[[dict get $::buffers $head] findITerm A] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port budget (input)" }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "undriven" }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} { return "macro clock pins early" }
  if {[string match "* outputs" $group]} { return "port budget (output)" }
  if {[is_register $inst]} { return [expr {$group eq "scan links" ? "short scan link" : "short register path"}] }
  if {[string match input* [$inst getName]]} { return "port budget (input)" }
  return "behind logic"
}

# Tally by group and reason
set rows [dict create]
dict for {head chain} $chains {
  set members [dict get $chain members]
  if {[dict exists $ends_of $head]} {
    lassign [dict get $ends_of $head] slack end_name start_name start_clock end_clock
    set key [list [pin_group $end_name] [reason $start_name $end_name $start_clock $end_clock]]
    set delay [chain_delay $members]
  } else {
    set sink [forward_sink [dict get $chain sinks]]
    set group [expr {$sink eq "" ? "no load" : [pin_group $sink]}]
    set key [list $group [driver_reason $head $group]]
    set slack ""
    set delay ""
  }
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create row_buffers 0 row_chains 0 row_off 0 row_slacks {} row_before {} row_stages {}]
  }
  dict with rows $key {
    incr row_buffers [llength $members]
    incr row_chains
    if {$slack eq ""} { incr row_off }
    if {$slack ne ""} { lappend row_slacks $slack }
    if {$slack ne "" && $delay ne ""} { lappend row_before [expr {$slack - $delay}] }
    foreach member $members { dict incr row_stages [dict get $stage_of $member] }
  }
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set output [open $::env(OUT) w]
proc say {text} { puts $text; puts $::output $text }
say "report_hold_buffers: [file tail $::env(DATABASE)], [file tail $::env(SPEF)], $mode at FF"
set totals [dict create]
dict for {name label} $stage_of { dict incr totals $label }
say "hold buffers: [dict size $buffers] in [dict size $chains] chains, [join [lmap {label count} $totals { list $label $count }] {, }]"
say "masters: [join [lmap {master count} $masters { list $master $count }] {, }]"
say ""
say [format "%-26s %-24s %7s %6s %8s  %-36s %9s %13s" group reason buffers chains "off path" "by stage" "worst ps" "before ps"]
foreach key [lsort -index 0 [dict keys $rows]] {
  dict with rows $key {
    set worst [expr {[llength $row_slacks] ? [format %.1f [tcl::mathfunc::min {*}$row_slacks]] : "-"}]
    set earlier [expr {[llength $row_before] ? [format "%.1f, %.1f" [tcl::mathfunc::min {*}$row_before] [median $row_before]] : "-"}]
    say [format "%-26s %-24s %7d %6d %8d  %-36s %9s %13s" {*}$key $row_buffers $row_chains $row_off \
      [join [lmap {label count} $row_stages { list $label $count }] {, }] $worst $earlier]
  }
}
say ""
say "off path: chains on no endpoint's worst hold path, grouped by the first register or port behind them."
say "worst ps: hold slack now at the most critical endpoint of the other chains. before ps: that slack less"
say "the chain's own delay at FF (least, median), an estimate of the slack the repair started from."
close $output
