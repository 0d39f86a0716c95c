# Path excerpts for a run record, one corner and mode a session (env DATABASE, SPEF, MODE, CORNER, OUT)

set corners [list $::env(CORNER)]
source flow/setup.tcl
set mode $::env(MODE)

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Constraints as in sign-off
# The same loading as flow/eco.tcl: parasitics before and after the SDC, and scan_enable free, so that the
# port budgets count from the register that sign-off picks (runs/t1_eco_timing.rst).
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

# Point sets
proc registers_named {patterns kind} {
  set found {}
  foreach pin [all_registers -edge_triggered -$kind] {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $pin; break }
    }
  }
  return $found
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
set s_stage {u_ingress.s_* u_scoreboard.*}
set s_units {u_ingress.* u_scoreboard.*}
set axi_clock_pins [all_registers -clock axi_clk -edge_triggered -clock_pins]
set axi_data_pins [all_registers -clock axi_clk -edge_triggered -data_pins]

# Groups: name, then the from, through and to options of each query
set groups [list \
  s_stage_loop [list [list -from [registers_named $s_stage clock_pins] -to [registers_named $s_units data_pins]]] \
  west_inputs [list [list -from [get_ports -filter "direction == input" {req_* rsp_*}]]] \
  east_outputs [list [list -to [get_ports -filter "direction == output" {egr_* ack_*}]]] \
  macro_read [list [list -from $macros]] \
  axi_registers [list [list -from $axi_clock_pins -to $axi_data_pins]] \
  clk_axi_clk [list [list -from [get_clocks clk] -to [get_clocks axi_clk]] [list -from [get_clocks axi_clk] -to [get_clocks clk]]]]

# A path's points as {increment pin}, read from the timer's own report
proc points {end} {
  sta::set_report_path_format full
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set found {}
  set data 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> increment time pin]} {
      if {$data} { lappend found [list [expr {[sta::time_ui_sta $increment] * 1e12}] $pin] }
      set data 1
    }
  }
  return $found
}

# Names lose the cell suffix that synthesis gave each register ($_DFF_P_ and the like).
proc short {name} {
  regsub -all {\$_[A-Z0-9_]+?_(?=/|$)} $name {} name
  return $name
}

# A path end is freed by the next search, so each one becomes a row of text at once.
proc worst {group side queries count} {
  set rows {}
  foreach query $queries {
    foreach end [sta::find_timing_paths -path_delay $side {*}$query -group_path_count $count \
                   -endpoint_path_count 1 -sort_by_slack] {
      set slack [expr {[$end slack] * 1e12}]
      set stages [lrange [lsort -real -decreasing -index 0 [points $end]] 0 2]
      lappend rows [list $slack [format "%-14s %8.1f  %-40s %-40s %s" $group $slack \
        [short [get_full_name [get_property $end startpoint]]] [short [get_full_name [$end pin]]] \
        [join [lmap stage $stages { format "%.1f %s" [lindex $stage 0] [short [lindex $stage 1]] }] ", "]]]
    }
  }
  return [lmap row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] { lindex $row 1 }]
}

set output [open $::env(OUT) w]
proc say {text} { puts $text; puts $::output $text }
say "report_paths: [file tail $::env(DATABASE)], [file tail $::env(SPEF)], $mode at $::env(CORNER)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  say "port budgets of [lindex [split $key ,] 0] count from [short [join [lrange [split $key ,] 1 end] ,]]"
}
set header [format "%-14s %8s  %-40s %-40s %s" group "slack ps" startpoint endpoint "largest stages (ps)"]

say ""
say "Setup, five worst paths of each group"
say $header
foreach {group queries} $groups {
  set rows [worst $group max $queries 5]
  if {![llength $rows]} { say [format "%-14s no path" $group] }
  foreach row $rows { say $row }
}

say ""
say "Hold, ten worst endpoints"
say $header
foreach row [worst hold min [list {}] 10] { say $row }
close $output
