# Filler cells and the final database, DEF and netlist

source flow/setup.tcl

read_db $build/5_3_eco.odb

# Fill every row gap. Decap cells stay out, because a cell added after routing can break spacing to wires.
# A gap beside an SLVT cell needs an SLVT filler (DPL-0050 otherwise), so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

file mkdir $build/final
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog $build/final/6_final.v
