# Each net kept for the metal-only respin is one net with exactly one driver and some loads.
# openroad -exit scripts/check_respin_nets.tcl (DATABASE=... picks the database, the placed one by default)

source flow/targets.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/waxwing/3_place.odb"}]
read_db $database
set block [ord::get_db_block]

set found {}
foreach net [$block getNets] {
  if {[regexp {([^./]+)$} [$net getName] -> leaf] && $leaf in $respin_nets} {
    dict lappend found $leaf $net
  }
}

proc describe {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] } else { incr loads }
  }
  return [list $drivers $loads]
}

# A name kept at two levels of hierarchy comes out as two nets joined by a buffer. The one with loads is the
# respin net, and the other must hang off it with no loads of its own.
set failures 0
foreach name $respin_nets {
  if {![dict exists $found $name]} {
    puts "FAIL $name: no net of this name"
    incr failures
    continue
  }
  set main {}
  foreach net [dict get $found $name] {
    lassign [describe $net] drivers loads
    if {$loads > 0 || [llength [dict get $found $name]] == 1} {
      lappend main $net
    } else {
      puts "note $name: [$net getName] is a loadless alias driven by [join $drivers {, }]"
    }
  }
  if {[llength $main] != 1} {
    puts "FAIL $name: [llength $main] nets with loads ([join [lmap net $main {$net getName}] {, }])"
    incr failures
    continue
  }
  set net [lindex $main 0]
  lassign [describe $net] drivers loads
  set status "ok  "
  if {[llength $drivers] != 1} {
    set status FAIL
  } elseif {$loads == 0 && $name ni $respin_nets_unused_in_a0} {
    set status FAIL
  }
  if {$status eq "FAIL"} { incr failures }
  puts "$status [$net getName]: [llength $drivers] driver ([join $drivers {, }]), $loads loads, dont_touch [$net isDoNotTouch]"
}

if {$failures} {
  puts "respin nets: $failures of [llength $respin_nets] failed"
  exit 1
}
puts "respin nets: all [llength $respin_nets] single-driver"
