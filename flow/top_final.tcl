source flow/top_corners.tcl
source flow/top_checks.tcl
read_db $::env(TOP_BUILD)/6_3_fill.odb
top_parasitics_setup
set build $::env(TOP_BUILD)

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
# fillers carry no signal and stay out of the netlist
write_verilog -remove_cells {FILLER*} $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef

# picture of the routed top, supply straps and fill hidden
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/wge_top_routed.png} message]} {
  puts "final picture: $message"
}

# The kit has one set of extraction rules, so one SPEF serves both corners; each corner gets its own copy.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $build/6_final.ss.spef
file copy -force $build/6_final.ss.spef $build/6_final.ff.spef
puts "final written: 6_final.odb, .def, .v, .lef, .ss.spef, .ff.spef"
