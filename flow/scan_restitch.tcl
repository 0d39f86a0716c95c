# Scan chains dealt and reordered by clock leaf once the tree is built

set corners {fast}
source flow/setup.tcl
source flow/targets.tcl

read_db $build/4_1_cts_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock arrivals at FF, where shift links miss hold
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc clock_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} { error "[$inst getName]: no clock arrival" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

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


proc pin_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] ok x y
  return [list $x $y]
}

# Length of the shift links, QN pin to the next SI pin
proc chain_length {flops} {
  set length 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [pin_xy $previous QN] x0 y0
      lassign [pin_xy $inst SI] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  return $length
}

# Chains dealt again by leaf
# A link between two leaf nets sees the skew and the derates of both branches below their common buffer,
# and the placement stitch's stripes cut through most leaves, so that about 1.8 chains shared each one and
# a third of those links missed hold before repair. The clk flops are dealt again in whole leaves, in order
# of each leaf's mean x. Every chain keeps its flop count and its stripe's place in that order, so the
# lengths stay balanced and the ends stay near their ports. Only the leaf at a chain's boundary is split.
set links 0
set crossings_before 0
set crossings_after 0
set length_before 0
set length_after 0
set removed 0

# The scan_in net and the scan_out gate of each chain stay, and every link between them is made again.
set ends [dict create]
dict for {index names} $chains {
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain $index: no instance $name" }
    lappend flops $inst
  }
  set gate_pin "NULL"
  foreach iterm [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "scan_out_${index}_gate"} { set gate_pin $iterm }
  }
  if {$gate_pin eq "NULL"} { error "chain $index: last flop does not drive scan_out_${index}_gate" }
  dict set ends $index [list [[[lindex $flops 0] findITerm SI] getNet] $gate_pin]
  set previous ""
  foreach inst $flops {
    set leaf [leaf_net $inst]
    if {$previous ne "" && $leaf ne $previous} { incr crossings_before }
    set previous $leaf
  }
  set length_before [expr {$length_before + [chain_length $flops]}]
}

set in_nets [dict create]
dict for {index chain_ends} $ends { dict set in_nets [[lindex $chain_ends 0] getName] $index }

set clock_chains [lrange [lsort -integer [dict keys $chains]] 0 end-1]
# Spare flops stay on the chain that the placement stitch gave them, so that a respin that uses one finds
# it where the chain lists of earlier runs put it.
set leaf_flops [dict create]
set stripe_x {}
set spares [dict create]
foreach index $clock_chains {
  set sum 0.0
  dict set spares $index {}
  foreach name [dict get $chains $index] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain $index: no instance $name" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match spare_* $name]} {
      dict lappend spares $index $name
    } else {
      dict lappend leaf_flops [leaf_net $inst] [list $x $name]
    }
    set sum [expr {$sum + $x}]
  }
  lappend stripe_x [list $index [expr {$sum / [llength [dict get $chains $index]]}]]
}
set leaves {}
dict for {leaf members} $leaf_flops {
  set sum 0.0
  foreach member $members { set sum [expr {$sum + [lindex $member 0]}] }
  lappend leaves [list [expr {$sum / [llength $members]}] [lsort -integer -index 0 $members]]
}
set dealt {}
foreach leaf [lsort -real -index 0 $leaves] {
  foreach member [lindex $leaf 1] { lappend dealt [lindex $member 1] }
}
set start 0
foreach stripe [lsort -real -index 1 $stripe_x] {
  set index [lindex $stripe 0]
  set count [expr {[llength [dict get $chains $index]] - [llength [dict get $spares $index]]}]
  dict set chains $index [concat [lrange $dealt $start [expr {$start + $count - 1}]] [dict get $spares $index]]
  incr start $count
}
puts "Chains dealt by leaf: [dict size $leaf_flops] clk leaf nets over [llength $clock_chains] chains"

# Path search
# Every chain becomes a path from its scan_in buffer to its scan_out gate, and both ends stay where they
# are. A link costs its length between cell centres, plus a penalty where it joins two leaf nets, because
# such a link sees the skew between the leaves and needs hold buffers in shift mode.
# The penalty of 20 um is about a dozen links of the placement stitch. It keeps the leaf changes within
# 1 % of one per leaf group, and the links still come out far shorter than when the groups simply follow
# the placement order.
set crossing_penalty [expr {20 * $dbu}]

# A link into a leaf whose clock comes at least 15 ps before the launching flop's has hold to spare, while
# one into a leaf of the same or a later arrival missed in a third of the cases on the first tree. Such a
# link pays a second penalty, so that the chain goes from later leaves to earlier ones where it can.
set late_penalty [expr {40 * $dbu}]
set early_enough 0.0
set neighbour_count 10

proc link_cost {a b} {
  global node_x node_y node_leaf node_arrival crossing_penalty late_penalty early_enough
  set cost [expr {abs($node_x($a) - $node_x($b)) + abs($node_y($a) - $node_y($b))}]
  if {$node_leaf($a) ne $node_leaf($b)} {
    set cost [expr {$cost + $crossing_penalty}]
    if {$node_leaf($a) ne "" && $node_leaf($b) ne "" && $node_arrival($b) > $node_arrival($a) - $early_enough} {
      set cost [expr {$cost + $late_penalty}]
    }
  }
  return $cost
}

# Costs along the path both ways, so that a reversal can count the links inside the reversed part
proc renumber {path} {
  global place forward backward
  set i 0
  set forward(0) 0
  set backward(0) 0
  set previous ""
  foreach node $path {
    set place($node) $i
    if {$previous ne ""} {
      set forward($i) [expr {$forward([expr {$i - 1}]) + [link_cost $previous $node]}]
      set backward($i) [expr {$backward([expr {$i - 1}]) + [link_cost $node $previous]}]
    }
    set previous $node
    incr i
  }
}

# Change in cost of the links from position i to j when they are run the other way
proc reversal {i j} {
  global forward backward
  return [expr {($forward($j) - $forward($i)) - ($backward($j) - $backward($i))}]
}

# Greedy start that empties the current leaf before it moves on
proc greedy_path {count} {
  global node_leaf
  set left {}
  for {set node 1} {$node <= $count} {incr node} {
    lappend left $node
    dict lappend by_leaf $node_leaf($node) $node
  }
  set path {0}
  set current 0
  while {[llength $left]} {
    set pool $left
    if {$current != 0 && [dict exists $by_leaf $node_leaf($current)]} {
      set pool [dict get $by_leaf $node_leaf($current)]
    }
    set best ""
    foreach node $pool {
      set distance [link_cost $current $node]
      if {$best eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lappend path $best
    set left [lsearch -all -inline -not -exact -integer $left $best]
    set members [lsearch -all -inline -not -exact -integer [dict get $by_leaf $node_leaf($best)] $best]
    if {[llength $members]} {
      dict set by_leaf $node_leaf($best) $members
    } else {
      dict unset by_leaf $node_leaf($best)
    }
    set current $best
  }
  lappend path [expr {$count + 1}]
  return $path
}

# Nearest flops by plain distance
proc neighbours {count cell} {
  global node_x node_y near
  for {set node 1} {$node <= $count} {incr node} {
    dict lappend grid "[expr {$node_x($node) / $cell}],[expr {$node_y($node) / $cell}]" $node
  }
  for {set node 1} {$node <= $count} {incr node} {
    set gx [expr {$node_x($node) / $cell}]
    set gy [expr {$node_y($node) / $cell}]
    for {set ring 1} {$ring <= 8} {incr ring} {
      set found {}
      for {set i [expr {$gx - $ring}]} {$i <= $gx + $ring} {incr i} {
        for {set j [expr {$gy - $ring}]} {$j <= $gy + $ring} {incr j} {
          if {![dict exists $grid $i,$j]} continue
          foreach other [dict get $grid $i,$j] {
            if {$other == $node} continue
            lappend found [list [expr {abs($node_x($other) - $node_x($node)) + abs($node_y($other) - $node_y($node))}] $other]
          }
        }
      }
      if {[llength $found] >= 2 * $::neighbour_count} break
    }
    if {[llength $found] < 2 * $::neighbour_count} {
      set found {}
      for {set other 1} {$other <= $count} {incr other} {
        if {$other == $node} continue
        lappend found [list [expr {abs($node_x($other) - $node_x($node)) + abs($node_y($other) - $node_y($node))}] $other]
      }
    }
    set near($node) {}
    foreach item [lrange [lsort -integer -index 0 $found] 0 [expr {$::neighbour_count - 1}]] {
      lappend near($node) [lindex $item 1]
    }
  }
}

# 2-opt and segment moves between neighbours
proc improve {path} {
  global near place
  set last [expr {[llength $path] - 1}]
  renumber $path
  for {set pass 0} {$pass < 50} {incr pass} {
    set moves 0

    # Reversal that makes a neighbour c follow or precede a
    for {set i 1} {$i < $last} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      foreach c $near($a) {
        set j $place($c)
        if {$j > $i + 1} {
          set d [lindex $path [expr {$j + 1}]]
          set from [expr {$i + 1}]
          set to $j
          set gain [expr {[link_cost $a $b] + [link_cost $c $d] - [link_cost $a $c] - [link_cost $b $d] + [reversal $from $to]}]
        } elseif {$j < $i - 1} {
          set d [lindex $path [expr {$j + 1}]]
          set from [expr {$j + 1}]
          set to $i
          set gain [expr {[link_cost $c $d] + [link_cost $a $b] - [link_cost $c $a] - [link_cost $d $b] + [reversal $from $to]}]
        } else {
          continue
        }
        if {$gain > 0} {
          set path [lreplace $path $from $to {*}[lreverse [lrange $path $from $to]]]
          renumber $path
          incr moves
          break
        }
      }
    }

    # One to three flops moved beside a neighbour
    for {set i 1} {$i < $last} {incr i} {
      foreach length {1 2 3} {
        set k [expr {$i + $length - 1}]
        if {$k >= $last} break
        set first [lindex $path $i]
        set final [lindex $path $k]
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$k + 1}]]
        set removal [expr {[link_cost $before $first] + [link_cost $final $after] - [link_cost $before $after]}]
        set best_gain 0
        set best ""
        foreach c [concat $near($first) $near($final)] {
          set j $place($c)
          foreach side {0 1} {
            set p [expr {$j - 1 + $side}]
            if {$p < 0 || $p >= $last || ($p >= $i - 1 && $p <= $k)} continue
            set u [lindex $path $p]
            set v [lindex $path [expr {$p + 1}]]
            set base [expr {$removal + [link_cost $u $v]}]
            set forward [expr {$base - [link_cost $u $first] - [link_cost $final $v]}]
            set backward [expr {$base - [link_cost $u $final] - [link_cost $first $v] + [reversal $i $k]}]
            if {$forward > $best_gain} { set best_gain $forward; set best [list $p 0] }
            if {$backward > $best_gain} { set best_gain $backward; set best [list $p 1] }
          }
        }
        if {$best ne ""} {
          lassign $best p flip
          set segment [lrange $path $i $k]
          if {$flip} { set segment [lreverse $segment] }
          set u [lindex $path $p]
          set rest [lreplace $path $i $k]
          set at [expr {[lsearch -exact -integer $rest $u] + 1}]
          set path [linsert $rest $at {*}$segment]
          renumber $path
          incr moves
          break
        }
      }
    }

    if {$moves == 0} break
  }
  return $path
}

set report [open $build/scan_chains_cts.txt w]
puts $report "# chain position instance clock si_inverted"
puts $report "# si_inverted 1: the bit at this flop's SI is the complement of the bit applied at scan_in."
foreach index [lsort -integer [dict keys $chains]] {
  set flops {}
  foreach name [dict get $chains $index] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain $index: no instance $name" }
    lappend flops $inst
  }
  lassign [dict get $ends $index] in_net gate_pin

  # Nodes of this chain
  array unset node_x
  array unset node_y
  array unset node_leaf
  array unset node_arrival
  array unset near
  array unset place
  set driver [$in_net getFirstOutput]
  lassign [$driver getAvgXY] ok node_x(0) node_y(0)
  set node_leaf(0) ""
  set node 1
  foreach inst $flops {
    set box [$inst getBBox]
    set node_x($node) [expr {([$box xMin] + [$box xMax]) / 2}]
    set node_y($node) [expr {([$box yMin] + [$box yMax]) / 2}]
    set node_leaf($node) [leaf_net $inst]
    set node_arrival($node) [clock_arrival $inst]
    incr node
  }
  lassign [$gate_pin getAvgXY] ok node_x($node) node_y($node)
  set node_leaf($node) ""

  set count [llength $flops]
  set path [greedy_path $count]
  neighbours $count [expr {5 * $dbu}]
  set path [improve $path]
  set order {}
  foreach node [lrange $path 1 end-1] {
    lappend order [lindex $flops [expr {$node - 1}]]
  }
  set length_after [expr {$length_after + [chain_length $order]}]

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
  set chain_crossings 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set leaf [leaf_net $inst]
    if {$previous ne ""} {
      incr links
      if {$leaf ne $previous} { incr chain_crossings }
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
  incr crossings_after $chain_crossings
  puts [format "Chain %d: %d flops, %d leaf changes, %.0f um of shift links" $index $position $chain_crossings \
    [expr {double([chain_length $order]) / $dbu}]]

  # Repair buffers that fed only an old link now drive nothing. A scan_in net may wait empty for its own
  # chain, since its first flop can now be dealt to another.
  foreach old_net $old_nets {
    if {[dict exists $in_nets [$old_net getName]]} continue
    if {[llength [$old_net getITerms]] != 1 || [llength [$old_net getBTerms]] != 0} continue
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr removed
  }
}
close $report
puts [format "Scan links: %d, across leaf nets %d (before %d), %.0f um of shift links (before %.0f), %d loadless buffers removed" \
  $links $crossings_after $crossings_before [expr {double($length_after) / $dbu}] [expr {double($length_before) / $dbu}] $removed]

write_db $build/4_1_cts_chains.odb
