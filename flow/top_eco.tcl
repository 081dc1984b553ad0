source flow/top_corners.tcl
source flow/top_checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

# The repair and the route run in sessions of their own: the router's first pass adds some 10 GB to what the session
# holds, and with the parasitics, the timer and the global routes still loaded the session went past 15 GB.
if {$::env(TOP_ECO_STEP) eq "repair"} {
  read_db $build/6_2_route.odb
  top_parasitics_setup
  set block [ord::get_db_block]

  # Timing on the routed wires. The SPEF comes from flow/top_extract.tcl in a session of its own: extraction in this
  # session would rewrite every wire and drop the router's patches, and the router then takes the wires it should keep
  # for violations.
  set ::clock_tree_built 1
  set errors [read_constraints $::env(TOP_SDC_FUNC)]
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_2_route.spef
  }
  top_report_cells "eco before"
  top_report_slack "eco before" "extracted"
  report_check_types -max_slew -max_capacitance -violators > $reports/6_2_eco.before.electrical.rpt
  puts [format "eco before electrical: %d slew, %d capacitance violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]

  # cells and connections before the repair
  proc footprint {inst} {
    regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] ""
  }
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [footprint $inst] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  # Repair. The nets that it changes lose their extracted parasitics and are timed without wires until they are
  # routed (EST-0027), which the hold margin covers.
  global_route -start_incremental
  repair_design -slew_margin 5 -max_wire_length $::env(TOP_MAX_WIRE_UM)
  top_report_slack "eco design" "extracted, changed nets unwired"
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS)
  top_report_slack "eco setup" "extracted, changed nets unwired"
  top_repair_hold "eco" "extracted, changed nets unwired"

  # Hold repair can leave a few endpoints (RSZ-0064). Each of them gets a delay cell of its own in front of its pin,
  # up to three deep.
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach corner {ff ss} {
      foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100 \
          -endpoint_path_count 1] {
        set pin [$end pin]
        if {[string first / [get_full_name $pin]] < 0 || $pin in $pins} continue
        lappend pins $pin
      }
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell [lindex $::env(TOP_HOLD_CELLS) 1] -load_pins [list [get_full_name $pin]] \
        -buffer_name eco_hold_$mended -net_name eco_hold_net
      incr mended
    }
  }
  puts "eco hold: $mended delay cells in front of endpoints"
  top_report_slack "eco repaired" "extracted, changed nets unwired"

  # Only new and resized cells are legalized; every other cell is locked where it stands. The L and SL flavours of a
  # cell share outline and pins, so a swap between them keeps the cell's place and wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] eq [footprint $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose -report_file_name $reports/6_2_eco.placement.rpt} message]} {
    puts "check_placement: $message"
    incr errors
  }

  # cells new, moved or resized
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [footprint $inst] [$inst getLocation]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
      dict set changed_cells $name 1
    }
  }

  # wires of every net whose pins changed or moved are taken up
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
    if {!$changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts [format "eco cells %d new or changed, %d nets to route" [dict size $changed_cells] $rerouted]
  top_report_cells "eco"

  global_connect
  if {[catch {global_route -end_incremental -congestion_report_file $reports/6_2_eco.congestion.rpt} message]} {
    puts "grt: $message"
    write_db $build/6_2_eco.failed.odb
    exit 1
  }
  lassign [top_cell_count] cells slvt area
  if {100.0 * $slvt / $cells > $::env(TOP_SLVT_MAX_PCT)} {
    puts [format "eco: SLVT %.1f%% over %s%%" [expr {100.0 * $slvt / $cells}] $::env(TOP_SLVT_MAX_PCT)]
    incr errors
  }
  incr errors [check_supplies]
  puts "eco repair checks: $errors errors"
  if {$errors} {
    write_db $build/6_2_eco.failed.odb
    exit 1
  }
  write_db $build/6_2_eco.repaired.odb
  exit
}

read_db $build/6_2_eco.repaired.odb
top_parasitics_setup
set block [ord::get_db_block]

# The router keeps the nets that still have wires through its first passes and routes the others. It can stop on a
# pin of an untouched net that then has no access point (DRT-1231); that net's wires are taken up too and the route
# is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_messages \
      "detailed_route -output_drc $reports/6_2_eco.drc.rpt -droute_end_iter 64 -verbose 1"} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_messages]
  if {$attempt == 3 || ![llength $pins]} {
    puts "route: $message"
    write_db $build/6_2_eco.failed.odb
    exit 1
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $pin] getNet]}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: no access point on $pin, wires of [$net getName] taken up"
  }
}
write_db $build/6_2_eco.unchecked.odb

# Every marker in the router's report is a violation; the stage fails on any.
set violations 0
if {[file exists $reports/6_2_eco.drc.rpt]} {
  set channel [open $reports/6_2_eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "eco route violations: $violations"
if {$violations} {
  file rename -force $build/6_2_eco.unchecked.odb $build/6_2_eco.failed.odb
  exit 1
}
file rename -force $build/6_2_eco.unchecked.odb $build/6_2_eco.odb
