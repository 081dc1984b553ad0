source flow/top_corners.tcl
source flow/top_checks.tcl
package require json

set build $::env(ECO1_BUILD)
set reports $build/reports
file mkdir $reports
set step $::env(ECO1_STEP)

proc read_plan {} {
  set channel [open $::build/6_eco1_1_edit.json]
  set plan [json::json2dict [read $channel]]
  close $channel
  return $plan
}

# worst slack in ps of the ECO's own endpoints: the new registers' data and scan inputs, the changed registers' data
# inputs and the scan inputs behind the new registers
proc endpoint_slack {ends corner side} {
  set worst 1e9
  foreach pin $ends {
    set path [find_timing_paths -to $pin -corner $corner -path_delay $side]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

proc report_endpoints {stage ends} {
  foreach corner {ss ff} {
    puts [format "%s %s ECO endpoints: setup %.1f ps, hold %.1f ps" $stage $corner \
      [endpoint_slack $ends $corner max] [endpoint_slack $ends $corner min]]
  }
}

# Estimated wires of the nets that the ECO makes or changes, as SPEF in the units of the released extraction (PF,
# OHM). Each net is a rectilinear spanning tree over its pins, grown from the driver; each edge is a resistor with half
# of its capacitance at either end, at the platform's signal wire RC (set_wire_rc -signal).
proc spef_escape {name} {
  return [string map {[ \\[ ] \\] . \\. / \\/ : \\:} [string map {\\ ""} $name]]
}

proc write_wire_spef {file names r_ohm_um c_ff_um} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $file w]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[[ord::get_db_block] getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM\
    \"flow/eco1.tcl\"\n*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\
    \n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set written 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set nodes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set kind [expr {[$iterm isOutputSignal] ? "O" : "I"}]
      lappend nodes [list "[spef_escape [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]" *I $kind \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set kind [expr {[$bterm getIoType] eq "INPUT" ? "I" : "O"}]
      lappend nodes [list [spef_escape [$bterm getName]] *P $kind \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $nodes] < 2} continue
    # the driver first: an output pin, or an input port
    set first 0
    for {set k 0} {$k < [llength $nodes]} {incr k} {
      lassign [lindex $nodes $k] node type kind
      if {($type eq "*I" && $kind eq "O") || ($type eq "*P" && $kind eq "I")} {
        set first $k
        break
      }
    }
    set tree [list $first]
    set rest {}
    for {set k 0} {$k < [llength $nodes]} {incr k} {
      if {$k != $first} { lappend rest $k }
    }
    set caps [dict create]
    set edges {}
    while {[llength $rest]} {
      set best ""
      foreach k $rest {
        lassign [lindex $nodes $k] - - - x y
        foreach t $tree {
          lassign [lindex $nodes $t] - - - tx ty
          set length [expr {abs($x - $tx) + abs($y - $ty)}]
          if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $k $t]
          }
        }
      }
      lassign $best length k t
      lappend tree $k
      set rest [lsearch -all -inline -not -exact $rest $k]
      lappend edges [list $t $k $length]
      foreach end [list $t $k] {
        set before [expr {[dict exists $caps $end] ? [dict get $caps $end] : 0.0}]
        dict set caps $end [expr {$before + $length * $c_ff_um / 2.0}]
      }
    }
    set total 0.0
    dict for {k cap} $caps {
      set total [expr {$total + $cap}]
    }
    puts $channel "*D_NET [spef_escape $name] [format %.6g [expr {$total / 1000.0}]]\n*CONN"
    foreach node $nodes {
      lassign $node pin type kind
      puts $channel "$type $pin $kind"
    }
    puts $channel "*CAP"
    set id 0
    dict for {k cap} $caps {
      puts $channel "[incr id] [lindex $nodes $k 0] [format %.6g [expr {$cap / 1000.0}]]"
    }
    puts $channel "*RES"
    set id 0
    foreach edge $edges {
      lassign $edge t k length
      # a zero resistor is no edge to the timer; pins that share a place are one micron apart
      puts $channel "[incr id] [lindex $nodes $t 0] [lindex $nodes $k 0] [format %.6g [expr {max($length, 1.0) * $r_ohm_um}]]"
    }
    puts $channel "*END\n"
    incr written
  }
  close $channel
  return $written
}

# Timing of the repair: every released net on its routed wires, from the released top's extraction
# (build/wge_top_eco1/6_eco1_0_base.spef, flow/top_extract.tcl), and the new and changed nets on estimates in place of
# theirs. The timer holds one set of parasitics for each corner, and a SPEF read replaces the resizer's estimates
# (with -increment as well), so the estimates are written into a copy of the extraction. Placement estimates put the
# s_axi_aclk tree at u_axil.open_reg 98 ps later than its extraction. A cell that the repair resizes keeps its nets'
# parasitics; a buffer that it inserts goes beside its load, and its short new net is timed without wire.
proc read_wire_estimates {names} {
  set rc [sta::find_scene ss]
  set written [write_wire_spef $::build/6_eco1_2_estimates.spef $names \
    [expr {[est::wire_signal_resistance $rc] * 1e-6}] [expr {[est::wire_signal_capacitance $rc] * 1e9}]]
  exec python3 scripts/eco1_spef.py --base $::build/6_eco1_0_base.spef --nets $::build/6_eco1_2_estimates.spef \
    --out $::build/6_eco1_2_timing.spef >@ stdout
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/6_eco1_2_timing.spef
  }
  puts "eco1 timing: $written nets estimated, every other net extracted"
}

# Each new register joins the clock leaf and the scan enable net of the register beside it (the anchor) as branches.
# For the route, the new cell's pin and the anchor's are put on a net of their own, so that the router draws
# only the branch from the anchor's pin and every wire of the released net stays. The released net's wire still
# reaches the anchor's pin, which the router may report as a short that it cannot clear; the branch's wire is then
# joined to the released net and both pins go back to it.
proc branch_list {block plan} {
  set branches {}
  set index 0
  foreach branch [dict get $plan branches] {
    lappend branches [list eco1_branch_$index [$block findNet [dict get $branch net]] [dict get $branch pin] \
      [$block findInst [dict get $branch register]] [$block findInst [dict get $branch anchor]] \
      [dict get $branch anchor_pin]]
    incr index
  }
  return $branches
}

proc make_branches {block plan} {
  set branches {}
  foreach branch [branch_list $block $plan] {
    lassign $branch name released pin register anchor anchor_pin
    set net [odb::dbNet_create $block $name]
    $net setSigType [$released getSigType]
    foreach term [list [$register findITerm $pin] [$anchor findITerm $anchor_pin]] {
      $term disconnect
      $term connect $net
    }
    lappend branches [lreplace $branch 0 0 $net]
  }
  return $branches
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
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

# Repair of the new and changed nets only. Every other cell and net is marked dont_touch, and the clock leaves that
# gain a register too, so that the repair can neither size a released cell nor buffer a leaf. The slew repair works
# on placement estimates of every net; sizing, clock pads and hold on the released extraction with the ECO's nets
# estimated (read_wire_estimates).
if {$step eq "repair"} {
  read_db $build/6_eco1_1_edit.odb
  top_parasitics_setup
  set block [ord::get_db_block]
  set plan [read_plan]
  set ::clock_tree_built 1
  set errors [read_constraints $::env(TOP_SDC_FUNC)]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  top_report_slack "eco1 edit" "placement estimates"

  set open_cells [dict create]
  foreach name [dict get $plan cells_added] {
    dict set open_cells $name 1
  }
  set open_nets [dict create]
  foreach name [concat [dict get $plan nets_added] [dict get $plan nets_changed]] {
    dict set open_nets $name 1
  }
  set kept_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $open_cells [regsub -all {\\} [$inst getName] ""]]} {
      $inst setDoNotTouch 1
      incr kept_cells
    }
  }
  set kept_nets 0
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
  puts "eco1 repair: $kept_cells cells and $kept_nets nets kept, [dict size $open_cells] cells and\
    [dict size $open_nets] nets open to the repair"

  # cells and connections before the repair
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  set ends [lmap name [dict get $plan endpoints] { get_pins $name }]
  report_endpoints "eco1 edit" $ends
  repair_design -slew_margin 5 -max_wire_length $::env(TOP_MAX_WIRE_UM)
  top_report_slack "eco1 design" "placement estimates"
  report_endpoints "eco1 design" $ends

  # From here on the released nets are timed on their extraction. The constraints pick their reference register by
  # the arrival with wires, so they are read again on it, and the extraction once more after their loads.
  set estimated [dict keys $open_nets]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins_before $name] ||
        [dict get $pins_before $name] ne [net_pins $net])} {
      lappend estimated $name
    }
  }
  read_wire_estimates $estimated
  incr errors [read_constraints $::env(TOP_SDC_FUNC)]
  set_propagated_clock [all_clocks]
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_eco1_2_timing.spef
  }
  tee -file $reports/6_eco1_2_repair.annotation.rpt -quiet "report_parasitic_annotation"
  top_report_slack "eco1 design" "released extraction, ECO nets estimated"
  report_endpoints "eco1 design" $ends

  # A register that samples a line port at the end of a request register's line (the plan's port samplers) takes
  # its clock late as the request registers do: pads in front of its clock pin, one at a time, while its input misses
  # the setup margin and the paths that it launches keep the margin and a pad's step. Its clock leaf is routed again
  # with the first pad in the register's place. The register is listed in the sign-off configuration as clocked apart
  # on purpose.
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set pad_ps $::env(TOP_ECO_PAD_SS_PS)
  set pads 0
  foreach name [dict get $plan port_samplers] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set leaf [[$inst findITerm CLK] getNet]
    $inst setDoNotTouch 0
    $leaf setDoNotTouch 0
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    lassign [$inst getLocation] x y
    set count 0
    while 1 {
      set input [endpoint_slack [list [get_pins $name/D]] ss max]
      set output 1e9
      set launched [find_timing_paths -through $outputs -corner ss -path_delay max]
      if {[llength $launched]} {
        set output [get_property [lindex $launched 0] slack]
      }
      if {$input >= $::env(ECO1_SETUP_MARGIN_PS) || $count >= $::env(ECO1_CLOCK_PADS) ||
          $output < $::env(ECO1_SETUP_MARGIN_PS) + $pad_ps} {
        break
      }
      insert_buffer -buffer_cell $::env(TOP_CTS_PAD_BUFFER) -load_pins [get_pins $name/CLK] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco1_clock_pad_$pads \
        -net_name eco1_clock_pad_net_$pads
      incr count
      incr pads
    }
    $inst setDoNotTouch 1
    $leaf setDoNotTouch 1
    puts [format "eco1 clock pads: %s, %d pads, input %.1f ps, launched paths %.1f ps" $name $count $input $output]
    if {$input < 0} {
      incr errors
    }
  }
  report_endpoints "eco1 padded" $ends

  # New gates on the worst path of each ECO endpoint under the setup margin take the drive strength and Vt (LVT or
  # SLVT) that give that endpoint the most slack. The resizer's own setup repair is not used: it works from the worst
  # released paths, which it may not touch, and it stopped trying to move a new gate's pin off the rst_n line, which
  # keeps its wires (ODB-0372).
  set resized 0
  foreach pin $ends {
    if {[endpoint_slack [list $pin] ss max] >= $::env(ECO1_SETUP_MARGIN_PS)} continue
    # the path's gates are listed before any is resized, since a resize ends the path object
    set gates {}
    set path [lindex [find_timing_paths -to $pin -corner ss -path_delay max] 0]
    foreach point [get_property $path points] {
      set driver [get_property $point pin]
      if {[get_property $driver direction] ne "output"} continue
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $open_cells $name] && [regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> function]} {
        lappend gates [list $name $master $function]
      }
    }
    foreach gate $gates {
      lassign $gate name master function
      set trials {}
      foreach variant [lsort -unique [lmap lib_cell [get_lib_cells */${function}x*_ASAP7_75t_*] { get_name $lib_cell }]] {
        if {![regexp {_(L|SL)$} $variant -> vt] || [llength [lmap pattern $::env(TOP_DONT_USE) {
              if {![string match $pattern $variant]} continue; set pattern }]]} {
          continue
        }
        replace_cell $name $variant
        lappend trials [list [endpoint_slack [list $pin] ss max] [[[ord::get_db] findMaster $variant] getWidth] \
          [expr {$vt eq "SL"}] $variant]
      }
      # of the variants within 5 ps of the most slack, LVT before SLVT and then the narrowest, so that a gate on a
      # long wire keeps a sharp edge for the delay cells that hold may put behind it
      set most [lindex [lsort -real -decreasing -index 0 $trials] 0 0]
      set near [lmap trial $trials { if {[lindex $trial 0] < $most - 5} continue; set trial }]
      set best [lindex [lsort -integer -index 2 [lsort -integer -index 1 $near]] 0]
      replace_cell $name [lindex $best 3]
      if {[lindex $best 3] ne $master} {
        puts [format "eco1 size: %s %s to %s, %s %.1f ps" $name $master [lindex $best 3] [get_full_name $pin] \
          [lindex $best 0]]
        incr resized
      }
    }
  }
  puts "eco1 size: $resized new gates resized"
  report_endpoints "eco1 sized" $ends

  # Hold: a delay cell on the hold path of each ECO endpoint under the margin at FF or SS, in capture and in shift, up
  # to 24 deep: HB4 while the endpoint misses the margin by more than 40 ps, HB2 after. It goes in front of the
  # endpoint where setup at SS keeps the margin and 40 ps for the cell, or else in front of the input of a new gate on
  # the path, nearest the endpoint, through which setup keeps that, so that a path that shares a gate with a setup-critical one (core_hold and rst_n into u_axil.open_reg) is
  # delayed on its own input. The resizer's own hold repair works on every violating path and stopped on a released
  # driver that it may not buffer (RSZ-3009), so it is not used here.
  # The delay cell goes in front of a released register's pin in some cases, which the resizer refuses on a
  # dont_touch cell (RSZ-3017), so the endpoints' own cells and nets are released for this step only.
  set endpoint_cells {}
  foreach name [dict get $plan endpoints] {
    set inst [$block findInst [file dirname $name]]
    set net [[$inst findITerm [file tail $name]] getNet]
    foreach object [list $inst $net] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend endpoint_cells $object
      }
    }
  }
  set room [expr {$::env(ECO1_SETUP_MARGIN_PS) + 40}]
  set mended 0
  foreach mode {capture shift} {
    if {$mode eq "shift"} {
      set_case_analysis 1 [get_ports scan_en]
    }
    for {set round 0} {$round < 24} {incr round} {
      set places [dict create]
      foreach pin $ends {
        # a path object lasts only until the next search, so each one is read out at once
        set worst {}
        foreach corner {ff ss} {
          set slack [endpoint_slack [list $pin] $corner min]
          if {$slack < $::env(ECO1_HOLD_MARGIN_PS) && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $corner]
          }
        }
        if {$worst eq ""} continue
        lassign $worst slack corner
        set candidates [list [get_full_name $pin]]
        set path [lindex [find_timing_paths -to $pin -corner $corner -path_delay min] 0]
        foreach point [lreverse [get_property $path points]] {
          set load [get_full_name [get_property $point pin]]
          if {[get_property [get_property $point pin] direction] ne "input" || $load eq [get_full_name $pin] ||
              ![regexp {^(.*)/[^/]+$} $load -> owner]} {
            continue
          }
          if {[dict exists $open_cells [string map {\\ ""} $owner]]} {
            lappend candidates $load
          }
        }
        set place ""
        foreach candidate $candidates {
          set setup [lindex [find_timing_paths -through [get_pins $candidate] -corner ss -path_delay max] 0]
          if {$setup eq "" || [get_property $setup slack] >= $room} {
            set place $candidate
            break
          }
        }
        if {$place eq ""} {
          puts [format "eco1 hold: %s %.1f ps, no place on its path keeps setup room" [get_full_name $pin] $slack]
          continue
        }
        dict set places $place [expr {$slack < $::env(ECO1_HOLD_MARGIN_PS) - 40 ? 3 : 1}]
      }
      if {![dict size $places]} break
      puts "eco1 hold: $mode round $round: [join [lsort [dict keys $places]] {, }]"
      unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
      # each delay cell starts on its load's place, which legalization keeps it near; left where the command puts
      # it, its wire to the load was estimated long enough to take 190 ps of setup
      foreach place [dict keys $places] {
        insert_buffer -buffer_cell [lindex $::env(TOP_HOLD_CELLS) [dict get $places $place]] -load_pins [list $place] \
          -buffer_name eco1_hold_$mended -net_name eco1_hold_net
        set load [get_pins $place]
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        incr mended
      }
      set_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
    }
    set_case_analysis 0 [get_ports scan_en]
  }
  foreach inst $endpoint_cells {
    $inst setDoNotTouch 1
  }
  puts "eco1 hold: $mended delay cells on the hold paths of ECO endpoints"
  report_endpoints "eco1 repaired" $ends
  foreach pin $ends {
    set setup [endpoint_slack [list $pin] ss max]
    set hold [expr {min([endpoint_slack [list $pin] ff min], [endpoint_slack [list $pin] ss min])}]
    if {$setup < $::env(ECO1_SETUP_MARGIN_PS) || $hold < $::env(ECO1_HOLD_MARGIN_PS)} {
      puts [format "eco1 endpoint under its margins: %s setup %.1f ps at SS, hold %.1f ps" [get_full_name $pin] \
        $setup $hold]
    }
  }
  report_checks -path_delay max -to $ends -group_path_count [llength $ends] -endpoint_path_count 1 -corner ss \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_eco1_2_repair.setup.rpt
  report_checks -path_delay min -to $ends -group_path_count [llength $ends] -endpoint_path_count 1 -corner ff \
    -format full_clock_expanded -digits 1 > $reports/6_eco1_2_repair.hold.rpt

  # Headroom of each leaf that gains a register: no slew or capacitance violation on its driver or sinks, timed on
  # the released extraction with the branch estimated.
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/6_eco1_2_repair.limits.rpt
  file delete $reports/6_eco1_2_repair.leaves.rpt
  set channel [open $reports/6_eco1_2_repair.limits.rpt]
  set limits [regexp -all -inline {\S+} [string map {\\ ""} [read $channel]]]
  close $channel
  foreach name [dict get $plan clock_leaves] {
    set net [$block findNet $name]
    set pins [string map {\\ ""} [net_pins $net]]
    set found 0
    foreach pin $pins {
      if {[lsearch -exact $limits $pin] >= 0} {
        incr found
      }
    }
    report_net -digits 1 $name >> $reports/6_eco1_2_repair.leaves.rpt
    puts "eco1 leaf $name: [llength $pins] pins, $found over a slew or capacitance limit"
    if {$found} {
      incr errors
    }
  }

  # Only the new cells are legalized; every released cell is locked where it stands.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose -report_file_name $reports/6_eco1_2_repair.placement.rpt} message]} {
    puts "check_placement: $message"
    incr errors
  }

  # cells that the repair added, moved or resized
  set repaired {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend repaired $name
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {![dict exists $open_cells [regsub -all {\\} $name ""]]} {
        lappend moved $name
      }
    }
  }
  puts "eco1 repair: [llength $repaired] cells added by the repair, [llength $moved] released cells changed"
  if {[llength $moved]} {
    puts "eco1 repair: released cells changed: [lrange $moved 0 9]"
    incr errors
  }

  # Nets to route: those whose pins changed since the release, except the clock leaves, which keep their wires and
  # gain a branch.
  set leaves [dict create]
  foreach name [dict get $plan clock_leaves] {
    dict set leaves $name 1
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {[dict exists $open_nets $name] || ![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} continue
    if {[dict exists $leaves $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set channel [open $build/6_eco1_2_repair.nets w]
  puts $channel [join $rerouted \n]
  close $channel
  puts "eco1 repair: [llength $rerouted] nets to route, [dict size $leaves] clock leaves keep their wires"
  top_report_cells "eco1"

  # Only the nets to route are marked for the incremental global route, which takes up the wires of every net that it
  # routes again; the clock leaves are left out so that their wires stay.
  global_route -start_incremental
  foreach name $rerouted {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  if {[catch {global_route -end_incremental -congestion_report_file $reports/6_eco1_2_repair.congestion.rpt} message]} {
    puts "grt: $message"
    write_db $build/6_eco1_2_repair.failed.odb
    exit 1
  }
  puts "eco1 nets without wires or guides: [llength [unguided_nets]]"
  incr errors [check_supplies]
  puts "eco1 repair checks: $errors errors"
  if {$errors} {
    write_db $build/6_eco1_2_repair.failed.odb
    exit 1
  }
  write_db $build/6_eco1_2_repair.odb
  exit
}

# Guides for the nets that the edit created, which the incremental global route leaves without any on a routed
# database. A wireless copy is routed globally from the start, and only those nets' guides are kept.
if {$step eq "guides"} {
  read_db $build/6_eco1_2_repair.odb
  top_parasitics_setup
  set block [ord::get_db_block]
  make_branches $block [read_plan]
  set targets [lmap net [unguided_nets] { $net getName }]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $::env(TOP_ROUTING_LAYERS) 0.25
  global_route -congestion_report_file $reports/6_eco1_3_guides.congestion.rpt
  set channel [open $build/6_eco1_3_guides.txt w]
  set missing 0
  foreach name $targets {
    set guides [[$block findNet $name] getGuides]
    if {![llength $guides]} {
      incr missing
    }
    foreach guide $guides {
      set box [$guide getBox]
      puts $channel [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax]]
    }
  }
  close $channel
  puts "eco1 guides: [llength $targets] nets without guides, $missing left without"
  exit [expr {$missing > 0}]
}

# Route of the changed nets; every other wire stays. The stage fails on any violation in the router's report and on
# any signal net left without wires.
if {$step eq "route"} {
  read_db $build/6_eco1_3_fixed.odb
  top_parasitics_setup
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set branches [make_branches $block [read_plan]]
  set channel [open $build/6_eco1_3_guides.txt]
  while {[gets $channel line] >= 0} {
    lassign $line name layer via_layer x_min y_min x_max y_max
    odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x_min $y_min $x_max $y_max] 0
  }
  close $channel
  set unguided [llength [unguided_nets]]
  puts "eco1 nets without wires or guides before the route: $unguided"
  if {$unguided} {
    exit 1
  }
  # Every released wire is FIXED in this database, so that the router draws only the nets without wires and can rip
  # up no released net to clear a marker; a marker that only a released wire could clear fails the join.
  if {[catch {detailed_route -output_drc $reports/6_eco1_4_route.drc.rpt \
    -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS) -verbose 1} message]} {
    puts "route: $message"
    write_db $build/6_eco1_4_route.failed.odb
    exit 1
  }
  write_db $build/6_eco1_4_routed.odb
  exit
}

# The router's markers are checked and the branches joined to their leaves in a session of its own, on the routed
# database with the branch nets still apart.
if {$step eq "join"} {
  read_db $build/6_eco1_4_routed.odb
  set block [ord::get_db_block]
  set branches [lmap branch [branch_list $block [read_plan]] { lreplace $branch 0 0 [$block findNet [lindex $branch 0]] }]

  # markers: each must be the short of a released net's wire on its branch's anchor pin
  set expected {}
  foreach branch $branches {
    lassign $branch net leaf pin register anchor anchor_pin
    set own [string map {\\ ""} [list net:[$net getName] net:[$leaf getName] iterm:[$anchor getName]/$anchor_pin \
      iterm:[$register getName]/$pin]]
    lappend expected [list $own [$leaf getName] [[$anchor findITerm $anchor_pin] getBBox]]
  }
  set violations 0
  set anchored 0
  set text ""
  if {[file exists $reports/6_eco1_4_route.drc.rpt]} {
    set channel [open $reports/6_eco1_4_route.drc.rpt]
    set text [string map {\\ ""} [read $channel]]
    close $channel
  }
  set dbu [$block getDbUnitsPerMicron]
  set number {\s*([-0-9.]+)\s*}
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $marker -> sources] ||
        ![regexp "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $marker -> \
          x_min y_min x_max y_max layer]} {
      puts "eco1: marker not understood: [string map {\n " "} [string range $marker 0 300]]"
      incr violations
      continue
    }
    set known 0
    foreach item $expected {
      lassign $item own leaf_name box
      if {"net:$leaf_name" ni $sources} continue
      if {[llength [lmap source $sources { if {$source in $own} continue; set source }]]} continue
      if {$x_max * $dbu < [$box xMin] - $dbu || $x_min * $dbu > [$box xMax] + $dbu} continue
      if {$y_max * $dbu < [$box yMin] - $dbu || $y_min * $dbu > [$box yMax] + $dbu} continue
      set known 1
    }
    if {$known} {
      incr anchored
    } else {
      puts "eco1 marker:[string map {\n " "} [string range $marker 0 300]]"
      incr violations
    }
  }
  puts "eco1 route markers: $anchored on branch anchors, $violations others"

  # branches joined to their leaves
  foreach branch $branches {
    lassign $branch net leaf pin register anchor anchor_pin
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts "eco1: [$net getName] to [$register getName] has no wires"
      incr violations
      continue
    }
    [$leaf getWire] append $wire
    odb::dbWire_destroy $wire
    foreach term [list [$register findITerm $pin] [$anchor findITerm $anchor_pin]] {
      $term disconnect
      $term connect $leaf
    }
    odb::dbNet_destroy $net
  }
  puts "eco1 route violations: $violations"
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    puts "eco1: [$net getName] has no wires"
    incr unrouted
  }
  puts "eco1 unrouted nets: $unrouted"
  if {$violations || $unrouted} {
    write_db $build/6_eco1_4_route.failed.odb
    exit 1
  }
  write_db $build/6_eco1_4_joined.odb
  exit
}

puts "eco1: unknown step $step"
exit 1
