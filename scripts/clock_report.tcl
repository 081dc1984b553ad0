set clock_lines [list "clock insertion of wge_top with its tiles, flat, corner $corner" \
  "script: scripts/clock_report.tcl, sourced by scripts/flat_timing.tcl (make clock-report)" \
  "tile: $tile_out/layout/final.v" "top: $top_out/layout/final.v" \
  "wires: $wires, clocks $clocks, constraints $::env(FLAT_SDC)"]
set clock_failures {}

# latest rising arrival of each clock at a pin, from the clock's edge
# Every register and SRAM of the design samples on the rising edge. The arrival of s_axi_aclk holds the SDC's
# source latency of +30 ps.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] all clock]} continue
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# arrivals are searched with the first slack
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(pair\[\d\]\.tile\[\d\]\.u_tile)/} $name all tile]} {
    set group "tile $tile"
  } else {
    set group "top registers"
  }
  dict lappend sinks $group $pin
}
set macros [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
dict set sinks "SRAM clock pins" [get_pins -of_objects $macros -filter "name =~ *clk"]
if {[llength $macros] != 26} {
  lappend clock_failures "[llength $macros] SRAM macros, not 26"
}

set table {}
set all {}
dict for {group pins} $sinks {
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {![dict size $arrivals]} {
      dict lappend table "$group, no clock" 0.0
      continue
    }
    dict for {clock time} $arrivals {
      set time [sta::time_sta_ui $time]
      dict lappend table "$clock, $group" $time
      dict lappend all "$clock, every sink" $time
      if {$group ne "SRAM clock pins"} {
        dict lappend all "$clock, registers of both levels" $time
      }
    }
  }
}

proc clock_row {label values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  format "| %s | %d | %.1f | %.1f | %.1f | %.1f |" $label $count $mean $low $high [expr {$high - $low}]
}
lappend clock_lines "" "| clock, sinks | count | mean (ps) | min (ps) | max (ps) | skew (ps) |" \
  "|---|---|---|---|---|---|"
foreach key [lsort [dict keys $table]] {
  lappend clock_lines [clock_row $key [dict get $table $key]]
  if {[string match "*, no clock" $key]} {
    lappend clock_failures "[llength [dict get $table $key]] sinks reached by no clock ($key)"
  }
}
lappend clock_lines "" "across both levels:"
foreach key [lsort [dict keys $all]] {
  lappend clock_lines [clock_row $key [dict get $all $key]]
}
if {![dict exists $all "clk, every sink"] || ![dict exists $all "s_axi_aclk, every sink"]} {
  lappend clock_failures "clk or s_axi_aclk reaches no sink"
}
if {$clocks ne "propagated"} {
  lappend clock_lines "" \
    "note: clocks are ideal, so the timer uses none of these arrivals, which are those of the clock nets as they stand"
}

lappend clock_lines "run time: [expr {[clock seconds] - $started}] s in the session"
if {[llength $clock_failures]} {
  foreach failure $clock_failures {
    lappend clock_lines "FAIL: $failure"
  }
} else {
  lappend clock_lines "PASS"
}
set file [open $::env(FLAT_CLOCK_REPORT) w]
puts $file [join $clock_lines \n]
close $file
puts [join $clock_lines \n]
foreach failure $clock_failures {
  lappend failures "clock report: $failure"
}
