# Timing model of a hardened block, for the level above it.
# write_timing_model gives each input's setup and hold as one number, timed at the transition that the session sets
# on the input and without the session's derates. Both matter at the top: the tile's act_word[103] at SS needs
# -56.5 ps of setup at 0 ps and -24.1 ps at 300 ps, and the 5% derate on its internal data and clock paths adds
# about 16 ps, which a top timed through the model never saw (run F: -11.9 ps through the model at 458 ps of
# transition against -28.1 ps in flat timing). The model's structure and its clock-to-output arcs are kept. Each
# setup and hold becomes a table over constrained_pin_transition, timed here with the derates.

# {input {setup {rise fall} hold {rise fall}}}, in ps, of every input with a path to a register. $groups is
# {clock inputs ...}. The session's constraints must give each input an input delay of 0 on its clock and no clock
# uncertainty, so that the setup slack is the period less the setup that the model means, and the hold slack is the
# hold's negative.
proc input_constraints {groups} {
  set found {}
  dict for {clock inputs} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach port $inputs {
      set pin [sta::get_port_pin $port]
      set name [get_full_name $port]
      foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
          set slack [get_property $pin slack_${side}_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
          }
          dict set found $name $check $edge [expr {$check eq "setup" ? $period - $slack : -$slack}]
        }
      }
    }
  }
  return $found
}

# Write $file as the model of $cell with every setup and hold of its inputs ({clock inputs ...}) as a table over
# $transitions (ps). $edit is a command prefix that the model passes through before its tables are filled, or
# empty. Returns the number of tables.
proc write_transition_model {library cell file groups transitions edit} {
  set inputs [concat {*}[dict values $groups]]
  set constraints {}
  foreach transition $transitions {
    set_input_transition $transition $inputs
    dict for {name checks} [input_constraints $groups] {
      dict for {check edges} $checks {
        dict for {edge value} $edges {
          dict lappend constraints $name,$check,$edge $value
        }
      }
    }
  }
  set_input_transition [lindex $transitions 0] $inputs
  write_timing_model -library_name $library -cell_name $cell $file.model
  if {[llength $edit]} {
    {*}$edit $file.model
  }
  set tables [fill_constraint_tables $file.model $transitions $constraints $file]
  file delete $file.model
  return $tables
}

# Each scalar setup_rising or hold_rising constraint of the model becomes a table of the timed values. A constraint
# of another kind, or one that the timer found no path for, stops the view. The log gives the mean excess of the
# timed values over the model's own at the first transition.
proc fill_constraint_tables {model transitions constraints file} {
  set channel [open $model]
  set lines [split [read $channel] "\n"]
  close $channel
  set count [llength $transitions]
  set index [join $transitions ", "]
  set filled {}
  set tables 0
  set pin ""
  set type ""
  set difference 0.0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    }
    regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$} $line -> indent edge]} {
      if {![dict exists {setup_rising 1 hold_rising 1} $type]} {
        error "fill_constraint_tables: $pin has a $type constraint, which is not timed here"
      }
      set check [dict get {setup_rising setup hold_rising hold} $type]
      if {![regexp {^\s*values\("([-0-9.eE+]+)"\);\s*$} [lindex $lines [expr {$i + 1}]] -> own]} {
        error "fill_constraint_tables: no value after line [expr {$i + 1}] of $model"
      }
      set key $pin,$check,$edge
      if {![dict exists $constraints $key] || [llength [dict get $constraints $key]] != $count} {
        error "fill_constraint_tables: no timed $check for $edge at $pin"
      }
      set values [lmap value [dict get $constraints $key] {format %.4f $value}]
      set difference [expr {$difference + [lindex $values 0] - $own}]
      lappend filled "$indent${edge}_constraint(input_transition) \{" "$indent  index_1(\"$index\");" \
        "$indent  values(\"[join $values {, }]\");"
      incr i
      incr tables
      continue
    }
    lappend filled $line
  }
  if {!$tables} {
    error "fill_constraint_tables: no setup or hold constraint in $model"
  }
  set library [lsearch -regexp $filled {^\s*lu_table_template\(}]
  if {$library < 0} {
    error "fill_constraint_tables: no table template in $model"
  }
  set filled [linsert $filled $library "  lu_table_template(input_transition) \{" \
    "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  \}"]
  set channel [open $file w]
  puts -nonewline $channel [join $filled "\n"]
  close $channel
  puts [format "timing_model: %d tables; at %s ps the timed constraints exceed the model's own by %.1f ps on average" \
    $tables [lindex $transitions 0] [expr {$difference / $tables}]]
  return $tables
}

# write_timing_model keeps one clock-to-output arc for each output, timed on the latest path, so that hold through a
# view is optimistic by the difference to the earliest path: the tile's fast view of run S read hold at its outputs
# 11.2 ps above sign-off on average and 19.0 ps at psum_out[126], and flat timing found a hold miss of -8.2 ps from
# tile 15's psum_out that the top's sign-off read as met. The views by which the level above times hold (the
# typical and the fast) take the earliest path instead: each output's cell_rise and cell_fall tables move by the
# difference between its earliest and latest arrival of that edge, timed without derates as the model is, which
# holds while no input reaches an output without a register. Setup
# through such a view is optimistic by the same amount; the slow view keeps the latest path. A clocked output without
# both arrivals, an output with arcs of more than one clock or a combinational arc, or a table that is not one row
# stops the view. Returns {outputs largest_ps port}.
proc earliest_outputs {model} {
  unset_timing_derate
  set arrivals {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set name [string map {"\\\[" "\[" "\\\]" "\]"} [get_full_name $port]]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 &&
          abs($early) < 1e6} {
        dict set arrivals $name $edge [expr {$early - $late}]
      }
    }
  }
  set channel [open $model]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin ""
  set type ""
  set direction ""
  set related ""
  set clocks {}
  set moved {}
  set largest 0.0
  set worst ""
  set edited {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set direction ""
    }
    regexp {direction\s*:\s*(\w+)\s*;} $line -> direction
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $direction eq "output"} {
      if {$type ne "rising_edge"} {
        error "earliest_outputs: $pin has a $type arc, which is not timed here"
      }
      dict set clocks $pin $related 1
      if {[dict size [dict get $clocks $pin]] != 1} {
        error "earliest_outputs: $pin has arcs of [dict size [dict get $clocks $pin]] clocks"
      }
      if {![dict exists $arrivals $pin $edge]} {
        error "earliest_outputs: no earliest and latest $edge arrival at $pin"
      }
      set delta [dict get $arrivals $pin $edge]
      lappend edited $line
      for {incr i} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
          set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}]
          lappend edited "$head[join $values ,]$tail"
          break
        }
        if {[regexp {values\(} $line] || [regexp {\}} $line]} {
          error "earliest_outputs: the $edge table of $pin is not one row of values"
        }
        lappend edited $line
      }
      dict set moved $pin 1
      if {$delta < $largest} {
        set largest $delta
        set worst $pin
      }
      continue
    }
    lappend edited $line
  }
  if {![dict size $moved]} {
    error "earliest_outputs: no clocked output in $model"
  }
  set channel [open $model w]
  puts -nonewline $channel [join $edited "\n"]
  close $channel
  puts [format "timing_model: %d outputs moved to their earliest path, by up to %.1f ps at %s" [dict size $moved] \
    $largest $worst]
  return [list [dict size $moved] $largest $worst]
}
