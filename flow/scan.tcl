# Scan flop replacement
# scan_replace crashes on this kit, so each DFFHQN flop is rebuilt here as its SDFH twin, which has the
# same QN output. Chains are stitched after global placement, so SI stays open until then.

source flow/setup.tcl
source flow/targets.tcl

read_db $build/2_1_floorplan.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [$block getDb]

# Reset synchronizers
# Their two stages are found from the reset pins through any buffers and inverters, and stay plain flops.
proc buffer_like {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc flops_behind {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^DFF} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$iterm getInst]
        } elseif {[buffer_like $master]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set synchronizer_flops {}
foreach pin {rst_n axi_rst_n} {
  set first [flops_behind [[$block findBTerm $pin] getNet]]
  if {[llength $first] != 1} {
    error "$pin reaches [llength $first] flops directly, expected the first stage of one synchronizer"
  }
  set second [flops_behind [[[lindex $first 0] findITerm QN] getNet]]
  if {[llength $second] != 1} {
    error "the first stage behind $pin feeds [llength $second] flops, expected one second stage"
  }
  lappend synchronizer_flops [lindex $first 0] [lindex $second 0]
  puts "Synchronizer of $pin: [[lindex $first 0] getName], [[lindex $second 0] getName]"
}

# Swap
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
  if {$inst in $synchronizer_flops} {
    lappend plain [$inst getName]
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped, [llength $plain] kept plain ([join $plain {, }])"

# Every other sequential cell must be a scan flop by now.
set left 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $name] && ![regexp {^SDF} $name] && [$inst getName] ni $plain} {
    puts "Not a scan flop: [$inst getName] ($name)"
    incr left
  }
}
if {$left} {
  error "$left flops have no scan twin"
}

write_db $build/2_2_scan.odb
