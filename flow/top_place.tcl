source flow/top_setup.tcl
source flow/top_checks.tcl
read_db $::env(TOP_BUILD)/2_floorplan.odb
if {[read_constraints $::env(TOP_SDC_FUNC)]} {
  exit 1
}
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]

# Synthesis buffers are dropped; repair_design buffers again from placed wires.
remove_buffers

global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# the ends' fences only guide global placement
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Scan chains 4 to 7 take the clk flip-flops along one west-to-east order, so each runs the length of the strip
# from its input at the west end to its output at the east end. Chain 8 takes the s_axi_aclk ones. Within a strip
# the flip-flops of one clock gate follow each other, and each such run goes whole to the chain that is shortest so
# far. In shift mode every gate is open, and a link between two gated branches needs hold cells for their skew:
# dealt one flip-flop at a time, 1,051 of the 1,505 hold cells in the activation ingress sat on scan inputs.
source flow/top_scan.tcl
set flops [dict create clk {} s_axi_aclk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_SCAN_CELL)} continue
  set root [clock_root $inst]
  if {![dict exists $flops $root]} {
    puts "scan: [$inst getName] is clocked from '$root'"
    exit 1
  }
  dict lappend flops $root $inst
}
set strip [expr {10 * [$block getDbUnitsPerMicron]}]
set chains [dict create 4 {} 5 {} 6 {} 7 {}]
foreach run [clock_runs [dict get $flops clk] $strip] {
  set shortest 4
  foreach chain {5 6 7} {
    if {[llength [dict get $chains $chain]] < [llength [dict get $chains $shortest]]} {
      set shortest $chain
    }
  }
  dict set chains $shortest [concat [dict get $chains $shortest] $run]
}
dict for {chain members} $chains {
  stitch $chain $members
}
stitch 8 [concat {*}[clock_runs [dict get $flops s_axi_aclk] $strip]]

# repair_design leaves a net under case analysis alone, so scan_en is released for the repair, which builds its
# buffer tree to every scan flip-flop, clock gate and tile, and held again for timing. The slew margin of 5% leaves
# room for the moves of detailed placement, which took one long scan net 1% over the limit without it. Long wires
# are buffered whatever their slew, because a later route may take another path than the one that was repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# port buffers
# Every signal port, scan_en included, gets a buffer beside its pin, so that the chip sees one known gate at each pin.
# They are not held with dont_touch, because repair_design then stops on the nets that they load (RSZ-3006); each
# later stage checks that they are still in place.
set cells [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(TOP_PORT_BUFFER) 0]
puts "place port buffers: [expr {[llength [$block getInsts]] - $cells}]"

repair_design -slew_margin 5 -max_wire_length $::env(TOP_MAX_WIRE_UM)
set_case_analysis 0 [get_ports scan_en]
global_connect

set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "place cells %d, cell area %.0f um2" $cells $area]
puts [format "place setup WNS %.1f ps, TNS %.1f ps (SS, placed wires)" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set errors [check_constraints $reports/3_place.check_setup.rpt]
incr errors [check_macros]
incr errors [check_supplies]
incr errors [check_port_buffers]
puts "place checks: $errors errors"

# a failed stage leaves its database under another name, so make never takes it for a result
if {$errors} {
  write_db $::env(TOP_BUILD)/3_place.failed.odb
  exit 1
}
write_db $::env(TOP_BUILD)/3_place.odb
