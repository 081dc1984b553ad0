source flow/top_corners.tcl
source flow/top_checks.tcl
read_db $::env(TOP_ROUTED)
source flow/port_nets.tcl
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Drivers over the slew threshold on the extraction of the repaired route take their SLVT flavour, found in a session
# of its own (flow/top_slew.tcl), before the fill puts each flavour's fillers beside its cells.
set build $::env(TOP_BUILD)
if {[catch {exec openroad -no_init -exit flow/top_slew.tcl >& $build/logs/6_3_slew.log} message]} {
  puts "fill slew: flow/top_slew.tcl failed, see $build/logs/6_3_slew.log"
  exit 1
}
set channel [open $build/6_3_slew.swaps]
set swapped 0
while {[gets $channel line] >= 0} {
  lassign $line name master
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr swapped
}
close $channel
puts "fill slew: $swapped drivers swapped to SLVT"

# filler in every free site; the taps stay where they are
filler_placement $::env(TOP_FILL_CELLS)
global_connect
set errors 0
if {[catch {check_placement -verbose -report_file_name $reports/6_3_fill.placement.rpt} message]} {
  puts "check_placement: $message"
  incr errors
}

# every site of every row is covered: the cells' widths add up to the rows' sites
set block [ord::get_db_block]
set sites 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  incr sites [$row getSiteCount]
}
set covered 0
set filled 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr covered [expr {[$master getWidth] / $site_width}]
  switch [$master getType] {
    CORE_SPACER {
      incr filled
    }
    CORE_WELLTAP {
      incr taps
    }
  }
}
puts "fill cells $filled, taps $taps, sites $covered of $sites covered"
if {$covered != $sites} {
  incr errors
}
incr errors [check_supplies]
puts "fill checks: $errors errors"
if {$errors} {
  write_db $::env(TOP_BUILD)/6_3_fill.failed.odb
  exit 1
}
write_db $::env(TOP_BUILD)/6_3_fill.odb
