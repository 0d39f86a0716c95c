# Parasitics of a routed database for the ECO stage
# Extraction drops the router's patch wires from the database in memory, so it runs in a session of its
# own that writes nothing but the SPEF.

source flow/setup.tcl

file delete -force $::env(SPEF)
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

# RCX only warns when it finds no wires, so an empty result stops the stage here.
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "no parasitics written to $::env(SPEF)"
}
