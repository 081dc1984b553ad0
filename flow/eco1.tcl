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
# gain a register too, so that the repair can neither size a released cell nor buffer a leaf. Every net is timed on
# placement estimates: with the released route's SPEF read, a net that the SPEF lacks has no wire at all, and the
# new nets were timed as ideal wires.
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

  # New gates on the worst path of each ECO endpoint under the setup margin take the drive strength and Vt (LVT or
  # SLVT) that give that endpoint the most slack, each trial on estimates made again, since a replaced cell's nets
  # otherwise keep no parasitics and time as ideal wires. The resizer's own setup repair is not used: on estimates it
  # works from the worst released paths, which it may not touch, and it stopped trying to move a new gate's pin off
  # the rst_n line, which keeps its wires (ODB-0372).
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
        estimate_parasitics -placement
        lappend trials [list [endpoint_slack [list $pin] ss max] [[[ord::get_db] findMaster $variant] getWidth] \
          [expr {$vt eq "SL"}] $variant]
      }
      # of the variants within 5 ps of the most slack, LVT before SLVT and then the narrowest, so that a gate on a
      # long wire keeps a sharp edge for the delay cells that hold may put behind it
      set most [lindex [lsort -real -decreasing -index 0 $trials] 0 0]
      set near [lmap trial $trials { if {[lindex $trial 0] < $most - 5} continue; set trial }]
      set best [lindex [lsort -integer -index 2 [lsort -integer -index 1 $near]] 0]
      replace_cell $name [lindex $best 3]
      estimate_parasitics -placement
      if {[lindex $best 3] ne $master} {
        puts [format "eco1 size: %s %s to %s, %s %.1f ps" $name $master [lindex $best 3] [get_full_name $pin] \
          [lindex $best 0]]
        incr resized
      }
    }
  }
  puts "eco1 size: $resized new gates resized"
  report_endpoints "eco1 sized" $ends

  # Hold: a delay cell (HB2) on the hold path of each ECO endpoint under the margin at FF or SS, in capture and in
  # shift, up to twelve deep. It goes in front of the endpoint where setup at SS keeps the margin and 40 ps for the
  # cell, or else in front of the input of a new gate on the path, nearest the endpoint, through which setup keeps
  # that, so that a path that shares a gate with a setup-critical one (core_hold and rst_n into u_axil.open_reg) is
  # delayed on its own input. The resizer's own hold repair works on every violating path and stopped on a released
  # driver that it may not buffer (RSZ-3009), so it is not used here.
  # The delay cell goes in front of a released register's pin in some cases, which the resizer refuses on a
  # dont_touch cell (RSZ-3017), so the endpoints' own cells are released for this step only.
  set endpoint_cells {}
  foreach name [dict get $plan endpoints] {
    set inst [$block findInst [file dirname $name]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend endpoint_cells $inst
    }
  }
  set room [expr {$::env(ECO1_SETUP_MARGIN_PS) + 40}]
  set mended 0
  foreach mode {capture shift} {
    if {$mode eq "shift"} {
      set_case_analysis 1 [get_ports scan_en]
    }
    for {set round 0} {$round < 12} {incr round} {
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
        dict set places $place [get_full_name $pin]
      }
      if {![dict size $places]} break
      puts "eco1 hold: $mode round $round: [join [lsort [dict keys $places]] {, }]"
      unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
      # each delay cell starts on its load's place, which legalization keeps it near; left where the command puts
      # it, its wire to the load was estimated long enough to take 190 ps of setup
      foreach place [dict keys $places] {
        insert_buffer -buffer_cell [lindex $::env(TOP_HOLD_CELLS) 1] -load_pins [list $place] \
          -buffer_name eco1_hold_$mended -net_name eco1_hold_net
        set load [get_pins $place]
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        incr mended
      }
      set_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
      estimate_parasitics -placement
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
