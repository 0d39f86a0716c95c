# Holds a placed or routed database to the floorplan, scan, spare and Vt targets in flow/targets.tcl.
# Chains count as stitched once a scan_in port reaches an SI pin.
# DATABASE and NETLIST pick the inputs; CHAINS=1 once scan chains are stitched.

source flow/targets.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/waxwing/3_place.odb"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/waxwing/synth/1_synth.v"}]
set chains_expected [expr {[info exists ::env(CHAINS)] && $::env(CHAINS)}]

read_db $database
set block [ord::get_db_block]
set db [$block getDb]
set technology [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization from the synthesized netlist
set masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    dict set masters [$master getName] [expr {[$master getWidth] * [$master getHeight]}]
  }
}
# Each module's cells are counted once and its instances then take its area, so a small kept module
# (waxwing_keep_net) counts as the buffer inside it.
set module_cells {}
set module ""
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
    set module $name
    dict set module_cells $module {}
    continue
  }
  if {[regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell] || [regexp {^\s*(\S+)\s+\S+\s*\(\s*\.} $line -> cell]} {
    if {$cell in {module input output wire inout}} continue
    dict lappend module_cells $module $cell
  }
}
close $file

proc module_area {name} {
  global masters module_cells unknown
  set area 0
  foreach cell [dict get $module_cells $name] {
    if {[dict exists $masters $cell]} {
      set area [expr {$area + [dict get $masters $cell]}]
    } elseif {[dict exists $module_cells $cell]} {
      set area [expr {$area + [module_area $cell]}]
    } else {
      incr unknown
    }
  }
  return $area
}
set unknown 0
set netlist_area [module_area waxwing]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$netlist_area / $core_area}]
result [expr {$unknown == 0}] "netlist cells all known to the kit ($unknown unknown)"
result [expr {abs($utilization - $target_utilization) <= 0.01}] \
  [format "starting utilization %.1f%% of a %s x %s um core (target %.0f%%)" [expr {100 * $utilization}] \
    [um [$core dx]] [um [$core dy]] [expr {100 * $target_utilization}]]

# Keep-out
lassign $keepout_size keepout_width keepout_height
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - round($keepout_width * $dbu)}] [expr {[$die yMax] - round($keepout_height * $dbu)}] \
  [$die xMax] [$die yMax]

proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

proc covers {box other} {
  return [expr {[$box xMin] <= [$other xMin] && [$box yMin] <= [$other yMin] && [$box xMax] >= [$other xMax] && [$box yMax] >= [$other yMax]}]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
}
result [expr {[llength $intruders] == 0}] "keep-out holds no cell ([llength $intruders] inside[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout]} { incr rows_inside }
}
result [expr {$rows_inside == 0}] "keep-out crosses no row ($rows_inside rows)"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] $keepout] && ![$blockage isSoft]} { set placement_blocked 1 }
}
result $placement_blocked "keep-out has a hard placement blockage"

foreach layer_name $keepout_blocked_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box $keepout]} { set blocked 1 }
  }
  result $blocked "keep-out blocked on $layer_name"
}

# Keep-out wiring
# Supply and signal wires alike, since the monitor needs M1 to M3 clear of any metal of ours.
set keepout_wires {}
foreach net [$block getNets] {
  set boxes {}
  if {[set wire [$net getWire]] ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {[$layer getName] ni $keepout_blocked_layers} continue
    if {$x0 < [$keepout xMax] && [$keepout xMin] < $x1 && $y0 < [$keepout yMax] && [$keepout yMin] < $y1} {
      lappend keepout_wires "[$net getName] ([$layer getName])"
      break
    }
  }
}
result [expr {[llength $keepout_wires] == 0}] \
  "keep-out holds no M1 to M3 wire ([llength $keepout_wires] nets[expr {[llength $keepout_wires] ? ": [lrange $keepout_wires 0 4]" : ""}])"

# Cells, Vt and utilization
# Taps and fillers are left out of the cell counts.
set cells 0
set slvt 0
set cell_area 0
set spare_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
result [expr {$cells > 0 && $slvt_share <= 35.0}] [format "SLVT share %.1f%% of %d cells (at most 35%%)" $slvt_share $cells]
puts [format "note  utilization %.1f%% (cells %.0f um2 and macros %.0f um2 over a %.0f um2 core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $dbu / $dbu}] \
  [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# Spares
# Distance runs centre to centre along rows and columns, as a route would, to the nearest group's tie-low.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_tielo$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set worst 0
set worst_inst ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach group $groups {
    set distance [expr {abs($x - [lindex $group 0]) + abs($y - [lindex $group 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_inst [$inst getName]
  }
}
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
result [expr {[llength $groups] > 0 && $spare_share >= 2.0}] \
  [format "spare area %.2f%% of cell area in %d groups (at least 2%%)" $spare_share [llength $groups]]
result [expr {[llength $groups] > 0 && $worst <= 25.0 * $dbu}] \
  [format "every cell within %.1f um of a spare group (at most 25, worst %s)" [expr {$worst / double($dbu)}] $worst_inst]

# Pins by edge
set misplaced {}
set unmatched {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set edge ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side; break }
    }
    if {$edge ne ""} break
  }
  if {$edge eq ""} {
    lappend unmatched $name
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set on_edge [switch $edge {
        west  { expr {[$box xMin] == [$die xMin]} }
        east  { expr {[$box xMax] == [$die xMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
      }]
      set along_keepout [expr {$edge eq "east" && [$box yMax] > [$keepout yMin]}]
      if {!$on_edge || $along_keepout || $layer_name ni [dict get $pin_layers $edge]} {
        lappend misplaced "$name ($layer_name at [um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
result [expr {[llength $unmatched] == 0}] "every signal pin belongs to an edge group ([llength $unmatched] without: [lrange $unmatched 0 4])"
result [expr {[llength $misplaced] == 0}] "pins on their edges and layers, none along the keep-out ([llength $misplaced] off[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == [llength $west_column] + [llength $east_column]}] "[llength $macros] macros"
set grid [$technology getManufacturingGrid]
set column_x {}
set lowest [$core yMax]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {(data_slice|header)_(\d+)} $name -> kind number]} {
    result 0 "macro $name has a slice or header number"
    continue
  }
  set key ${kind}_$number
  if {[set row [lsearch $west_column $key]] >= 0} {
    set side west
    set orient R0
  } elseif {[set row [lsearch $east_column $key]] >= 0} {
    set side east
    set orient MY
  } else {
    result 0 "macro $name belongs to a column"
    continue
  }
  set macro_height [[$inst getMaster] getHeight]
  set expected_top [expr {[$core yMax] - $row * $macro_height}]
  set good [expr {[$inst getOrient] eq $orient && abs([$box yMax] - $expected_top) <= 0.5 * $dbu
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  result $good "macro $key: $side column row $row, [$inst getOrient] (want $orient), top at [um [$box yMax]] um (want [um $expected_top]), [$inst getPlacementStatus]"
  dict lappend column_x $side [$box xMin]
  set lowest [expr {min($lowest, [$box yMin])}]
}
if {[dict exists $column_x west] && [dict exists $column_x east]} {
  set west_x [lsort -unique [dict get $column_x west]]
  set east_x [lsort -unique [dict get $column_x east]]
  set macro_width [[[lindex $macros 0] getMaster] getWidth]
  set fraction [expr {double([lindex $west_x 0] - [$core xMin]) / [$core dx]}]
  result [expr {[llength $west_x] == 1 && [llength $east_x] == 1 && $east_x == $west_x + $macro_width}] \
    "columns back to back (west x [lmap x $west_x {um $x}], east x [lmap x $east_x {um $x}])"
  result [expr {abs($fraction - $west_column_fraction) <= 0.03}] \
    [format "west column edge at %.1f%% of the core width (target %.0f%%)" [expr {100 * $fraction}] [expr {100 * $west_column_fraction}]]
}
set strip [expr {($lowest - [$core yMin]) / double($dbu)}]
result [expr {$strip >= $south_strip - 0.5}] [format "south strip free of macros %.1f um (target %.0f)" $strip $south_strip]

# Scan
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF} $name]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend plain [$inst getName]
  }
}
set clock_domains 2
result [expr {[llength $plain] == $non_scan_flops_per_domain * $clock_domains}] \
  "$scan scan flops, [llength $plain] plain flops (expected the [expr {$non_scan_flops_per_domain * $clock_domains}] synchronizer stages: [join $plain {, }])"

proc next_scan_flops {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set stitched 0
foreach term [$block getBTerms] {
  if {[string match scan_in* [$term getName]] && [$term getNet] ne "NULL" && [llength [next_scan_flops [$term getNet]]]} {
    incr stitched
  }
}
if {!$chains_expected && $stitched == 0} {
  puts "note  scan chains not stitched in this database, so chains were not checked"
} else {
  set on_chain 0
  set chain_count 0
  foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
    set net [$term getNet]
    set length 0
    set visited {}
    while {$net ne "NULL"} {
      set next [next_scan_flops $net]
      if {[llength $next] != 1} break
      set flop [lindex $next 0]
      if {[dict exists $visited [$flop getName]]} break
      dict set visited [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    # The last QN reaches its port through the scan_mode gate, the output buffer and any repair buffers.
    set ends_at_port 0
    set nets [expr {$net eq "NULL" ? {} : [list $net]}]
    for {set depth 0} {$depth < 6 && [llength $nets] && !$ends_at_port} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getBTerms] {
          if {[$other getName] eq "scan_out\[$index\]"} { set ends_at_port 1 }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|AND2)} [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      set nets $next
    }
    result [expr {$length > 0 && $ends_at_port}] "chain $index: $length flops, [expr {$ends_at_port ? "ends at" : "does not reach"}] scan_out\[$index\]"
    incr on_chain $length
    incr chain_count
  }
  result [expr {$on_chain == $scan}] "$on_chain of $scan scan flops on $chain_count chains"
}

# Routing layers
lassign $signal_layers low high
set low_level [[$technology findLayer $low] getRoutingLevel]
set high_level [[$technology findLayer $high] getRoutingLevel]
result [expr {$low_level >= 1 && $high_level <= 7}] "signal routing layers $low to $high, within M1 to M7"
result [expr {[$block getMinRoutingLayer] == $low_level && [$block getMaxRoutingLayer] == $high_level}] \
  "database routing range M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer]"
set high_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $high_level} { lappend high_pins [$term getName] }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $high_level} { incr high_wires; break }
  }
}
result [expr {[llength $high_pins] == 0 && $high_wires == 0}] "no signal pin or wire above $high ([llength $high_pins] pins, $high_wires nets)"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
