# Scan chains stitched by location after global placement
# The axi_clk flops get the last chain to themselves, so that no chain changes clock. Every other scan
# flop, the spares included, is dealt over the remaining chains in vertical stripes of equal count. A chain
# climbs the west half of its stripe and comes down the east half, so both of its ends lie near the south
# edge where the scan ports are. SDFH has only QN, so the bit inverts at every link; the order and the
# inversions go to scan_chains.txt for the shift simulation.

source flow/setup.tcl
source flow/targets.tcl

read_db $build/3_2_spares.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [$block getDb]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band [expr {round(2.16 * $dbu)}]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set out_gate [$db findMaster AND2x2_ASAP7_75t_L]

# Test mode after its port buffer
# Each chain's last bit passes an AND with scan_mode on its way out. In functional mode the chain ends on
# whatever flop is nearest the edge, often one without reset, and scan_out would stay unknown after reset.
# insert_buffer appends a number to the buffer's name, so the buffer is found as the port's only load.
set scan_mode_loads [[[$block findBTerm scan_mode] getNet] getITerms]
if {[llength $scan_mode_loads] != 1} { error "scan_mode should have its port buffer as only load" }
set scan_mode_net [[[[lindex $scan_mode_loads 0] getInst] findITerm Y] getNet]

# Clock domain of a flop
# Before the tree a clock pin sees its port through clock gates and, at most, port buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set clk_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    clk     { lappend clk_flops $inst }
    axi_clk { lappend axi_flops $inst }
    default { error "scan flop [$inst getName] is clocked from '$source', neither clk nor axi_clk" }
  }
}
puts "Scan flops: [llength $clk_flops] on clk, [llength $axi_flops] on axi_clk"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a stripe
# Bands of eight rows are walked in a snake, north up the west half and south down the east half.
proc stripe_order {flops band} {
  set points {}
  foreach inst $flops {
    lappend points [list {*}[centre $inst] $inst]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 [expr {$half - 1}]]
  set east [lrange $points $half end]
  set order {}
  foreach {side direction} [list $west up $east down] {
    set bands {}
    foreach point $side {
      dict lappend bands [expr {[lindex $point 1] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$flip} { set row [lreverse $row] }
      foreach point $row { lappend order [lindex $point 2] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

set chains {}
set stripes [expr {$chain_count - 1}]
set sorted {}
foreach inst $clk_flops {
  lappend sorted [list [lindex [centre $inst] 0] $inst]
}
set sorted [lsort -integer -index 0 $sorted]
set total [llength $sorted]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set first [expr {$stripe * $total / $stripes}]
  set last [expr {($stripe + 1) * $total / $stripes - 1}]
  set members {}
  foreach item [lrange $sorted $first $last] { lappend members [lindex $item 1] }
  lappend chains [stripe_order $members $band]
}
lappend chains [stripe_order $axi_flops $band]

# Port buffers
# The input buffer sits at the scan_in pin. The output buffer sits at the chain's last flop, so that the
# functional net on its QN does not carry the long wire to the pin.
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set report [open $build/scan_chains.txt w]
puts $report "# chain position instance clock si_inverted"
puts $report "# si_inverted 1: the bit at this flop's SI is the complement of the bit applied at scan_in."
set index 0
foreach chain $chains {
  set clock [expr {$index == $chain_count - 1 ? "axi_clk" : "clk"}]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]

  # scan_in to the first SI
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${index}_buffer]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_chain_${index}_in]
  [$buffer findITerm Y] connect $net
  lassign [pin_centre $in_term] x y
  place_near $buffer $x [$core yMin]

  # Links
  set position 0
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { error "[$flop getName] SI is already connected" }
    $si connect $net
    puts $report "$index $position [$flop getName] $clock [expr {$position % 2}]"
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${index}_q$position]
      [$flop findITerm QN] connect $net
    }
    incr position
  }

  # Last QN to scan_out, replacing the RTL's tie
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^TIELO} [[$inst getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$inst getName], expected the RTL's tie"
    }
    odb::dbInst_destroy $inst
  }
  set gate [odb::dbInst_create $block $out_gate scan_out_${index}_gate]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode_net
  set net [odb::dbNet_create $block scan_chain_${index}_out]
  [$gate findITerm Y] connect $net
  set buffer [odb::dbInst_create $block $port_buffer scan_out_${index}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $chain end]] x y
  place_near $gate $x $y
  place_near $buffer $x $y

  puts $report "$index end scan_out\[$index\] $clock [expr {$position % 2}]"
  puts "Chain $index: $position flops on $clock"
  incr index
}
close $report

global_connect
write_db $build/3_3_scan_chains.odb
