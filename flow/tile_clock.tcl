# Insertion delay of clk at the registers, in ps for each corner. The SDC has sourced /opt/signoff/sdc.tcl, whose
# latency search takes each register's active edge midway between early and late, so derates cancel. Clock gates
# are not sinks and are left out.
proc tile_clock_insertion {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  set found {}
  dict for {corner values} $times {
    set values [lsort -real $values]
    dict set found $corner mean_ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set found $corner min_ps [lindex $values 0]
    dict set found $corner max_ps [lindex $values end]
    dict set found $corner sinks [llength $values]
  }
  return $found
}

# one line for each corner
proc tile_clock_write {insertion text} {
  set lines {}
  foreach corner {ss ff} {
    set values [dict get $insertion $corner]
    set mean [dict get $values mean_ps]
    set low [dict get $values min_ps]
    set high [dict get $values max_ps]
    lappend lines [format "%s insertion mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps, %d sinks" \
      $corner $mean $low $high [expr {$high - $low}] [dict get $values sinks]]
  }
  set channel [open $text w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
