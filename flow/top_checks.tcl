# Macros and tiles: placed and fixed, inside the core, on the manufacturing grid, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set errors 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check_macros: $name is [$inst getPlacementStatus]"
      incr errors
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      puts "check_macros: $name lies outside the core"
      incr errors
    }
    if {$x1 % $grid || $y1 % $grid} {
      puts "check_macros: $name is off the manufacturing grid"
      incr errors
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        puts "check_macros: $name overlaps $other_name"
        incr errors
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  puts "check_macros: [llength $boxes] macros, $errors errors"
  return $errors
}

# Every supply pin of every instance is on a supply net of its own kind.
proc check_supplies {} {
  set errors 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr errors
      }
    }
  }
  puts "check_supplies: $count supply pins, $errors unconnected"
  return $errors
}

# The constraints are read with their messages kept: a name that matches nothing fails the stage.
proc read_constraints {sdc} {
  tee -variable messages "read_sdc $sdc"
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  foreach line $unmatched {
    puts "read_constraints: $line"
  }
  return [llength $unmatched]
}

# An unclocked register, an unconstrained endpoint, a combinational loop or a clock on a clock fails the stage.
proc check_constraints {report} {
  tee -file $report -quiet "check_setup -verbose"
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set problems [llength [lsearch -all -regexp $lines {^Warning|^Error|^\[}]]
  puts "check_constraints: $problems findings, see $report"
  return $problems
}

# Tiles in one row with one orientation, so psum_out bit i meets psum_in bit i of the next tile at the same height,
# and no plain channel between neighbours wider than the limit.
proc check_channels {tile_master limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {![llength $tiles]} {
    puts "check_channels: no $tile_master instance"
    return 1
  }
  set errors 0
  set first [lindex $tiles 0 1]
  set row [[$first getBBox] yMin]
  set widest 0.0
  set narrowest inf
  set previous ""
  foreach entry [lsort -integer -index 0 $tiles] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$box yMin] != $row || [$inst getOrient] ne [$first getOrient]} {
      puts "check_channels: [$inst getName] leaves the row or its orientation"
      incr errors
    }
    if {$previous ne ""} {
      set channel [expr {([$box xMin] - [[$previous getBBox] xMax]) / double($dbu)}]
      set widest [expr {max($widest, $channel)}]
      set narrowest [expr {min($narrowest, $channel)}]
      if {$channel <= 0 || $channel > $limit_um} {
        puts [format "check_channels: %.3f um between %s and %s" $channel [$previous getName] [$inst getName]]
        incr errors
      }
    }
    set previous $inst
  }
  puts [format "check_channels: %d tiles, channels %.3f to %.3f um, limit %.1f um, %d errors" [llength $tiles] \
    $narrowest $widest $limit_um $errors]
  return $errors
}

# Ports by edge: the streams in on the west, the results out on the east, every other port on the south, and
# nothing on the north.
proc check_pin_sides {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set errors 0
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
      puts "check_pin_sides: $name has [llength $pins] pins"
      incr errors
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    if {[regexp {^s_(act|grad)_} $name]} {
      set expected west
    } elseif {[regexp {^m_res_} $name]} {
      set expected east
    } else {
      set expected south
    }
    if {$side ne $expected} {
      puts "check_pin_sides: $name on the $side edge, expected $expected"
      incr errors
    }
    if {[dict exists $sides $side]} {
      dict incr sides $side
    }
  }
  puts "check_pin_sides: west [dict get $sides west], east [dict get $sides east], south [dict get $sides south],\
    north [dict get $sides north] ports, $errors errors"
  return $errors
}

# Every signal port that switches meets exactly one buffer, inverter or delay cell, beside its pin. Hold repair puts a
# delay cell between an input and its buffer. An unread input meets nothing, a constant output sits on a tie cell's
# net, and the clock ports are left to the tree.
proc check_port_buffers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set errors 0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set tied 0
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    incr count
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] != 1 || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
      puts "check_port_buffers: [$bterm getName] meets [llength $iterms] pins, the first on [$master getName]"
      incr errors
    }
  }
  puts "check_port_buffers: $count ports, $errors without a buffer of their own"
  return $errors
}
