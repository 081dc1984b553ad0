source flow/common.tcl
read_db $::env(TILE_BUILD)/5_1_grt.odb

# The thread count is fixed by common.tcl, so the router's result repeats.
detailed_route -output_drc $::env(TILE_BUILD)/reports/5_2_route_drc.rpt \
  -droute_end_iter $::env(TILE_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(TILE_BUILD)/reports/5_2_antennas.txt

# every net routed, no marker left
if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}
set markers 0
if {[file exists $::env(TILE_BUILD)/reports/5_2_route_drc.rpt]} {
  set channel [open $::env(TILE_BUILD)/reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "detail_route: $markers violations"

write_db $::env(TILE_BUILD)/5_2_route.odb
if {$markers > 0} {
  error "detail_route: $markers violations remain"
}
