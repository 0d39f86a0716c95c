# Outline, macros, keep-out, pins and taps

source flow/setup.tcl
source flow/targets.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $build/synth/1_synth.v
link_design waxwing
read_sdc constraints/func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[lindex [[$block getDb] getLibs] 0] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set macro [[$block getDb] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {ceil(($macro_rows * $macro_height + $south_strip) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / ($site_width * 4)) * $site_width * 4}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The margin keeps the edge pins clear of the outer rows.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Macro columns
# Both columns sit back to back with their pins facing outwards, flush with the north edge. The west
# column's edge at 68% of the core width leaves the west region room for the order control beside the S stage,
# with which it exchanges signals in the same cycle, while only the registered acknowledgments come from the east.
set west_x [expr {$core_x0 + round($west_column_fraction * ($core_x1 - $core_x0) / $site_width) * $site_width}]
set east_x [expr {$west_x + $macro_width}]
set placed 0
foreach inst $macros {
  if {![regexp {(data_slice|header)_(\d+)} [$inst getName] -> kind number]} {
    error "macro [$inst getName] has no slice or header number in its name"
  }
  set key ${kind}_$number
  set row [lsearch $west_column $key]
  set x $west_x
  set orient R0
  if {$row < 0} {
    set row [lsearch $east_column $key]
    set x $east_x
    set orient MY
  }
  if {$row < 0} {
    error "macro [$inst getName] belongs to neither column"
  }
  set y [expr {$core_y1 - ($row + 1) * $macro_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr placed
}
puts "Placed $placed macros, west column at x = $west_x um"

# Keep-out
# Rows under the monitor are cut here, before taps and the grid, so that no endcap, filler or rail lands there.
lassign $keepout_size keepout_width keepout_height
set keepout_x0 [expr {$die_x1 - $keepout_width}]
set keepout_y0 [expr {$die_y1 - $keepout_height}]
set keepout_x0_dbu [expr {round($keepout_x0 * $dbu)}]
set keepout_y0_dbu [expr {round($keepout_y0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0_dbu || [$box xMax] <= $keepout_x0_dbu} continue
  set name [$row getName]
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x0_dbu - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
odb::dbBlockage_create $block $keepout_x0_dbu $keepout_y0_dbu [$die xMax] [$die yMax]
set technology [[$block getDb] getTech]
foreach layer_name $keepout_blocked_layers {
  odb::dbObstruction_create $block [$technology findLayer $layer_name] \
    $keepout_x0_dbu $keepout_y0_dbu [$die xMax] [$die yMax]
}
puts [format "Keep-out: x %.2f to %.2f, y %.2f to %.2f um" $keepout_x0 $die_x1 $keepout_y0 $die_y1]

# Pins
# Every pin is put on its own track. The data bits run in slice order from north to south, so each
# slice meets its macro row, and consecutive pins alternate between the edge's two layers.
proc tracks {layer_name axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[$block getDb] getTech] findLayer $layer_name]]
  return [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
}

proc place_row {names layers edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set axis [expr {$edge eq "south" ? "x" : "y"}]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / double($count)}]
  set die [$block getDieArea]
  foreach layer_name $layers {
    set grid($layer_name) [lsort -integer -unique [tracks $layer_name $axis]]
    set used($layer_name) {}
  }
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set want [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set best ""
    foreach position $grid($layer_name) {
      if {[dict exists $used($layer_name) $position]} continue
      if {$best eq "" || abs($position - $want) < abs($best - $want)} {
        set best $position
      }
      if {$position > $want} break
    }
    dict set used($layer_name) $best 1
    set width [expr {[[[[$block getDb] getTech] findLayer $layer_name] getWidth] / double($dbu)}]
    set length 0.2
    set coordinate [expr {$best / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $coordinate]; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $coordinate]; set size [list $length $width] }
      south { set location [list $coordinate [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# West edge: slices 0 to 3 with their east partners 4 to 7 in the macro rows, headers in the last row
set west_layers [dict get $pin_layers west]
for {set row 0} {$row < 4} {incr row} {
  set top [expr {$core_y1 - $row * $macro_height}]
  set names {}
  foreach slice [list $row [expr {$row + 4}]] {
    lappend names {*}[bus req_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
  }
  foreach slice [list $row [expr {$row + 4}]] {
    lappend names {*}[bus rsp_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
  }
  place_row [lreverse $names] $west_layers west [expr {$top - $macro_height}] $top
}
set names [concat [bus req_header 0 95] req_valid req_ready [bus rsp_header 0 95] rsp_valid rsp_ready]
place_row [lreverse $names] $west_layers west [expr {$core_y0 + $margin}] [expr {$core_y1 - 4 * $macro_height}]

# East edge: the same order, kept clear of the keep-out
set names {}
for {set row 0} {$row < 4} {incr row} {
  foreach slice [list $row [expr {$row + 4}]] {
    lappend names {*}[bus egr_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
  }
}
lappend names {*}[bus egr_header 0 95] egr_valid egr_ready ack_valid {*}[bus ack_data 0 31]
place_row [lreverse $names] [dict get $pin_layers east] east [expr {$core_y0 + $margin}] [expr {$keepout_y0 - 1.0}]

# South edge, centre: scan in, AXI4-Lite, clocks and resets, scan controls and scan out
# Sorted by name: get_ports returns object handles, whose order follows their memory addresses
set axi_names {}
foreach port [get_ports s_axi_*] {
  lappend axi_names [get_full_name $port]
}
set axi_names [lsort -dictionary $axi_names]
set names [concat [bus scan_in 0 15] $axi_names clk axi_clk rst_n axi_rst_n scan_enable scan_mode [bus scan_out 0 15]]
set centre [expr {($core_x0 + $core_x1) / 2}]
set span [expr {[llength $names] * 0.2}]
place_row $names [dict get $pin_layers south] south [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "Pin [$term getName] was not placed"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins have no place"
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

write_db $build/2_1_floorplan.odb
