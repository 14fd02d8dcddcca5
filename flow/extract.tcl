# Parasitic extraction of a routed database

source scripts/read_corner.tcl
read_corner ss
read_db $::env(ODB)

# Extract with the platform's layer resistances and OpenRCX rules
# The database is only read here. Extraction reorders the router's wires and
# drops its patches, so no database may be written after it in one session.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
