# Scan chains reordered by clock leaf once the tree is built
# The chains keep their flops and ends from scan_stitch.tcl. Inside each chain, the flops of one leaf net
# become neighbours, and the leaf groups follow in the order in which the placement stitch visited them.
# Stitched by location alone, 11,903 of 16,043 links in run L2 joined flops on different leaves, and the
# hold repair in shift mode then took 6,153 buffers, most of them in the crowded west region.

source flow/setup.tcl

read_db $build/4_1_cts_tree.odb
set block [ord::get_db_block]

# Chains as stitched after placement
# Instance names hold brackets and backslashes, so the report's lines are split on white space and never
# read as Tcl lists.
set chains [dict create]
set placed [open $build/scan_chains.txt]
while {[gets $placed line] >= 0} {
  if {[string match #* $line]} continue
  lassign [regexp -all -inline {\S+} $line] index position name
  if {$position ne "end"} { dict lappend chains $index $name }
}
close $placed

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set report [open $build/scan_chains_cts.txt w]
puts $report "# chain position instance clock si_inverted"
puts $report "# si_inverted 1: the bit at this flop's SI is the complement of the bit applied at scan_in."
set links 0
set crossings_before 0
set crossings_after 0
set removed 0
foreach index [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $index]
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain $index: no instance $name" }
    lappend flops $inst
  }

  # Leaf groups, ordered by their mean position along the placed chain
  set groups [dict create]
  set sums [dict create]
  set position 0
  set previous ""
  foreach inst $flops {
    set leaf [leaf_net $inst]
    if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
    set previous $leaf
    dict lappend groups $leaf $inst
    dict incr sums $leaf $position
    incr position
  }
  set keyed {}
  dict for {leaf members} $groups {
    lappend keyed [list [expr {double([dict get $sums $leaf]) / [llength $members]}] $leaf]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order {*}[dict get $groups [lindex $item 1]]
  }

  # The scan_in net and the scan_out gate stay; every link between them is made again.
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  set gate_pin "NULL"
  foreach iterm [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "scan_out_${index}_gate"} { set gate_pin $iterm }
  }
  if {$gate_pin eq "NULL"} { error "chain $index: last flop does not drive scan_out_${index}_gate" }
  set old_nets {}
  foreach inst $flops {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  $gate_pin disconnect

  set clock [expr {$index == [dict size $chains] - 1 ? "axi_clk" : "clk"}]
  set net $in_net
  set previous ""
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set leaf [leaf_net $inst]
    if {$previous ne ""} {
      incr links
      if {$leaf ne $previous} { incr crossings_after }
    }
    set previous $leaf
    puts $report "$index $position [$inst getName] $clock [expr {$position % 2}]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${index}_r$position]
      [$inst findITerm QN] connect $net
    }
    incr position
  }
  $gate_pin connect $net
  puts $report "$index end scan_out\[$index\] $clock [expr {$position % 2}]"

  # Repair buffers that fed only an old link now drive nothing.
  foreach old_net $old_nets {
    if {[llength [$old_net getITerms]] != 1 || [llength [$old_net getBTerms]] != 0} continue
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
  }
}
close $report
puts "Scan links: $links, across leaf nets $crossings_after (before $crossings_before), $removed loadless buffers removed"

write_db $build/4_1_cts_chains.odb
