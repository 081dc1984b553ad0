source flow/common.tcl
tile_liberty
read_db $::env(TILE_BUILD)/4_2_cts_repair.odb
tile_timing_setup
set routing_layers $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_routing_layers -signal $routing_layers -clock $::env(TILE_MIN_CLOCK_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $routing_layers $::env(TILE_ROUTE_ADJUSTMENT)

# Without -allow_congestion the router stops on any overflow that it can't resolve.
pin_access
global_route -congestion_report_file $::env(TILE_BUILD)/reports/5_1_congestion.rpt -verbose

# timing on the routes' parasitics
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FUNC)
set_propagated_clock [all_clocks]
puts [format "global route: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair what the routes have changed, hold below half its margin included, then route the moved nets again
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $::env(TILE_HOLD_MARGIN) / 2} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use *_ASAP7_75t_SL
  repair_timing -setup -skip_vt_swap
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::env(TILE_DONT_USE)
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $::env(TILE_BUILD)/reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts [format "global route after repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
    [sta::worst_slack -min]]
}
check_placement -verbose

# The kit's LEF has no antenna rules, so this must find nothing.
check_antennas -report_file $::env(TILE_BUILD)/reports/5_1_antennas.txt

write_db $::env(TILE_BUILD)/5_1_grt.odb
