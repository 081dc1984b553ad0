# READ_BACK_STEP is design or abstract in openroad, timing in sta. Lines for scripts/read_back.py start with a
# keyword; everything else is the tools' own log.
set step $::env(READ_BACK_STEP)
set cell $::env(READ_BACK_CELL)

proc all {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# every bit of the Liberty cell, as OpenSTA holds it
proc liberty_pins {cell} {
  set view [lindex [get_lib_cells */$cell] 0]
  if {$view eq ""} {
    error "read_back: no Liberty cell $cell"
  }
  foreach port [all [$view liberty_port_iterator]] {
    set bits [expr {[$port is_bus] ? [all [$port member_iterator]] : [list $port]}]
    foreach bit $bits {
      puts "lib_pin [get_name $bit] [sta::liberty_port_direction $bit]"
    }
  }
}

if {$step eq "design"} {
  read_db $::env(READ_BACK_DESIGN)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts "design [$block getName] [$block getDbUnitsPerMicron]"
  puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  exit
}

if {$step eq "abstract"} {
  read_lef $::env(READ_BACK_TECH_LEF)
  read_lef $::env(READ_BACK_LEF)
  read_liberty $::env(READ_BACK_LIB)
  read_verilog $::env(READ_BACK_WRAPPER)
  link_design ${cell}_wrapper
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts "instance [$inst getName] [$master getName] [$master getType] $dbu [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        puts "open [[$iterm getMTerm] getName]"
      }
    }
  }
  liberty_pins $cell
  exit
}

if {$step eq "timing"} {
  read_liberty $::env(READ_BACK_LIB)
  foreach lib $::env(READ_BACK_DRIVER_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(READ_BACK_WRAPPER)
  link_design ${cell}_wrapper
  liberty_pins $cell
  set_cmd_units -time ns -capacitance fF
  source $::env(READ_BACK_SDC)

  # worst slack of each port: from an input, to an output
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [sta::pin_direction [sta::get_port_pin $port]]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slack none
      foreach end $ends {
        set value [expr {[$end slack] * 1e9}]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      puts "slack $name $direction $delay $slack"
    }
  }
  exit
}

error "read_back: unknown step $step"
