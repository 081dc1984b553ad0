source flow/top_corners.tcl
read_db $::env(TOP_BUILD)/$::env(TOP_ECO_IN).odb

# Extraction rewrites the wires that it measures and drops the router's patches, so it runs in a session of its own
# and the database is not written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/$::env(TOP_ECO_IN).spef
puts "extract written: $::env(TOP_ECO_IN).spef"
