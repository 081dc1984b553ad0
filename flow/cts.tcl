source flow/common.tcl
source flow/tile_clock.tcl
tile_liberty
read_db $::env(TILE_BUILD)/3_2_dplace.odb
tile_timing_setup
read_sdc $::env(TILE_SDC_FUNC)
set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
  -clock $::env(TILE_MIN_CLOCK_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)

# The platform's clock wire (51 ohm/um) is far more resistive than M5 (19 ohm/um), where the router puts the
# tree's long wires. The estimate on M5 keeps the builder from adding buffers for resistance that isn't there.
set_wire_rc -clock -layer $::env(TILE_CTS_WIRE_LAYER)

# clock tree, LVT only
# The builder balances its branches with dummy loads, which it takes from any inverter that is not barred.
set_dont_use $::env(TILE_DONT_USE)
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -root_buf $::env(TILE_CTS_ROOT_BUFFER) -buf_list $::env(TILE_CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(TILE_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(TILE_CTS_BUFFER_DISTANCE) -repair_clock_nets

# legal places for the tree's buffers
detailed_placement
global_connect
check_placement -verbose

write_db $::env(TILE_BUILD)/4_1_cts.odb

# insertion delay and skew with the budgets that follow the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FUNC)
tile_clock_write [tile_clock_insertion] $::env(TILE_BUILD)/reports/4_1_cts.clock.txt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
