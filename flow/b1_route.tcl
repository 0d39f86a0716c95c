# Route of B1's changed nets in a scratch design where every other net is special wiring

source flow/setup.tcl
source flow/targets.tcl

set step $::env(ECO_ROUTE_STEP)
set work $build/b1_route
file mkdir $work
set route_in $build/5_3_eco_unrouted.odb

proc nets_to_route {block} {
  set result {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend result $net
    }
  }
  return $result
}

# Raw wire data and special boxes of a net, to compare two databases of the same lineage
proc net_wiring {net} {
  set result {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend result [$wire getOpcode $index] [$wire getData $index]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend result [box_text $box]
    }
  }
  return $result
}

proc box_text {box} {
  if {![$box isVia]} {
    return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    # A special box names its block via with getBlockVia, a wire shape with getVia.
    set via [expr {[string match *dbShape $box] ? [$box getVia] : [$box getBlockVia]}]
  }
  return "[$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Shapes of a regular wire as the database draws them. The path iterator gives segments and vias but no
# patches, so each patch takes its point and layer from the decoder and its offsets from the raw data.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      lappend shapes [box_text [$shape cget -shape]]
    }
  }

  set offsets {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patch 0
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        4 { set point [$decoder getPoint] }
        5 { set point [lrange [$decoder getPoint_ext] 0 1] }
        8 {
          lassign $point x y
          lassign [lindex $offsets $patch] x1 y1 x2 y2
          lappend shapes "[[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
          incr patch
        }
      }
    }
  }
  return [lsort $shapes]
}

proc swire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend shapes [box_text $box]
    }
  }
  return [lsort $shapes]
}

switch $step {
  export {
    read_db $route_in
    set block [ord::get_db_block]

    # Nets to route, and the guides of every net
    set nets [nets_to_route $block]
    set names [open $work/nets.txt w]
    foreach net $nets {
      puts $names [$net getName]
    }
    close $names
    write_guides $work/all_guides.txt
    puts "ECO route: [llength $nets] nets to route"

    # Wire widths, spacings and via shapes for the DEF script
    set layers [open $work/layers.txt w]
    set tech [[ord::get_db] getTech]
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        puts $layers "layer [$layer getName] [$layer getWidth] [$layer getSpacing]"
      }
    }
    foreach via [concat [$tech getVias] [$block getVias]] {
      puts $layers "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
      foreach box [$via getBoxes] {
        puts $layers "viabox [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    close $layers

    write_def $work/eco.def
  }

  hold_check {
    # Each held net's special wiring against the wire it stands for in the ECO database
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_def $work/held.def
    set held_block [ord::get_db_block]
    set eco_db [odb::dbDatabase_create]
    odb::read_db $eco_db $route_in
    set eco_block [[$eco_db getChip] getBlock]

    set checked 0
    set shapes 0
    set differ {}
    foreach net [$eco_block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set held [$held_block findNet [$net getName]]
      if {$held eq "NULL"} {
        lappend differ [$net getName]
        continue
      }
      set expected [wire_shapes $wire]
      if {![$held isSpecial] || $expected ne [swire_shapes $held]} {
        lappend differ [$net getName]
      }
      incr checked
      incr shapes [llength $expected]
    }
    puts "hold check: $checked nets, $shapes shapes compared, [llength $differ] differ"
    if {[llength $differ]} {
      puts "hold check: FAIL [lrange $differ 0 9]"
      exit 1
    }
  }

  route {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_def $work/held.def
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    # The guides come from the ECO's incremental global route.
    read_guides $work/guides.txt
    detailed_route -output_drc $work/route_drc.rpt -verbose 1
    write_def $work/routed.def
  }

  splice {
    read_db $route_in
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set names [split [string trim [read [set file [open $work/nets.txt]]]] "\n"]
    close $file

    # Routed wires onto the changed nets
    set encoder [odb::dbWireEncoder]
    set file [open $work/wires.tcl]
    set wires [read $file]
    close $file
    set spliced {}
    foreach {name paths} $wires {
      set net [$block findNet $name]
      if {$net eq "NULL" || $name ni $names || [$net getWire] ne "NULL"} {
        puts "ECO route: $name is not an unrouted net to route"
        exit 1
      }
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      foreach path $paths {
        set items [lassign $path layer]
        $encoder newPath [$tech findLayer $layer] ROUTED
        foreach item $items {
          set values [lassign $item kind]
          switch $kind {
            p - e { $encoder addPoint {*}$values }
            r { $encoder addRect {*}$values }
            v {
              set via [$tech findVia $values]
              if {$via ne "NULL"} {
                $encoder addTechVia $via
              } else {
                $encoder addVia [$block findVia $values]
              }
            }
          }
        }
      }
      $encoder end
      lappend spliced $name
    }
    if {[llength $spliced] != [llength $names]} {
      puts "ECO route: [llength $spliced] of [llength $names] nets have wires"
      exit 1
    }
    puts "ECO route: [llength $spliced] nets spliced"
    write_db $work/spliced.odb
  }

  verify {
    read_db $work/spliced.odb
    set block [ord::get_db_block]
    set names [split [string trim [read [set file [open $work/nets.txt]]]] "\n"]
    close $file
    set eco_db [odb::dbDatabase_create]
    odb::read_db $eco_db $route_in
    set eco_block [[$eco_db getChip] getBlock]

    # Written database against the ECO database, net by net
    set changed 0
    set held 0
    set differ {}
    foreach net [$eco_block getNets] {
      set name [$net getName]
      set after [$block findNet $name]
      if {$after eq "NULL"} {
        lappend differ $name
      } elseif {$name in $names} {
        if {[$net getWire] ne "NULL" || [$after getWire] eq "NULL"} {
          lappend differ $name
        }
        incr changed
      } elseif {[net_wiring $net] ne [net_wiring $after]} {
        lappend differ $name
      } else {
        incr held
      }
    }
    set extra [expr {[llength [$block getNets]] - [llength [$eco_block getNets]]}]
    puts "ECO route: $held nets with the same wiring, $changed changed nets wired, [llength $differ] differ, $extra added"
    if {[llength $differ] || $extra != 0 || $changed != [llength $names]} {
      puts "ECO route: FAIL [lrange $differ 0 9]"
      exit 1
    }

    # Antennas of the changed nets
    set antennas 0
    foreach name $names {
      incr antennas [check_antennas -net $name]
    }
    puts "ECO route: antenna check of [llength $names] changed nets, $antennas with violations"
    write_def $work/eco_routed.def
    if {$antennas} {
      exit 1
    }
  }

  drc {
    # Router's rule check in a box around each changed net, counting the markers that name one
    read_db $work/spliced.odb
    set block [ord::get_db_block]
    set names [split [string trim [read [set file [open $work/nets.txt]]]] "\n"]
    close $file
    set reports $work/drc
    file mkdir $reports
    set margin 1000
    set markers [dict create]
    foreach name $names {
      set boxes [lmap iterm [[$block findNet $name] getITerms] {[$iterm getInst] getBBox}]
      set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      set report $reports/$name.rpt
      drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
        [expr {$y2 + $margin}]] -output_file $report

      # Each marker takes three lines: type, sources and box. Boxes overlap, so markers are kept by text.
      set file [open $report]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      if {$lines eq [list {}]} continue
      foreach {type sources box} $lines {
        if {![string match "violation type:*" $type] || ![string match "*bbox*" $box]} {
          puts "ECO route: unparsed marker in $report: $type"
          exit 1
        }
        set on 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
          if {[string range $source 4 end] in $names} {
            incr on
          }
        }
        dict set markers "[string trim $type] [string trim $sources] [string trim $box]" $on
      }
    }
    set touching [dict filter $markers value {[1-9]*}]
    dict for {marker on} $touching {
      puts "ECO route: marker $marker"
    }
    puts "ECO route: [dict size $markers] markers in the boxes of [llength $names] changed nets,\
      [dict size $touching] of them on a changed net"
    if {[dict size $touching]} {
      exit 1
    }
  }

  default {
    puts "ECO route: unknown step $step"
    exit 1
  }
}
