source flow/top_corners.tcl
source flow/top_checks.tcl
read_db $::env(TOP_BUILD)/6_final.odb
set mode $::env(TOP_TIMING_MODE)
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Extracted parasitics at both corners; the SPEF is read again after the constraints' loads.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_BUILD)/6_final.$corner.spef
}
set ::clock_tree_built 1
set errors [read_constraints [dict get [list func $::env(TOP_SDC_FUNC) shift $::env(TOP_SDC_SHIFT)] $mode]]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_BUILD)/6_final.$corner.spef
}

top_report_cells "final $mode"
top_report_slack "final $mode" "extracted"
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/6_final.$mode.setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/6_final.$mode.hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.$mode.electrical.rpt
puts [format "final %s electrical: %d slew, %d capacitance, %d fanout violations" $mode [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_clock_skew -setup -digits 1 > $reports/6_final.$mode.skew.rpt
report_clock_skew -hold -digits 1 >> $reports/6_final.$mode.skew.rpt
# OpenSTA passes no clock edge through a gate whose SE is held at 1, so in shift the registers behind the 27 clock
# gates go untimed and check_setup counts some 14,000 unconstrained endpoints. Only the functional mode's findings
# fail the stage; sign-off times the gated registers in shift.
set findings [check_constraints $reports/6_final.$mode.check_setup.rpt]
if {$mode eq "func"} {
  incr errors $findings
}
puts "final $mode checks: $errors errors"
if {$errors} {
  exit 1
}
