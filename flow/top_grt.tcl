source flow/top_corners.tcl
source flow/top_checks.tcl
source flow/top_clock.tcl
read_db $::env(TOP_BUILD)/5_2_cts_repair.odb
top_parasitics_setup
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# The constraints come first, so that the router knows the clock nets; the budgets follow the built tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set errors [read_constraints $::env(TOP_SDC_FUNC)]
set_propagated_clock [all_clocks]

# global route with the platform's adjustment; the stage fails on any overflow
set_global_routing_layer_adjustment $::env(TOP_ROUTING_LAYERS) 0.25
if {[catch {global_route -congestion_report_file $reports/6_1_grt.congestion.rpt -verbose} message]} {
  puts "grt: $message"
  write_db $::env(TOP_BUILD)/6_1_grt.failed.odb
  exit 1
}
puts "grt overflow: none"
estimate_parasitics -global_routing
top_report_slack "grt before repair" "global route"

# Repairs on the routed estimate. Only the nets that a repair or the legalizer changed are routed again, in the
# router's incremental mode: a second route from the start took other paths for the clock nets, and setup fell from
# -44.0 to -132.3 ps and hold at FF from -61.9 to -189.6 ps between the repair and the route that followed it. The
# incremental mode is opened after each repair, because opened before repair_timing it stopped with an edge usage of
# 65533 (GRT-0228). It then sees only what the legalizer moves, so every net whose pins changed is disconnected and
# connected again at one pin, which marks it for a full route: in run D such nets kept routes that missed some of
# their pins, and the estimate of one, job_blocks_rank[58], was 955.7 ps of slew at sign-off.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc route_changed {before label} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    incr changed
  }
  detailed_placement
  global_connect
  if {[catch {global_route -end_incremental -congestion_report_file $::reports/6_1_grt.congestion_$label.rpt} message]} {
    puts "grt: $message"
    write_db $::env(TOP_BUILD)/6_1_grt.failed.odb
    exit 1
  }
  estimate_parasitics -global_routing
  puts "grt $label: $changed nets with new pins routed again"
}

# clock trims on the routed clock, in two rounds
# The legalizer is run once first: the resizer places each new pad through it, and in a session where it has not run
# yet that crashed (SIGFPE in dpl::Opendp::pointOffMacro). Every cell is legal here, so nothing moves.
detailed_placement
set tile_insertion [read_tile_insertion $::env(TOP_TILE_CLOCK)]
set tree [built_groups]
set pad_steps [dict create ss $::env(TOP_CTS_PAD_SS_PS) ff $::env(TOP_CTS_PAD_FF_PS)]
report_balance $tree $tile_insertion "grt balance before trims"
foreach round {1 2} {
  set before [net_pins]
  set tree [trim_groups $tree $tile_insertion $pad_steps $::env(TOP_SRAM_TAP_EARLY_FF) $reports/6_1_grt.trim_$round.txt]
  route_changed $before trim_$round
}
report_balance $tree $tile_insertion "grt balance"
top_report_slack "grt trims" "global route"

set before [net_pins]
repair_design -slew_margin 5 -max_wire_length $::env(TOP_MAX_WIRE_UM)
route_changed $before design
top_report_slack "grt design" "global route"

set before [net_pins]
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -skip_vt_swap -setup_margin $::env(TOP_SETUP_MARGIN_PS)
unset_dont_use *_ASAP7_75t_SL
set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS)
# hold on the global-route parasitics, in capture and then in shift
if {$::env(TOP_GRT_HOLD)} {
  top_repair_hold "grt" "global route" $::env(TOP_GRT_HOLD_MARGIN_PS)
}
route_changed $before repaired

# Slew once more on the final routes, since the repairs' new nets were timed on placement estimates until they were
# routed.
set before [net_pins]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -max_wire_length $::env(TOP_MAX_WIRE_UM)
set_case_analysis 0 [get_ports scan_en]
route_changed $before final
report_balance $tree $tile_insertion "grt balance after repair"

top_report_cells "grt"
top_report_slack "grt" "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt.electrical.rpt
puts [format "grt electrical: %d slew, %d capacitance, %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/6_1_grt.setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/6_1_grt.hold_$corner.rpt
}
report_checks -path_delay max -corner ss -format end -group_path_count 1000 -endpoint_path_count 1 \
  > $reports/6_1_grt.endpoints.rpt

# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7; it stays as a check.
check_antennas -report_file $reports/6_1_grt.antenna.rpt
if {[catch {check_placement -verbose -report_file_name $reports/6_1_grt.placement.rpt} message]} {
  puts "check_placement: $message"
  incr errors
}
lassign [top_cell_count] cells slvt area
if {100.0 * $slvt / $cells > $::env(TOP_SLVT_MAX_PCT)} {
  puts [format "grt: SLVT %.1f%% over %s%%" [expr {100.0 * $slvt / $cells}] $::env(TOP_SLVT_MAX_PCT)]
  incr errors
}
incr errors [check_supplies]
incr errors [check_port_buffers]
puts "grt checks: $errors errors"
if {$errors} {
  write_db $::env(TOP_BUILD)/6_1_grt.failed.odb
  exit 1
}
write_db $::env(TOP_BUILD)/6_1_grt.odb
