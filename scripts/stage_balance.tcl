set limit $::env(BALANCE_LIMIT_PS)
set report $::env(BALANCE_REPORT)
set database $::env(BALANCE_DB)
set spef $::env(BALANCE_SPEF)
set clocks $::env(BALANCE_CLOCKS)
set started [clock seconds]
set failures {}
set lines [list "stage balance of wge_tile at SS, func mode" "script: scripts/stage_balance.tcl (make stage-balance)" \
  "database: $database"]
suppress_message STA 1212
suppress_message STA 1111

proc finish {} {
  global lines failures report started
  lappend lines "run time: [expr {[clock seconds] - $started}] s"
  if {[llength $failures]} {
    foreach failure $failures {
      lappend lines "FAIL: $failure"
    }
  } else {
    lappend lines "PASS"
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

proc stop {message} {
  global failures
  lappend failures $message
  finish
}

# A warning while the design or its constraints are read stops the check, so a pattern that matches nothing or a
# net without parasitics cannot pass unnoticed.
proc strictly {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  set problems [regexp -all -inline -line {^(?:\[?WARNING|\[?ERROR|Warning|Error).*$} $log]
  if {$failed} {
    lappend problems $message
  }
  if {[llength $problems]} {
    stop "$what: [llength $problems] messages, the first: [lindex $problems 0]"
  }
}

foreach file [concat $database $::env(BALANCE_SDC) $::env(BALANCE_LIBS)] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
foreach lib $::env(BALANCE_LIBS) {
  strictly "read_liberty $lib" [list read_liberty $lib]
}
strictly "read_db" [list read_db $database]

# wires
if {$spef eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  strictly "estimate_parasitics" {estimate_parasitics -placement}
  lappend lines "wires: estimated from placement (estimate_parasitics -placement), not extracted"
} else {
  if {![file readable $spef]} {
    stop "missing $spef"
  }
  # A flat layout's SPEF uses the divider | because its names hold slashes.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  strictly "read_spef" [list read_spef $spef]
  sta::set_path_divider /
  lappend lines "wires: $spef"
}

# constraints as sign-off reads them
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
strictly "read_sdc" [list source $::env(BALANCE_SDC)]
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
lappend lines "constraints: $::env(BALANCE_SDC), clocks $clocks" ""

# flip-flops by stage
# A flip-flop is named after its RTL register with the bit and _reg appended, and with a slash where the flow kept
# a module (column[2].u_col/s3_row[4][7]_reg).
set stages {s1 s2 s3 s4 s5 s6 c1 c2 c3}
set patterns {}
foreach stage {s1 s2 s3 s4 s5 s6} {
  dict set patterns $stage [list "column\\\[\\d\\\]\\.u_col\\.${stage}_\\w+" "${stage}_valid"]
}
foreach stage {c1 c2 c3} {
  dict set patterns $stage [list "column\\\[\\d\\\]\\.u_chain\\.${stage}_\\w+" "${stage}_valid"]
}
dict set patterns ports {{s0_\w+} {in_\w+} {column\[\d\]\.in_\w+}}
dict set patterns storage {{shadow_pair\[\d\]\.entries} {column\[\d\]\.active}}

set members {}
set unmatched {}
set doubled {}
set flops [all_registers -edge_triggered -cells]
foreach flop $flops {
  set name [string map {\\ {} / .} [get_full_name $flop]]
  regsub {(\[\d+\])*_reg$} $name {} register
  set found {}
  dict for {group expressions} $patterns {
    foreach expression $expressions {
      if {[regexp "^$expression\$" $register]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] == 0} {
    lappend unmatched $name
  } elseif {[llength $found] > 1} {
    lappend doubled "$name ([join $found {, }])"
  } else {
    dict lappend members [lindex $found 0] $flop
  }
}
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] flip-flops in no group, the first: [lindex $unmatched 0]"
}
if {[llength $doubled]} {
  lappend failures "[llength $doubled] flip-flops in two groups, the first: [lindex $doubled 0]"
}

# worst path of each stage
# The measure is the arrival at the D pin counted from the launch clock's arrival at the launching flip-flop's clock
# pin. It equals the arrival of the ideal-clock trial table and leaves out clock skew, which slack would hold. A path
# from psum_in counts from the reference pin of its input delay, the register that the SDC's at_mean_arrival chose,
# so it holds the 190 ps.
proc clock_pin_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock prop\)} [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    stop "no propagated clock at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

set reference_arrival 0.0
if {$clocks eq "propagated"} {
  sta::worst_slack_cmd max
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    stop "the SDC chose [llength $chosen] reference pins for clk"
  }
  set reference_arrival [clock_pin_arrival $::clock_arrival::chosen([lindex $chosen 0])]
}

proc launch_arrival {end} {
  global clocks reference_arrival
  set start [get_property $end startpoint]
  if {$clocks ne "propagated"} {
    return 0.0
  }
  if {[$start is_top_level_port]} {
    return $reference_arrival
  }
  set pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
  if {[llength $pin] != 1} {
    stop "no clock pin CLK beside [get_full_name $start]"
  }
  return [clock_pin_arrival $pin]
}

lappend lines \
  "| stage | flip-flops | data path from clock pin (ps) | arrival (ps) | slack (ps) | startpoint | endpoint |" \
  "|---|---|---|---|---|---|---|"
set figures {}
foreach stage $stages {
  if {![dict exists $members $stage]} {
    lappend failures "stage $stage has no flip-flop"
    continue
  }
  set cells [dict get $members $stage]
  set pins [get_pins -of_objects $cells -filter "name == D"]
  if {[llength $pins] != [llength $cells]} {
    lappend failures "stage $stage: [llength $cells] flip-flops, [llength $pins] D pins"
  }
  set worst ""
  foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set relative [expr {$arrival - [launch_arrival $end]}]
    if {$worst eq "" || $relative > [lindex $worst 0]} {
      set start [get_full_name [get_property $end startpoint]]
      set worst [list $relative $arrival [sta::time_sta_ui [$end slack]] $start \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    lappend failures "stage $stage: no timed path to its D pins"
    continue
  }
  lassign $worst relative arrival slack start end
  dict set figures $stage $relative
  lappend lines [format "| %s | %d | %.1f | %.1f | %.1f | %s | %s |" $stage [llength $cells] $relative $arrival \
    $slack $start $end]
}
foreach group {ports storage} {
  set count [expr {[dict exists $members $group] ? [llength [dict get $members $group]] : 0}]
  lappend lines "| $group (excluded) | $count | | | | | |"
}
lappend lines "| unmatched | [llength $unmatched] | | | | | |"

# spread
if {[dict size $figures]} {
  set values [dict values $figures]
  set slowest [tcl::mathfunc::max {*}$values]
  set fastest [tcl::mathfunc::min {*}$values]
  set spread [expr {$slowest - $fastest}]
  lappend lines "" [format "spread %.1f ps (slowest %.1f, fastest %.1f), limit %s ps, %d flip-flops" $spread $slowest \
    $fastest $limit [llength $flops]]
  if {$spread > $limit} {
    lappend failures [format "spread %.1f ps exceeds %s ps" $spread $limit]
  }
}
finish
