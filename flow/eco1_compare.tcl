source flow/top_corners.tcl
source flow/top_checks.tcl

# before: the released routed database before fill, on its own extraction; after: the ECO's final database
set build $::env(ECO1_BUILD)
set state $::env(ECO1_COMPARE)
if {$state eq "before"} {
  read_db $build/6_eco1_0_base.odb
  set spef [dict create ss $build/6_eco1_0_base.spef ff $build/6_eco1_0_base.spef]
} else {
  read_db $build/6_final.odb
  set spef [dict create ss $build/6_final.ss.spef ff $build/6_final.ff.spef]
}
foreach corner {ss ff} {
  read_spef -corner $corner [dict get $spef $corner]
}
set ::clock_tree_built 1
set errors [read_constraints $::env(TOP_SDC_FUNC)]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner [dict get $spef $corner]
}
set lines [list "ECO 1, $state the ECO" "script: flow/eco1_compare.tcl (make eco1-compare), mode func" ""]

# worst slack of the whole top
lappend lines "| corner | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | hold TNS (ps) |" "|---|---|---|---|---|"
foreach corner {ss ff} {
  lappend lines [format "| %s | %.1f | %.1f | %.1f | %.1f |" $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
    [sta::total_negative_slack -corner $corner -min]]
}

# paths between the two clocks
lappend lines "" "| launch | capture | corner | check | slack (ps) | endpoint |" "|---|---|---|---|---|---|"
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
  foreach corner {ss ff} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -corner $corner]
      if {![llength $paths]} {
        lappend lines "| $from | $to | $corner | $check | none | |"
        incr errors
        continue
      }
      set path [lindex $paths 0]
      lappend lines [format "| %s | %s | %s | %s | %.1f | %s |" $from $to $corner $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Port registers: the registers that the ports' first and last paths start or end at, by port group. Their clock
# arrival is the latest at SS and the earliest at FF.
proc port_registers {pattern direction} {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $ports]} {
    return {}
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set pins [lmap path $paths { get_property $path endpoint }]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
    set pins [lmap path $paths { get_property $path startpoint }]
  }
  set registers [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || ![string match {[SD]DF*} [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $registers]
}

lappend lines "" "| port group | registers | corner | mean (ps) | min (ps) | max (ps) | skew (ps) |" "|---|---|---|---|---|---|---|"
foreach {group pattern direction} {
  "s_act_ inputs" s_act_* input
  "s_grad_ inputs" s_grad_* input
  "m_res_ input" m_res_* input
  "s_axi_ inputs" s_axi_* input
  "s_act_ outputs" s_act_* output
  "s_grad_ outputs" s_grad_* output
  "m_res_ outputs" m_res_* output
  "s_axi_ outputs" s_axi_* output
} {
  set pins [port_registers $pattern $direction]
  if {![llength $pins]} {
    lappend lines "| $group | 0 | | | | | |"
    incr errors
    continue
  }
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set values [lmap pin $pins { get_property $pin $property }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend lines [format "| %s | %d | %s | %.1f | %.1f | %.1f | %.1f |" $group [llength $pins] $corner \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]]
  }
}

set channel [open $build/reports/6_eco1_compare.$state.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$errors > 0}]
