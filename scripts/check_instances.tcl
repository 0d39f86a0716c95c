# B1 against A0: every instance keeps its name, master, location and orientation
# A0_ODB and B1_ODB name the two final databases.

foreach variable {A0_ODB B1_ODB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "$variable does not name a database"
  }
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$path holds no block" }
  set block [$chip getBlock]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  puts "note  [$block getName]: [dict size $instances] instances in $path"
  return [list [$block getDbUnitsPerMicron] $instances]
}

lassign [load $::env(A0_ODB)] a0_units a0
lassign [load $::env(B1_ODB)] b1_units b1
if {$a0_units != $b1_units} { error "database units differ: $a0_units in A0, $b1_units in B1" }

proc microns {location} {
  global a0_units
  lassign $location x y
  return [format "(%.3f, %.3f)" [expr {double($x) / $a0_units}] [expr {double($y) / $a0_units}]]
}

# Differences by kind
set kinds {removed added master location orientation}
foreach kind $kinds { set count($kind) 0 }
set differences {}

foreach name [lsort -dictionary [dict keys $a0]] {
  lassign [dict get $a0 $name] master location orient
  if {![dict exists $b1 $name]} {
    incr count(removed)
    lappend differences "removed $name: $master in A0 only"
    continue
  }
  lassign [dict get $b1 $name] b1_master b1_location b1_orient
  if {$master ne $b1_master} {
    incr count(master)
    lappend differences "master $name: $master in A0, $b1_master in B1"
  }
  if {$location ne $b1_location} {
    incr count(location)
    lappend differences "location $name: [microns $location] um in A0, [microns $b1_location] um in B1"
  }
  if {$orient ne $b1_orient} {
    incr count(orientation)
    lappend differences "orientation $name: $orient in A0, $b1_orient in B1"
  }
}
foreach name [lsort -dictionary [dict keys $b1]] {
  if {[dict exists $a0 $name]} continue
  incr count(added)
  lappend differences "added $name: [lindex [dict get $b1 $name] 0] in B1 only"
}

# Report
set labels {
  removed "instances missing from B1"
  added "instances added in B1"
  master "instances with another master"
  location "instances moved"
  orientation "instances with another orientation"
}
set failures 0
foreach kind $kinds {
  if {$count($kind)} {
    puts "FAIL  [dict get $labels $kind]: $count($kind)"
    incr failures
  } else {
    puts "ok    [dict get $labels $kind]: 0"
  }
}
foreach line [lrange $differences 0 19] { puts "diff  $line" }
if {[llength $differences] > 20} { puts "note  [expr {[llength $differences] - 20}] more differences not shown" }

if {$failures} {
  puts "check_instances: $failures failed"
  exit 1
}
puts "check_instances: all passed"
