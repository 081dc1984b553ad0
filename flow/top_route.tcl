source flow/top_corners.tcl
source flow/top_checks.tcl
read_db $::env(TOP_BUILD)/6_1_grt.odb
top_parasitics_setup
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# the layers are those of set_routing_layers, M2 to M7
detailed_route -output_drc $reports/6_2_route.drc.rpt -droute_end_iter 64 -verbose 1

# Every marker in the router's report is a violation; the stage fails on any.
set violations 0
if {[file exists $reports/6_2_route.drc.rpt]} {
  set channel [open $reports/6_2_route.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route violations: $violations"

set length 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
  }
}
puts [format "route wire length %.0f um" [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]

if {$violations} {
  write_db $::env(TOP_BUILD)/6_2_route.failed.odb
  exit 1
}
write_db $::env(TOP_BUILD)/6_2_route.odb
