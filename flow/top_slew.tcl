source flow/top_corners.tcl
source flow/top_checks.tcl
read_db $::env(TOP_ROUTED)
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# Drivers whose slew still passes the threshold at SS on the extraction of the repaired route, found for the fill
# stage, which swaps them for their SLVT flavour. The repair on the routed database sizes drivers on the extraction,
# but the nets that it changes are timed on estimates there, and in run H one of them routed to 322.2 ps against
# 320 ps. The two flavours share outline and pins, so a swap keeps every wire, and the fill that follows puts the
# SLVT fillers beside the swapped cell. A driver whose paths have less hold margin at FF than the threshold voltage's
# gain could take is left alone. This session extracts for itself, since extraction drops the router's patches, and
# writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $build/6_3_slew.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_3_slew.spef
}
set ::clock_tree_built 1
set errors [read_constraints $::env(TOP_SDC_FUNC)]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_3_slew.spef
}
top_report_slack "slew before" "extracted"
report_check_types -max_slew -violators > $reports/6_3_slew.before.rpt

proc worst_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set threshold $::env(TOP_FILL_SLEW_PS)
set hold_margin $::env(TOP_FILL_SLEW_HOLD_PS)
set block [ord::get_db_block]
set dont_use [lmap cell [get_lib_cells $::env(TOP_DONT_USE)] { get_name $cell }]
set swaps {}
set over 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set worst 0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $threshold || $driver eq ""} continue
  incr over
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_L$} $master -> base] || "${base}_ASAP7_75t_SL" in $dont_use
      || [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
    puts [format "slew: %s (%s) at %.1f ps has no SLVT flavour to take" $name $master $worst]
    incr kept
    continue
  }
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  set hold [worst_slack min ff -through $outputs]
  if {$hold < $hold_margin} {
    puts [format "slew: %s (%s) at %.1f ps kept, hold %.1f ps at FF" $name $master $worst $hold]
    incr kept
    continue
  }
  puts [format "slew: %s (%s) at %.1f ps, hold %.1f ps at FF, to %s_ASAP7_75t_SL" $name $master $worst $hold $base]
  lappend swaps [list $name ${base}_ASAP7_75t_SL]
}
set channel [open $build/6_3_slew.swaps w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
puts "slew: $over nets over $threshold ps at SS, [llength $swaps] drivers to swap, $kept kept; $errors errors"
exit [expr {$errors > 0}]
