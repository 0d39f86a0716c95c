# A copy of a database for the instance check's negative test: one cell flipped about its vertical axis
# and one moved east by one site

read_db $::env(DATABASE)
set block [ord::get_db_block]

# The first two logic cells by name whose names need no quoting
set picked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
  if {![regexp {^[A-Za-z0-9_.]+$} [$inst getName]]} continue
  lappend picked [$inst getName]
}
lassign [lsort -dictionary $picked] flipped moved

# Flip in place
# Turning a cell moves its outline about the origin, so its lower-left corner is put back.
set inst [$block findInst $flipped]
set status [$inst getPlacementStatus]
set before [$inst getOrient]
set after [dict get {R0 MY MY R0 MX R180 R180 MX} $before]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient $after
$inst setLocation $x $y
$inst setPlacementStatus $status
puts "flipped $flipped from $before to $after"

# Move
set site [[lindex [$block getRows] 0] getSite]
set inst [$block findInst $moved]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus $status
puts "moved $moved east by one site ([$site getWidth] units)"

write_db $::env(OUT)
