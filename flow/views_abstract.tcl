# LEF abstract of the final database
# The obstructions below are made in this session only and never written back to the database.

read_db $::env(VIEWS_SOURCE)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Keep-out
# Its M1 to M3 blockages keep the block's own router out. The chip's monitor uses those layers there, so the
# abstract must leave them open.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M1 M2 M3}} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $keepout]} { error "no M1 to M3 blockage of the keep-out in the database" }
lassign $keepout keepout_x keepout_y keepout_right keepout_top
if {$keepout_right != [$die xMax] || $keepout_top != [$die yMax]} { error "keep-out is not at the die's north-east corner" }

# Signal layers covered whole
# The chip must route nothing over the block, whose wires on M4 to M7 leave gaps that a router would use.
# M8 and M9 keep their own shapes, so that the supply straps stay open for the chip's grid.
foreach name {M1 M2 M3} {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $keepout_x [$die yMax]
  odb::dbObstruction_create $block $layer $keepout_x [$die yMin] [$die xMax] $keepout_y
}
foreach name {M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef $::env(VIEWS_DIR)/waxwing.lef
