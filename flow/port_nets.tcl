# nets that carry a port's name but not the port
# Stitching moves a scan output off the net that the RTL tied low, and that net keeps the port's name. A written
# netlist would then join the port to the tie cell, so the net is renamed after its driver.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getId] == [[$bterm getNet] getId]} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { string cat [[$iterm getInst] getName] _ [[$iterm getMTerm] getName] } else { continue }
  }]
  set target [lindex [concat $drivers [list constant_[$net getId]]] 0]
  puts "port_nets: net $name renamed $target"
  $net rename $target
}
