# the tile's insertion delay from the tile views' pin clock file: mean ps at each corner
proc read_tile_insertion {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set found {}
  foreach corner {ss ff} {
    set start [string first "\"$corner\"" $text]
    if {$start < 0 || ![regexp -start $start {"mean_ps"\s*:\s*([-0-9.eE]+)} $text -> value]} {
      error "read_tile_insertion: no $corner mean_ps in $path"
    }
    dict set found $corner $value
  }
  return $found
}

proc center_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc center_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc nearest {positions x} {
  set best 0
  set index 0
  foreach position $positions {
    if {abs($position - $x) < abs([lindex $positions $best] - $x)} {
      set best $index
    }
    incr index
  }
  return $best
}

# A buffer at x, y (database units) from the input net; returns its new output net. Nets take a suffix because a
# net and an instance may not share a name in the netlist.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int(round($x))}] [expr {int(round($y))}]
  $inst setPlacementStatus PLACED
  return $output
}

# binary trunk over the sorted leaf positions; returns the leaf nets in the same order
proc build_trunk {input positions y segment} {
  if {[llength $positions] & ([llength $positions] - 1)} {
    error "build_trunk: [llength $positions] leaves is not a power of two"
  }
  set ::trunk_leaves {}
  trunk_node $input $positions $y $segment 0 0
  return $::trunk_leaves
}

proc trunk_node {input positions y segment level index} {
  set x [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
  if {[llength $positions] == 1} {
    lappend ::trunk_leaves [clock_buffer clock_leaf_$index $::env(TOP_CTS_TRUNK_BUFFER) $x $y $input]
    return
  }
  set net [clock_buffer clock_trunk_${level}_$index $::env(TOP_CTS_TRUNK_BUFFER) $x $y $input]
  set half [expr {[llength $positions] / 2}]
  foreach side {0 1} {
    set child [lrange $positions [expr {$side * $half}] [expr {$side * $half + $half - 1}]]
    set child_x [expr {([lindex $child 0] + [lindex $child end]) / 2.0}]
    set steps [expr {max(1, int(ceil(abs($child_x - $x) / $segment - 1e-6)))}]
    set feed $net
    set child_index [expr {2 * $index + $side}]
    for {set step 1} {$step < $steps} {incr step} {
      set repeater_x [expr {$x + ($child_x - $x) * $step / $steps}]
      set feed [clock_buffer clock_trunk_${level}_${child_index}_repeater_$step $::env(TOP_CTS_TRUNK_BUFFER) \
        $repeater_x $y $feed]
    }
    trunk_node $feed $child $y $segment [expr {$level + 1}] $child_index
  }
}

# instance names of the flip-flops on a net
proc sink_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# SRAM clusters: the two banks of a pair, the two gradient banks, and each row of partial banks
proc memory_cluster {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^pair\[(\d+)\]} $plain -> pair]} {
    return pair_$pair
  }
  if {[regexp {^grad_bank} $plain]} {
    return gradient
  }
  if {[regexp {^psum_bank\[(\d+)\]} $plain -> bank]} {
    return partial_[expr {$bank / 2}]
  }
  error "memory_cluster: no cluster for $name"
}

proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"]
}

# rising clock arrival at a pin, ps at each corner, midway between early and late
proc pin_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $found]} {
    error "pin_arrival: no clock arrival at [get_full_name $pin]"
  }
  set clock [lindex [dict keys $found] 0]
  return [dict map {corner seconds} [dict get $found $clock] { expr {$seconds * 1e12} }]
}

# {mean min max count} in ps for each corner of each group
proc group_arrivals {groups} {
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set registers [get_full_name [$pin instance]] [dict map {corner seconds} $corners { expr {$seconds * 1e12} }]
    }
  }
  set found {}
  dict for {name group} $groups {
    set times {}
    if {[dict get $group kind] in {registers axi}} {
      foreach sink [dict get $group sinks] {
        set plain [string map {\\ {}} $sink]
        if {![dict exists $registers $plain]} {
          error "group_arrivals: no clock arrival at $sink"
        }
        dict for {corner time} [dict get $registers $plain] {
          dict lappend times $corner $time
        }
      }
    } else {
      set members [dict get $group sinks]
      foreach iterm $members {
        dict for {corner time} [pin_arrival [sta_pin $iterm]] {
          dict lappend times $corner $time
        }
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      dict set found $name $corner [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] \
        [lindex $values end] [llength $values]]
    }
  }
  return $found
}

proc report_groups {groups arrivals path} {
  set channel [open $path w]
  puts $channel [format "%-60s %6s %8s %8s %8s %8s %8s %8s" group sinks "SS mean" "SS min" "SS max" "FF mean" "FF min" "FF max"]
  dict for {name group} $groups {
    lassign [dict get $arrivals $name ss] mean_ss min_ss max_ss count
    lassign [dict get $arrivals $name ff] mean_ff min_ff max_ff
    puts $channel [format "%-60s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [string map {\\ {}} $name] $count \
      $mean_ss $min_ss $max_ss $mean_ff $min_ff $max_ff]
  }
  close $channel
}

# the lead each group keeps over the registers' mean arrival, ps
proc group_lead {group corner tile_insertion memory_early} {
  switch [dict get $group kind] {
    tile {
      return [dict get $tile_insertion $corner]
    }
    memory {
      return [expr {$corner eq "ff" ? $memory_early : 0.0}]
    }
    default {
      return 0.0
    }
  }
}

# The target is the latest arrival that some group can't come before: the latest register group, or a tile pin
# or SRAM tap plus its lead. The SRAM taps are sized at FF alone.
proc balance_targets {groups arrivals tile_insertion memory_early} {
  set targets {ss 0.0 ff 0.0}
  dict for {name group} $groups {
    foreach corner {ss ff} {
      if {[dict get $group kind] eq "memory" && $corner eq "ss"} continue
      set need [expr {[lindex [dict get $arrivals $name $corner] 0] + [group_lead $group $corner $tile_insertion $memory_early]}]
      dict set targets $corner [expr {max([dict get $targets $corner], $need)}]
    }
  }
  return $targets
}

proc group_want {group targets tile_insertion memory_early corner} {
  return [expr {[dict get $targets $corner] - [group_lead $group $corner $tile_insertion $memory_early]}]
}

# The counts of long pads (a trunk buffer and a segment of wire, which scale between corners as the trunk does) and
# short pads (a small buffer) that bring a group closest to its target, at FF alone for an SRAM tap.
proc pad_count {group base targets tile_insertion memory_early steps {long_max 16}} {
  set best {0 0}
  set best_error inf
  for {set long 0} {$long <= $long_max} {incr long} {
    for {set short 0} {$short <= 12} {incr short} {
      set error 0.0
      foreach corner {ss ff} {
        if {[dict get $group kind] eq "memory" && $corner eq "ss"} continue
        set arrival [expr {[dict get $base $corner] + $long * [dict get $steps long $corner] + \
          $short * [dict get $steps short $corner]}]
        set error [expr {max($error, abs($arrival - [group_want $group $targets $tile_insertion $memory_early $corner]))}]
      }
      # a pad more must win by a picosecond
      set error [expr {$error + 0.1 * ($long + $short)}]
      if {$error < $best_error} {
        set best [list $long $short]
        set best_error $error
      }
    }
  }
  return $best
}

# the pins at a group's input: its root buffer, or the loads of the s_axi_aclk port
proc group_pins {group} {
  if {[dict get $group kind] eq "axi"} {
    set net [[ord::get_db_block] findNet [dict get $group net]]
    return [lmap iterm [$net getITerms] { sta_pin $iterm }]
  }
  return [lmap iterm [dict get $group pins] { sta_pin $iterm }]
}

# the odb pin at the group's input
proc group_input {group} {
  if {[dict get $group kind] eq "axi"} {
    set net [[ord::get_db_block] findNet [dict get $group net]]
    return [lindex [$net getITerms] 0]
  }
  return [lindex [dict get $group pins] 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Long pads alternate between the group's root and a point one segment toward the middle of the strip, so each
# drives one segment of wire and the last sits beside the leaf. Short pads sit beside the leaf.
proc add_pads {group index long short} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [group_input $group]
  lassign [[$input getInst] getLocation] x y
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
  set step [expr {($x < $middle ? 1 : -1) * $::env(TOP_CTS_SEGMENT_UM) * $dbu}]
  set pins [group_pins $group]
  for {set pad 0} {$pad < $long + $short} {incr pad} {
    if {$pad < $long} {
      set cell $::env(TOP_CTS_TRUNK_BUFFER)
      set pad_x [expr {($long - 1 - $pad) % 2 ? $x + $step : $x}]
      set kind long
    } else {
      set cell $::env(TOP_CTS_PAD_BUFFER)
      set pad_x $x
      set kind short
    }
    set name clock_pad_${index}_[llength [dict get $::clock_pads $index]]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$pad_x / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    set inst [net_driver [$input getNet]]
    set input [$inst findITerm A]
    set pins [list [sta_pin $input]]
    dict lappend ::clock_pads $index [list [$inst getName] $kind]
  }
}

# takes out the short pad next to the leaf: its loads go to its input net
proc drop_short_pad {index} {
  set block [ord::get_db_block]
  set entry [lindex [dict get $::clock_pads $index] end]
  lassign $entry name kind
  if {$kind ne "short"} {
    return 0
  }
  # The resizer takes the pad out, so that the timer and the parasitics estimator see the change. Moving the loads
  # and destroying the cell in the database left the estimator inconsistent (EST-0104 at the next estimate).
  remove_buffers [get_cells $name]
  if {[$block findInst $name] ne "NULL"} {
    error "clock pad $name was not removed"
  }
  dict set ::clock_pads $index [lrange [dict get $::clock_pads $index] 0 end-1]
  return 1
}

proc pad_groups {groups arrivals targets tile_insertion memory_early steps} {
  set ::clock_pads {}
  set counts {}
  set index 0
  dict for {name group} $groups {
    dict set ::clock_pads $index {}
    set base [dict map {corner values} [dict get $arrivals $name] { lindex $values 0 }]
    lassign [pad_count $group $base $targets $tile_insertion $memory_early $steps] long short
    add_pads $group $index $long $short
    dict set counts $name [list $long $short]
    incr index
  }
  return $counts
}

# The long pads stay; the short ones are recounted from the arrivals measured with the pads in place. Where twelve
# short pads fall short, up to four long pads are added after them.
proc correct_pads {groups before after counts targets tile_insertion memory_early steps} {
  set index 0
  dict for {name group} $groups {
    lassign [dict get $counts $name] long short
    set base [dict map {corner values} [dict get $after $name] { lindex $values 0 }]
    foreach corner {ss ff} {
      dict set base $corner [expr {[dict get $base $corner] - $short * [dict get $steps short $corner]}]
    }
    lassign [pad_count $group $base $targets $tile_insertion $memory_early $steps 4] extra count
    if {$count > $short} {
      add_pads $group $index 0 [expr {$count - $short}]
    }
    for {set have $short} {$have > $count} {incr have -1} {
      drop_short_pad $index
    }
    if {$extra > 0} {
      add_pads $group $index $extra 0
    }
    dict set counts $name [list [expr {$long + $extra}] $count]
    incr index
  }
  return $counts
}

proc tree_add {name tree corner value} {
  upvar $name trees
  set values {}
  if {[dict exists $trees $tree $corner]} {
    set values [dict get $trees $tree $corner]
  }
  dict set trees $tree $corner [linsert $values end $value]
}

# insertion and skew of each tree at both corners: the top's clk registers, the tile pins (and the tile registers
# behind them, by the tile's insertion), the SRAM pins and the s_axi_aclk registers
proc report_trees {groups arrivals tile_insertion path} {
  set trees {}
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        tree_add trees "$clock registers" $corner [expr {$seconds * 1e12}]
      }
    }
  }
  dict for {name group} $groups {
    set kind [dict get $group kind]
    if {$kind ni {tile memory}} continue
    set members [dict get $group sinks]
    foreach iterm $members {
      dict for {corner time} [pin_arrival [sta_pin $iterm]] {
        tree_add trees "clk [expr {$kind eq {tile} ? {tile pins} : {SRAM pins}}]" $corner $time
        if {$kind eq "tile"} {
          tree_add trees "clk tile registers" $corner [expr {$time + [dict get $tile_insertion $corner]}]
        }
      }
    }
  }
  set lines {}
  foreach tree {"clk registers" "clk tile registers" "clk tile pins" "clk SRAM pins" "s_axi_aclk registers"} {
    if {![dict exists $trees $tree]} continue
    foreach corner {ss ff} {
      set values [lsort -real [dict get $trees $tree $corner]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "cts %s %s: insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps, %d sinks" $tree \
        [string toupper $corner] $mean [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
        [llength $values]]
    }
  }
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Groups of the built tree, found by the names of the tree stage's root buffers: the pins that a new pad drives, and
# the sinks below them, through buffers and clock gates. The s_axi_aclk tree is one group from its port.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set next [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$next ne "NULL"} {
      lappend sinks {*}[tree_sinks $next]
    }
  }
  return $sinks
}

proc built_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(tile|gate|tap|memory)_} [$inst getName] -> kind]} continue
    set kind [dict get {tile tile gate registers tap registers memory memory} $kind]
    dict set groups [$inst getName] [dict create kind $kind input [list [$inst findITerm A]] \
      sinks [tree_sinks [[$inst findITerm Y] getNet]]]
  }
  set port_net [[$block findBTerm s_axi_aclk] getNet]
  dict set groups axi [dict create kind registers input [$port_net getITerms] sinks [tree_sinks $port_net]]
  return $groups
}

# mean arrival of a group's sinks at each corner, ps; a tile's registers follow its pin by the tile's insertion
proc sink_means {group tile_insertion} {
  # the arrivals are read from the timer's paths, so timing is brought up to date first
  sta::worst_slack_cmd max
  set times {}
  foreach iterm [dict get $group sinks] {
    dict for {corner time} [pin_arrival [sta_pin $iterm]] {
      if {[dict get $group kind] eq "tile"} {
        set time [expr {$time + [dict get $tile_insertion $corner]}]
      }
      dict lappend times $corner $time
    }
  }
  return [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# the short pad that drives a group's input pins, or nothing
proc short_pad {group} {
  set pins [dict get $group input]
  if {[llength $pins] != 1} {
    return ""
  }
  set driver [net_driver [[lindex $pins 0] getNet]]
  if {$driver eq "NULL" || ![regexp {^clock_(pad|trim)_} [$driver getName]] ||
      [[$driver getMaster] getName] ne $::env(TOP_CTS_PAD_BUFFER)} {
    return ""
  }
  return $driver
}

# One round of trims toward the tiles' register mean: short pads are added ahead of an early group's input and taken
# out ahead of a late one, the tiles' own included. SRAM pins are sized at FF alone, the early amount ahead of the target.
proc trim_groups {groups tile_insertion steps memory_early report} {
  if {![info exists ::clock_trims]} {
    set ::clock_trims 0
  }
  set means {}
  set tiles {}
  dict for {name group} $groups {
    set mean [sink_means $group $tile_insertion]
    dict set means $name $mean
    if {[dict get $group kind] eq "tile"} {
      foreach corner {ss ff} {
        dict lappend tiles $corner [dict get $mean $corner]
      }
    }
  }
  set target [dict map {corner values} $tiles { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set channel [open $report w]
  puts $channel [format "%-40s %6s %8s %8s %6s" group sinks "SS mean" "FF mean" change]
  set added 0
  set removed 0
  dict for {name group} $groups {
    set mean [dict get $means $name]
    set best 0
    set best_error inf
    for {set count -12} {$count <= 12} {incr count} {
      set error 0.0
      foreach corner {ss ff} {
        set want [dict get $target $corner]
        if {[dict get $group kind] eq "memory"} {
          if {$corner eq "ss"} continue
          set want [expr {$want - $memory_early}]
        }
        set error [expr {max($error, abs([dict get $mean $corner] + $count * [dict get $steps $corner] - $want))}]
      }
      set error [expr {$error + 0.1 * abs($count)}]
      if {$error < $best_error} {
        set best $count
        set best_error $error
      }
    }
    set change 0
    for {} {$change > $best} {incr change -1} {
      set pad [short_pad $group]
      if {$pad eq ""} break
      remove_buffers [get_cells [$pad getName]]
      incr removed
    }
    for {} {$change < $best} {incr change} {
      set pins [dict get $group input]
      lassign [[[lindex $pins 0] getInst] getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set pad_name clock_trim_[incr ::clock_trims]
      while {[[ord::get_db_block] findInst $pad_name] ne "NULL"} {
        set pad_name clock_trim_[incr ::clock_trims]
      }
      insert_buffer -buffer_cell $::env(TOP_CTS_PAD_BUFFER) -load_pins [lmap iterm $pins { sta_pin $iterm }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $pad_name \
        -net_name ${pad_name}_net
      dict set groups $name input [list [[net_driver [[lindex $pins 0] getNet]] findITerm A]]
      set group [dict get $groups $name]
      incr added
    }
    puts $channel [format "%-40s %6d %8.1f %8.1f %+6d" $name [llength [dict get $group sinks]] [dict get $mean ss] \
      [dict get $mean ff] $change]
  }
  puts $channel [format "target SS %.1f ps, FF %.1f ps" [dict get $target ss] [dict get $target ff]]
  close $channel
  puts [format "clock trim: target SS %.1f ps, FF %.1f ps, %d pads added, %d removed" [dict get $target ss] \
    [dict get $target ff] $added $removed]
  return $groups
}

# spread of the group means against the tiles' register mean at each corner
proc report_balance {groups tile_insertion label} {
  set values {}
  dict for {name group} $groups {
    set mean [sink_means $group $tile_insertion]
    dict for {corner time} $mean {
      dict lappend values $corner,[dict get $group kind] $time
    }
  }
  foreach corner {ss ff} {
    set tiles [dict get $values $corner,tile]
    set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
    set line [format "%s %s: tile registers %.1f ps" $label [string toupper $corner] $tile_mean]
    foreach kind {registers memory} {
      set times [lsort -real [dict get $values $corner,$kind]]
      append line [format ", %s groups %+.1f to %+.1f" $kind [expr {[lindex $times 0] - $tile_mean}] \
        [expr {[lindex $times end] - $tile_mean}]]
    }
    puts $line
  }
}

# Registers and macros far from their tree buffer get a buffer of their own amid them; the tree's own buffers are
# left where the builder put them. In run D the tree builder left four pair[7] gradient registers 105 um from their
# leaf buffer, at 79.3 ps of clock slew at TT.
proc split_far_sinks {reach_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set splits 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
        lappend far [list $sink_x $sink_y $iterm]
      }
    }
    # far sinks in runs along x, each no wider than the reach
    set runs {}
    set run {}
    foreach sink [lsort -integer -index 0 $far] {
      if {[llength $run] && [lindex $sink 0] - [lindex $run 0 0] > $reach} {
        lappend runs $run
        set run {}
      }
      lappend run $sink
    }
    if {[llength $run]} {
      lappend runs $run
    }
    foreach run $runs {
      set run_x [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 0 }]] / double([llength $run]) / $dbu}]
      set run_y [expr {[tcl::mathop::+ {*}[lmap sink $run { lindex $sink 1 }]] / double([llength $run]) / $dbu}]
      set name clock_split_$splits
      insert_buffer -buffer_cell $cell -load_pins [lmap sink $run { sta_pin [lindex $sink 2] }] \
        -location [list $run_x $run_y] -buffer_name $name -net_name ${name}_net
      incr splits
    }
  }
  puts "cts far sinks: $splits buffers added"
  return $splits
}

# A clock gate whose registers spread wider than the span is cloned once for each trunk leaf that its registers are
# nearest to. Every clone takes the gate's enable and test inputs, stands amid its registers and hangs on its own
# leaf, so that no gated tree runs the length of the strip. Returns the clock inputs of the gates and clones.
proc clone_gates {gates leaf_x span_um} {
  set block [ord::get_db_block]
  set span [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set result {}
  set clones 0
  foreach gate $gates {
    lappend result $gate
    set inst [$gate getInst]
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set xs [lsort -real [lmap iterm $sinks { center_x $iterm }]]
    if {[llength $xs] < 2 || [lindex $xs end] - [lindex $xs 0] <= $span} continue
    set clusters {}
    foreach iterm $sinks {
      dict lappend clusters [nearest $leaf_x [center_x $iterm]] $iterm
    }
    # the largest cluster keeps the gate
    set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {leaf members} $clusters { llength $members }]] 0]
    dict for {leaf members} $clusters {
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $members { center_x $iterm }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $members { center_y $iterm }]] / [llength $members]}]
      if {$leaf == $keep} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        continue
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$leaf"]
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK GCLK} || [$iterm getNet] eq "NULL"} continue
        [$clone findITerm $name] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_leaf$leaf"]
      [$clone findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm connect $net
      }
      $clone setLocation [expr {int($x)}] [expr {int($y)}]
      $clone setPlacementStatus PLACED
      lappend result [$clone findITerm CLK]
      incr clones
    }
  }
  puts "cts clock gates: $clones clones"
  return $result
}
