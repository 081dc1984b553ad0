source flow/common.tcl
tile_liberty
read_db $::env(TILE_BUILD)/5_3_fill.odb
tile_timing_setup

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(TILE_BUILD)/6_final.odb
write_def $::env(TILE_BUILD)/6_final.def
write_verilog $::env(TILE_BUILD)/6_final.v

# the kit's extraction rules have one corner, used for SS and FF alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TILE_RCX_RULES)
write_spef $::env(TILE_BUILD)/6_final.spef
