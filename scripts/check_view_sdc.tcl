# View SDCs read as a chip's timer reads them, each in a plain OpenSTA session with the view netlist
# NETLIST=waxwing.v LOGS=folder tclsh scripts/check_view_sdc.tcl FILE.sdc...
# The corner comes from the file name (waxwing_func_SS.sdc), or from CORNER for a file without one.

set netlist $::env(NETLIST)
set logs $::env(LOGS)
set platform $::env(FLOW_HOME)/platforms/asap7
if {![llength $argv]} { error "no SDC to check" }
if {![file exists $netlist]} { error "no netlist $netlist" }
file mkdir $logs

# Session
# It has no sign-off helper: source, include and a nested read_sdc fail, and at_mean_arrival is unknown.
set session {
  if {[catch {
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    read_verilog $::env(NETLIST)
    link_design waxwing
    if {[info commands at_mean_arrival] ne ""} { error "the session knows at_mean_arrival" }
    puts "check_view_sdc: reading"
    rename read_sdc read_view_sdc
    foreach command {source include read_sdc} {
      proc $command {args} "error \"$command \$args: a view SDC must not read another file\""
    }
    read_view_sdc $::env(CHECK_SDC)
    puts "check_view_sdc: clocks [llength [all_clocks]]"
  } message]} {
    puts "check_view_sdc: error $message"
    exit 1
  }
  puts "check_view_sdc: done"
}

set failures 0
foreach sdc $argv {
  set name [file tail $sdc]
  if {![regexp {_(SS|TT|FF)\.sdc$} $name -> corner]} {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
  }
  set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]]
  if {$corner eq "" || [llength $libs] != 10} {
    puts "FAIL  $name: no kit Liberty for corner '$corner'"
    incr failures
    continue
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib

  set log [file join $logs [file rootname $name].log]
  set ::env(CHECK_LIBS) $libs
  set ::env(CHECK_SDC) $sdc
  set status [catch {exec sta -no_init -no_splash << $session > $log 2>@1}]
  set file [open $log]
  set lines [split [read $file] \n]
  close $file

  # Problems in the log
  # The tap and filler cells have no timing view, so the netlist links them as black boxes. Any other
  # object not found, any error and any warning while the SDC is read fail the file.
  set problems {}
  set reading 0
  set clocks 0
  set done 0
  foreach line $lines {
    if {$line eq "check_view_sdc: reading"} { set reading 1; continue }
    if {$line eq "check_view_sdc: done"} { set done 1; continue }
    regexp {^check_view_sdc: clocks (\d+)} $line -> clocks
    if {[regexp {module (TAPCELL|FILLER)\w*_ASAP7_75t_\w+ not found} $line]} continue
    if {[regexp {^check_view_sdc: error|^Error|^\[ERROR} $line]
        || [regexp -nocase {^(Warning|\[WARNING).*(not found|unknown)} $line]
        || ($reading && [regexp {^(Warning|\[WARNING)} $line])} {
      lappend problems [string trim [regsub {^check_view_sdc: error } $line {}]]
    }
  }
  if {!$done && ![llength $problems]} { lappend problems "session did not finish (exit status $status)" }
  if {$done && !$clocks} { lappend problems "defines no clock" }

  if {[llength $problems]} {
    set more [expr {[llength $problems] > 1 ? ", [expr {[llength $problems] - 1}] more" : ""}]
    puts "FAIL  $name at $corner: [lindex $problems 0] (see $log$more)"
    incr failures
  } else {
    puts "ok    $name at $corner: $clocks clocks, read without warnings"
  }
}

if {$failures} {
  puts "check_view_sdc: $failures failed"
  exit 1
}
puts "check_view_sdc: all passed"
