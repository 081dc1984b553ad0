source flow/top_corners.tcl
source flow/top_checks.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
# The stage runs twice: the first pass repairs the detailed route, the second the first pass's route, on its own
# extraction, with the clock trims, clock-pin buffers and reset lines of the first pass kept.
set eco_in $::env(TOP_ECO_IN)
set eco_out $::env(TOP_ECO_OUT)
set eco_pass $::env(TOP_ECO_PASS)

# {buffers ends}: the buffers that a net drives, through buffers, and the pins {instance pin} where those lines end
proc buffered_loads {net} {
  set buffers {}
  set ends {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend ends [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $buffers $ends]
}

# The reset input reaches its request registers through a line of equal repeaters each: rst_n enters in the middle
# of the south edge, and two of the three request registers stand at the ends of the strip, about 480 um away. In
# run E the repairs had left four buffers on that line, the two last driving some 150 um each, and the east copy
# missed setup by 37.1 ps at SS on the extraction. The port's own buffer stays; every buffer after it is taken out,
# and each register farther than one step from the port buffer gets repeaters at equal spacing, no more than a step
# apart, on the straight line between the two.
proc reset_lines {port cell step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$step_um * $dbu}]
  set loads {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "reset_lines: $port meets [llength $loads] pins, not its port buffer alone"
  }
  set head [[lindex $loads 0] getInst]
  lassign [buffered_loads [[$head findITerm Y] getNet]] buffers ends
  # remove_buffers takes its instances as separate arguments; given none, or one list of them, it takes out every
  # buffer of the design
  if {[llength $buffers]} {
    set cells [get_cells $buffers]
    if {[llength $cells] != [llength $buffers]} {
      error "reset_lines: [llength $buffers] buffers found by name as [llength $cells] cells"
    }
    remove_buffers {*}$cells
  }
  lassign [$head getLocation] head_x head_y
  set added 0
  foreach end $ends {
    lassign $end name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne [[$head findITerm Y] getNet]} {
      error "reset_lines: $name/$pin is not on the port buffer's net after the buffers were taken out"
    }
    set end_x [center_x $iterm]
    set end_y [center_y $iterm]
    set count [expr {int(ceil((abs($end_x - $head_x) + abs($end_y - $head_y)) / $step)) - 1}]
    # the resizer appends a number to the names that it is given, so each new repeater is found as its load's driver
    set load $iterm
    for {set k 1} {$k <= $count} {incr k} {
      set share [expr {double($k) / ($count + 1)}]
      set x [expr {($end_x + ($head_x - $end_x) * $share) / $dbu}]
      set y [expr {($end_y + ($head_y - $end_y) * $share) / $dbu}]
      insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $load]] -location [list $x $y] \
        -buffer_name reset_line_$added -net_name reset_line_net_$added
      set load [[net_driver [$load getNet]] findITerm A]
      incr added
    }
  }
  puts "eco reset lines: [llength $buffers] buffers taken out, $added repeaters for [llength $ends] registers"
}

# worst setup slack at SS in ps of the paths that the arguments of find_timing_paths select; 1e9 for none
proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The reset input's request registers take their clock late on purpose. rst_n's budget counts from the late clock
# arrival at the register nearest the mean, and its far copies capture on their own early arrival, so the 5% derate
# on some 600 ps of shared insertion takes about 60 ps from a line of some 480 um. In run H the west copy missed by
# 28.0 ps after routing, where the same line had met on estimated wires in the repair. Each register whose input
# misses the margin gets pads in front of its clock pin, one at a time, while the paths that it launches keep the
# margin and a pad's step. The registers are listed in the sign-off configuration as clocked apart on purpose.
proc offset_reset_registers {port cell margin_ps max_pads} {
  set block [ord::get_db_block]
  set ends [lindex [buffered_loads [[$block findBTerm $port] getNet]] 1]
  set clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set pad_ps $::env(TOP_ECO_PAD_SS_PS)
  set added 0
  foreach end $ends {
    lassign $end name pin
    if {![dict exists $clock_pins $name]} {
      error "offset_reset_registers: $name is no register"
    }
    set clock_pin [dict get $clock_pins $name]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    lassign [[$block findInst $name] getLocation] x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set pads 0
    while 1 {
      set input [worst_setup -to [get_pins $name/$pin]]
      set output [worst_setup -through $outputs]
      if {$input >= $margin_ps || $pads >= $max_pads || $output < $margin_ps + $pad_ps} break
      insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name reset_offset_$added -net_name reset_offset_net_$added
      incr pads
      incr added
    }
    puts [format "eco reset offset: %s, %d pads, input %.1f ps, launched paths %.1f ps" $name $pads $input $output]
  }
  puts "eco reset offset: $added pads for [llength $ends] registers"
}

# Register clock pins whose slew passes the limit at SS get a buffer of their own, one for each net, amid them. The
# limit is 60 ps at TT and holds for registers; the tiles and SRAMs are left out, since their clock pins see far
# more load. On run E's extraction the worst pin, act_write_data[93]_reg/CLK at the end of 42 um of wire from its
# leaf buffer, had 72.3 ps at SS and 68.8 ps at TT, so the slew there is the wire's and the two corners lie close.
proc split_slow_clock_pins {limit_ps cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set over [dict create]
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] <= $limit_ps} continue
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    incr count
  }
  set added 0
  dict for {net pins} $over {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name clock_slew_$added \
      -net_name clock_slew_net_$added
    puts "eco clock slew: [llength $pins] pins of $net, buffer at $x $y"
    incr added
  }
  puts "eco clock slew: $count register clock pins over $limit_ps ps, $added buffers"
}

# Drivers whose slew on the extraction passes the threshold at SS are swapped for the next larger cell of the same
# function and threshold voltage, up to three sizes. repair_design sizes a driver against its own wire estimate: on
# run F's extraction it found 202 nets over its margin, resized 2 drivers and left 67 pins over the limit (an
# AO22x1 driving 53 um of wire to two tiles at 342.6 ps). A swap keeps the net and its extracted parasitics, so each
# round is timed on the extraction.
proc upsize_slow_drivers {threshold_ps} {
  set block [ord::get_db_block]
  set dont_use [lmap cell [get_lib_cells $::env(TOP_DONT_USE)] { get_name $cell }]
  set swapped 0
  for {set round 0} {$round < 3} {incr round} {
    sta::worst_slack_cmd max
    set slow {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch]} continue
      if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(S?L)$} [$master getName] -> function drive vt]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin slew_max] > $threshold_ps} {
          lappend slow [list $inst $function $vt]
          break
        }
      }
    }
    if {![llength $slow]} break
    foreach entry $slow {
      lassign $entry inst function vt
      set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      set next ""
      set next_area 0
      foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {$name in $dont_use || ![regexp "^${function}x(p?\[0-9\]+f?)_ASAP7_75t_$vt\$" $name]} continue
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight]}]
        if {$cell_area > $area && ($next eq "" || $cell_area < $next_area)} {
          set next $name
          set next_area $cell_area
        }
      }
      if {$next eq ""} continue
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$next] 0]
      incr swapped
    }
  }
  puts "eco slew: $swapped drivers upsized, [sta::max_slew_violation_count] slew violations left"
}

proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      lappend found $net
    }
  }
  return $found
}

# The repair and the route run in sessions of their own: the router's first pass adds some 10 GB to what the session
# holds, and with the parasitics, the timer and the global routes still loaded the session went past 15 GB.
if {$::env(TOP_ECO_STEP) eq "repair"} {
  source flow/top_clock.tcl
  read_db $build/$eco_in.odb
  top_parasitics_setup
  set block [ord::get_db_block]

  # Timing on the routed wires. The SPEF comes from flow/top_extract.tcl in a session of its own: extraction in this
  # session would rewrite every wire and drop the router's patches, and the router then takes the wires it should keep
  # for violations. Every net is first estimated from placement, so that a net that a repair or a trim changes is
  # estimated again from its new pins, not timed without wire; the extraction then replaces the estimate on every
  # routed net. The constraints pick their reference register by the arrival with wires, so the extraction comes
  # first, and it is read again after them because the constraints' loads are timed wrongly until it is.
  estimate_parasitics -placement
  proc read_extraction {} {
    foreach corner {ss ff} {
      read_spef -corner $corner $::build/$::eco_in.spef
    }
  }
  read_extraction
  set ::clock_tree_built 1
  set errors [read_constraints $::env(TOP_SDC_FUNC)]
  set_propagated_clock [all_clocks]
  read_extraction
  top_report_cells "eco before"
  top_report_slack "eco before" "extracted"
  report_check_types -max_slew -max_capacitance -violators > $reports/$eco_out.before.electrical.rpt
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

  # The legalizer is run once before the first new cell: the resizer places each through it, and in a session where
  # it has not run yet that crashed (SIGFPE in dpl::Opendp::pointOffMacro). Every cell is legal, so nothing moves; a
  # cell that did move would count as changed below and have its nets routed again.
  detailed_placement

  # Clock trims on the extraction, in one round. Global route's estimate and the extraction differ by group: in run
  # E the register groups lay within -20.9 to +18.5 ps of the tiles' register mean at SS on global route and within
  # -42.5 to +11.3 ps on the extraction, and the SRAM taps up to 29.5 ps later at FF than their lead allows, which
  # was the hold miss on the SRAM inputs. A pad's own wire is a few microns, so the count taken from the extraction
  # holds once it is routed. The step of one pad is the one measured on run E's extraction.
  if {$eco_pass == 1} {
    set tile_insertion [read_tile_insertion $::env(TOP_TILE_CLOCK)]
    set tree [built_groups]
    set pad_steps [dict create ss $::env(TOP_ECO_PAD_SS_PS) ff $::env(TOP_ECO_PAD_FF_PS)]
    report_balance $tree $tile_insertion "eco balance before trims"
    set tree [trim_groups $tree $tile_insertion $pad_steps $::env(TOP_SRAM_TAP_EARLY_FF) $reports/$eco_out.trim.txt]
    report_balance $tree $tile_insertion "eco balance after trims"
    top_report_slack "eco trims" "extracted, changed nets estimated"

    split_slow_clock_pins $::env(TOP_ECO_CLOCK_SLEW_PS) $::env(TOP_ECO_CLOCK_SLEW_CELL)
    top_report_slack "eco clock slew" "extracted, changed nets estimated"

    # The reset input's lines to its request registers, see reset_lines
    reset_lines rst_n $::env(TOP_ECO_RESET_CELL) $::env(TOP_ECO_RESET_STEP_UM)
    top_report_slack "eco reset lines" "extracted, changed nets estimated"
  }
  offset_reset_registers rst_n $::env(TOP_CTS_PAD_BUFFER) $::env(TOP_ECO_RESET_MARGIN_PS) $::env(TOP_ECO_RESET_PADS)
  top_report_slack "eco reset offset" "extracted, changed nets estimated"

  # Repair, on the extraction and on placement estimates for the nets that it changes
  repair_design -slew_margin 5 -max_wire_length $::env(TOP_MAX_WIRE_UM)
  upsize_slow_drivers $::env(TOP_ECO_SLEW_PS)
  top_report_slack "eco design" "extracted, changed nets estimated"
  # The second pass keeps margins for its own route (TOP_ECO2_SETUP_MARGIN_PS, TOP_ECO2_HOLD_MARGIN_PS)
  if {$eco_pass == 1} {
    set setup_margin $::env(TOP_SETUP_MARGIN_PS)
    set hold_margin $::env(TOP_HOLD_MARGIN_PS)
  } else {
    set setup_margin $::env(TOP_ECO2_SETUP_MARGIN_PS)
    set hold_margin $::env(TOP_ECO2_HOLD_MARGIN_PS)
  }
  repair_timing -setup -setup_margin $setup_margin
  top_report_slack "eco setup" "extracted, changed nets estimated"
  top_repair_hold "eco" "extracted, changed nets estimated" $hold_margin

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
  top_report_slack "eco repaired" "extracted, changed nets estimated"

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
  if {[catch {check_placement -verbose -report_file_name $reports/$eco_out.placement.rpt} message]} {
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
  set rerouted {}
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
    lappend rerouted $net
  }
  puts [format "eco cells %d new or changed, %d nets to route" [dict size $changed_cells] [llength $rerouted]]
  top_report_cells "eco"

  # The global router's incremental mode opens only now: opened before the trims, the first trim pad stopped it on a
  # pin with no route (GRT-0703), and opened between the trims and the repairs, repair_timing did. It sees what
  # changed from the nets that are disconnected and connected again at one pin, which marks each for a full route.
  # On a database with detailed routes it gives no guides to the nets that the edits created; the guides session
  # gives them theirs.
  global_route -start_incremental
  foreach net $rerouted {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  if {[catch {global_route -end_incremental -congestion_report_file $reports/$eco_out.congestion.rpt} message]} {
    puts "grt: $message"
    write_db $build/$eco_out.failed.odb
    exit 1
  }
  # nets that the router must route and that have no guides; the guides step gives them theirs
  puts "eco nets without wires or guides: [llength [unguided_nets]]"
  lassign [top_cell_count] cells slvt area
  if {100.0 * $slvt / $cells > $::env(TOP_SLVT_MAX_PCT)} {
    puts [format "eco: SLVT %.1f%% over %s%%" [expr {100.0 * $slvt / $cells}] $::env(TOP_SLVT_MAX_PCT)]
    incr errors
  }
  incr errors [check_supplies]
  puts "eco repair checks: $errors errors"
  if {$errors} {
    write_db $build/$eco_out.failed.odb
    exit 1
  }
  write_db $build/$eco_out.repaired.odb
  exit
}

# Guides for the nets that the repair created. On a database with detailed routes the incremental global route
# routes the changed nets that existed before but gives the new ones no guides, and the detailed router leaves a net
# without guides unrouted: in run F the 126 new nets were open. This session takes up every wire of the repaired
# database, routes it globally from the start and writes the guides of those nets; the database is not written back.
if {$::env(TOP_ECO_STEP) eq "guides"} {
  read_db $build/$eco_out.repaired.odb
  top_parasitics_setup
  set block [ord::get_db_block]
  set targets [lmap net [unguided_nets] { $net getName }]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $::env(TOP_ROUTING_LAYERS) 0.25
  global_route -congestion_report_file $reports/$eco_out.guides_congestion.rpt
  set channel [open $build/$eco_out.guides w]
  set missing 0
  foreach name $targets {
    set guides [[$block findNet $name] getGuides]
    if {![llength $guides]} {
      puts "eco guides: $name has none"
      incr missing
    }
    foreach guide $guides {
      set box [$guide getBox]
      puts $channel [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax]]
    }
  }
  close $channel
  puts "eco guides: [llength $targets] nets without guides, $missing left without"
  exit [expr {$missing > 0}]
}

read_db $build/$eco_out.repaired.odb
top_parasitics_setup
set block [ord::get_db_block]

# the guides of the new nets, from the guides step
set tech [ord::get_db_tech]
set channel [open $build/$eco_out.guides]
while {[gets $channel line] >= 0} {
  lassign $line name layer via_layer x_min y_min x_max y_max
  odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x_min $y_min $x_max $y_max] 0
}
close $channel
set unguided [llength [unguided_nets]]
puts "eco nets without wires or guides before the route: $unguided"
if {$unguided} {
  write_db $build/$eco_out.failed.odb
  exit 1
}

# Kept nets at the SRAMs that the changed nets reach. The SRAMs' pins lie 48 nm apart on M4, and a kept net there
# whose wires the router takes up in a later pass can be left without an access point (DRT-1231). In run S the router
# stopped on wd_in[198], [199] and [227] of pair[7].set[0]; in run T's second pass, with the kept nets within 0.25 um
# of a changed net's guide taken up, on wd_in[237] (in all three trials of that pass), and once the kept nets within
# 3 um of it were taken up as well, on wd_in[169], 3.3 um away. It stopped only ever on kept nets, never on nets that
# it was given to route. Before the route, every SRAM with a pin within TOP_ECO_MACRO_REACH_UM of a changed net's
# global-route guide has the wires of all its kept signal nets taken up, its clock pin's net aside; those nets keep
# their own guides.
proc box_near {box x_min y_min x_max y_max reach} {
  expr {[$box xMin] <= $x_max + $reach && [$box xMax] >= $x_min - $reach && [$box yMin] <= $y_max + $reach
    && [$box yMax] >= $y_min - $reach}
}
proc release_iterm_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL" ||
      [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return ""
  }
  odb::dbWire_destroy [$net getWire]
  return [$net getName]
}
set reach [expr {$::env(TOP_ECO_MACRO_REACH_UM) * [$block getDbUnitsPerMicron]}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(TOP_TILE)} {
    lappend srams $inst
  }
}
set reached [dict create]
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  incr changed
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach inst $srams {
      if {[dict exists $reached [$inst getName]]} continue
      set edge [$inst getBBox]
      if {![box_near $box [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax] $reach]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        if {[box_near $box [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] $reach]} {
          dict set reached [$inst getName] 1
          break
        }
      }
    }
  }
}
set released {}
dict for {name _} $reached {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [release_iterm_net $iterm]
    if {$net ne ""} {
      lappend released $net
    }
  }
}
puts "eco macro pins: $changed changed nets reach [dict size $reached] SRAMs, [llength $released] kept nets at their\
  pins taken up"

# A route that stops all the same ends the stage; the router's state after a stop is not routed from again (in run
# T's second pass the third route after two stops held 436 violations through 64 passes). The first pass fails on a
# route that does not end clean. A later pass leaves the database of the pass before it, which is routed clean, as its
# result and says so; its repair then stands unused.
proc route_missed {why} {
  write_db $::build/$::eco_out.failed.odb
  if {$::eco_pass < 2} {
    exit 1
  }
  file copy -force $::build/$::eco_in.odb $::build/$::eco_out.odb
  puts "eco pass $::eco_pass result: route not clean ($why); $::eco_in.odb stands as $::eco_out.odb, unchanged"
  exit 0
}
if {[catch {detailed_route -output_drc $reports/$eco_out.drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "route: $message"
  route_missed "router stopped"
}
write_db $build/$eco_out.unchecked.odb

# Every marker in the router's report is a violation; the stage fails on any.
set violations 0
if {[file exists $reports/$eco_out.drc.rpt]} {
  set channel [open $reports/$eco_out.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "eco route violations: $violations"

# every signal net of two pins or more has wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$unrouted < 10} {
    puts "eco: [$net getName] has no wires"
  }
  incr unrouted
}
puts "eco unrouted nets: $unrouted"
incr violations $unrouted
if {$violations} {
  file delete $build/$eco_out.unchecked.odb
  route_missed "$violations violations and unrouted nets"
}
file rename -force $build/$eco_out.unchecked.odb $build/$eco_out.odb
puts "eco pass $eco_pass result: routed clean"
