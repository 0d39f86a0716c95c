# A copy of the spliced B1 database for the route check's negative test: one held net loses its wire

read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(NETS)]
set changed [split [string trim [read $file]] "\n"]
close $file

foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getName] ni $changed} {
    puts "wire removed from [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_db $::env(OUTPUT)
