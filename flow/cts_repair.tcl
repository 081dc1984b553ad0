source flow/common.tcl
tile_liberty
read_db $::env(TILE_BUILD)/4_1_cts.odb
tile_timing_setup
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock $::env(TILE_MIN_CLOCK_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(TILE_CTS_WIRE_LAYER)

# budgets from the built tree
# The wires are estimated before the SDC is read, because at_mean_arrival picks its reference register by the
# propagated arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FUNC)
set_propagated_clock [all_clocks]

# slew, capacitance and fanout
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup at both corners, LVT first
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -skip_vt_swap
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(TILE_DONT_USE)
repair_timing -setup

# hold at both corners
# scan_en is released, so the scan paths from each flip-flop's neighbour in its chain are repaired as well. The
# margin covers the few ps by which flat timing of both levels reads a tile's hold worse than the tile alone.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

write_db $::env(TILE_BUILD)/4_2_cts_repair.odb

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
