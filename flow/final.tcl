# Filler cells and the final database, DEF and netlist

source flow/setup.tcl

# ECO_DATABASE names the routed ECO database: A0's second ECO round, or B1's route by default.
read_db $build/[expr {[info exists ::env(ECO_DATABASE)] ? $::env(ECO_DATABASE) : "5_3_eco.odb"}]

# Fill every row gap. Decap cells stay out, because a cell added after routing can break spacing to wires.
# A gap beside an SLVT cell needs an SLVT filler (DPL-0050 otherwise), so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Supplies of dont_touch cells
# global_connect skips dont_touch instances (ODB-0383), which leaves the macro clock taps and delays
# without supply nets, so their flag is lifted for the connection only.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
puts "Supplies connected with [llength $held] dont_touch instances released"
check_placement -verbose

file mkdir $build/final
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog $build/final/6_final.v
