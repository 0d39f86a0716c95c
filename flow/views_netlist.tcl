# Netlist of the final database

read_db $::env(VIEWS_SOURCE)/6_final.odb
write_verilog $::env(VIEWS_DIR)/waxwing.v
