# Spare groups on a grid over the core, placed after global placement

source flow/setup.tcl
source flow/targets.tcl

read_db $build/3_1_global_place.odb
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [$block getDb]
set dbu [$block getDbUnitsPerMicron]

# Group contents
# The library has no MUX2, so AO22 stands in for it (a mux is an AO22 with one select inverted).
set spare_gates {
  NAND2x1 2  NOR2x1 2  AOI22x1 2  OAI22x1 2  XNOR2x1 2  AO22x1 2  INVx1 2
}
set spare_flops 4

set clock_net [[$block findBTerm clk] getNet]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set scan_enable_buffer [[lindex [[[$block findBTerm scan_enable] getNet] getITerms] 0] getInst]
set scan_enable_net [[$scan_enable_buffer findITerm Y] getNet]

# Free spots
# A grid point that falls on a macro or the keep-out moves sideways to the nearest row space beside it.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - 2 * $dbu}] [$box yMin] [expr {[$box xMax] + 2 * $dbu}] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] - 2 * $dbu}] [$box yMin] [$box xMax] [expr {[$box yMax]}]]
}

proc free_x {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [expr {($x - $x0) < ($x1 - $x) ? $x0 - 6000 : $x1 + 1000}]
    }
  }
  return $x
}

set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]

set groups 0
set spare_area 0
set untouchable {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * $step_y)}]
    set x [free_x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}] $y $blocked]
    set x [expr {max([$core xMin], min($x, [$core xMax] - 6000))}]
    set prefix spare_${column}_${row}

    set tie_low [odb::dbInst_create $block $tie_low_master ${prefix}_tielo]
    set tie_high [odb::dbInst_create $block $tie_high_master ${prefix}_tiehi]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    [$tie_low findITerm L] connect $low_net
    [$tie_high findITerm H] connect $high_net
    set members [list $tie_low $tie_high]

    foreach {cell count} $spare_gates {
      for {set n 0} {$n < $count} {incr n} {
        set gate [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_[string tolower $cell]_$n]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low_net }
        }
        lappend members $gate
      }
    }
    for {set n 0} {$n < $spare_flops} {incr n} {
      set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] ${prefix}_flop_$n]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm D] connect $low_net
      [$flop findITerm SE] connect $scan_enable_net
      lappend members $flop
    }

    # Two short rows around the grid point, legalized later with the rest
    set offset 0
    set line 0
    foreach inst $members {
      if {$offset > 6000} {
        set offset 0
        incr line
      }
      $inst setLocation [expr {$x + $offset}] [expr {$y + $line * 270}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      if {![regexp {_flop_} [$inst getName]]} {
        lappend untouchable $inst
      }
    }
    incr groups
  }
}

# Supplies go on before dont_touch, which global_connect would otherwise skip.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts [format "Spares: %d groups on a %.1f x %.1f um grid, %.1f um2" $groups \
  [expr {$step_x / double($dbu)}] [expr {$step_y / double($dbu)}] [expr {$spare_area / double($dbu * $dbu)}]]

write_db $build/3_2_spares.odb
