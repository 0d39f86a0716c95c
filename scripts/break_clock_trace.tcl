# A copy of a database for the clock check's port-register trace: two ports reach their registers through
# eight more buffers, inverters and delay cells, and two are cut from theirs.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Every cell on the port's net moves to a new net, and the port keeps the net alone.
proc detach {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  $net setDoNotTouch 0
  set inner [odb::dbNet_create $block [regsub -all {\W} $port _]_inner]
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
  }
  return [list $net $inner]
}

# Chained ports
set chain {BUFx2 INVx1 INVx1 HB4xp67 BUFx2 INVx1 INVx1 HB4xp67}
foreach port {req_data[0] egr_data[0]} {
  lassign [detach $port] net inner
  set anchor [[lindex [$inner getITerms] 0] getInst]
  lassign [$anchor getLocation] x y
  if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
    set from $net
    set to $inner
  } else {
    set from $inner
    set to $net
  }
  set previous $from
  set index 0
  foreach cell $chain {
    incr index
    set name [regsub -all {\W} $port _]_chain_$index
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set output [expr {$index == [llength $chain] ? $to : [odb::dbNet_create $block ${name}_out]}]
    [$inst findITerm Y] connect $output
    set previous $output
  }
  puts "put [llength $chain] cells between $port and its registers"
}

# Cut ports
foreach port {req_data[1] egr_data[1]} {
  detach $port
  puts "cut $port from its registers"
}

write_db $::env(OUT)
