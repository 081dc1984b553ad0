source flow/top_corners.tcl
source flow/top_checks.tcl
source flow/top_clock.tcl
read_db $::env(TOP_BUILD)/4_dplace.odb
set errors [read_constraints $::env(TOP_SDC_FUNC)]
top_parasitics_setup
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

set block [ord::get_db_block]
set tile_insertion [read_tile_insertion $::env(TOP_TILE_CLOCK)]
puts "cts tile insertion from $::env(TOP_TILE_CLOCK): SS [dict get $tile_insertion ss] ps, FF [dict get $tile_insertion ff] ps"

# sinks of clk, all taken off the port's net
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set gates {}
set tiles {}
set memories {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TOP_TILE)} {
    lappend tiles $iterm
  } elseif {[$master isBlock]} {
    lappend memories $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
}
foreach iterm [concat $flops $gates $tiles $memories] {
  $iterm disconnect
}
puts "cts clk sinks: [llength $flops] flip-flops, [llength $gates] clock gates, [llength $tiles] tiles,\
 [llength $memories] SRAM clock pins"

# Trunk: a binary tree along the logic band from the middle of the strip to one leaf under each tile's clock pin.
# Mirrored branches have equal wires and loads, so the leaves are reached together. Edges longer than the segment
# length are split by repeaters at equal steps.
set leaf_x [lsort -real [lmap iterm $tiles { center_x $iterm }]]
set bank_top 0
set tile_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_TILE)} {
    set tile_bottom [expr {min($tile_bottom, [[$inst getBBox] yMin])}]
  } elseif {$master eq "fakeram7_64x256"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set band_y [expr {($bank_top + $tile_bottom) / 2.0}]
set segment [expr {$::env(TOP_CTS_SEGMENT_UM) * [$block getDbUnitsPerMicron]}]
set leaf_nets [build_trunk $clock_net $leaf_x $band_y $segment]
puts "cts trunk: [llength $leaf_nets] leaves at y [format %.2f [expr {$band_y / 1000.0}]] um"
set gates [clone_gates $gates $leaf_x $::env(TOP_CTS_GATE_SPAN_UM)]

# Groups. Every tile pin, clock gate, SRAM cluster and the free flip-flops of each leaf get a buffer of their own
# beside the leaf, so that the leaf drives short stubs alone, and the balance below delays each group at that
# buffer's input.
set groups {}
set root_buffer $::env(TOP_CTS_LEAF_BUFFER)
foreach iterm $tiles {
  set inst [$iterm getInst]
  set leaf [nearest $leaf_x [center_x $iterm]]
  set name clock_tile_$leaf
  set net [clock_buffer $name $root_buffer [lindex $leaf_x $leaf] $band_y [lindex $leaf_nets $leaf]]
  $iterm connect $net
  dict set groups "tile [$inst getName]" [dict create kind tile pins [list [[$block findInst $name] findITerm A]] \
    leaf $leaf sinks [list $iterm]]
}
set gate_index 0
foreach iterm $gates {
  set inst [$iterm getInst]
  set leaf [nearest $leaf_x [center_x $iterm]]
  set name clock_gate_$gate_index
  set net [clock_buffer $name $root_buffer [lindex $leaf_x $leaf] $band_y [lindex $leaf_nets $leaf]]
  $iterm connect $net
  set gated [[$inst findITerm GCLK] getNet]
  dict set groups "gate [$inst getName]" [dict create kind registers pins [list [[$block findInst $name] findITerm A]] \
    leaf $leaf sinks [sink_names $gated] net [$gated getName]]
  incr gate_index
}

# the free flip-flops of each leaf on one tap, whose tree the builder makes
set taps {}
foreach iterm $flops {
  dict lappend taps [nearest $leaf_x [center_x $iterm]] $iterm
}
dict for {leaf members} $taps {
  set name clock_tap_$leaf
  set net [clock_buffer $name $root_buffer [lindex $leaf_x $leaf] $band_y [lindex $leaf_nets $leaf]]
  foreach iterm $members {
    $iterm connect $net
  }
  dict set groups "tap $leaf" [dict create kind registers pins [list [[$block findInst $name] findITerm A]] \
    leaf $leaf sinks [lmap iterm $members { [$iterm getInst] getName }] net [$net getName]]
}

# SRAM taps: one buffer amid each cluster of clock pins, which join after the tree
set clusters {}
foreach iterm $memories {
  dict lappend clusters [memory_cluster [[$iterm getInst] getName]] $iterm
}
set memory_taps {}
dict for {cluster members} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $members { center_x $iterm }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $members { center_y $iterm }]] / [llength $members]}]
  set leaf [nearest $leaf_x $x]
  set name clock_memory_$cluster
  set net [clock_buffer $name $root_buffer $x $y [lindex $leaf_nets $leaf]]
  dict set memory_taps $cluster [list $net $members]
  dict set groups "memory $cluster" [dict create kind memory pins [list [[$block findInst $name] findITerm A]] \
    leaf $leaf sinks $members]
}

# the s_axi_aclk registers form one group from their port
set axi_net [[$block findBTerm s_axi_aclk] getNet]
dict set groups "axi" [dict create kind axi pins {} sinks [sink_names $axi_net] net [$axi_net getName]]

# leaf trees below the taps, the gates and the s_axi_aclk port
set tree_nets [list [$axi_net getName]]
dict for {name group} $groups {
  if {[dict exists $group net] && [dict get $group kind] ne "axi"} {
    lappend tree_nets [dict get $group net]
  }
}
# The names go as one plain string, because the builder looks each word up as it stands, escapes included.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $::env(TOP_CTS_LEAF_BUFFER) \
  -buf_list $::env(TOP_CTS_BUFFERS) -sink_clustering_enable

# SRAM clock pins on their taps
dict for {cluster entry} $memory_taps {
  lassign $entry net members
  foreach iterm $members {
    $iterm connect $net
  }
}
detailed_placement
global_connect

# Balance. Every group is measured from the clk port at both corners and delayed at its input by a chain of pad
# buffers toward one target: the latest register group for the top's registers and the s_axi_aclk tree, that
# target less the tile's insertion for the tile pins, and that target less the early amount at FF for the SRAMs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_far_sinks $::env(TOP_CTS_SINK_REACH_UM) [lindex $::env(TOP_CTS_BUFFERS) 0]
detailed_placement
global_connect
estimate_parasitics -placement
set arrivals [group_arrivals $groups]
report_groups $groups $arrivals $reports/5_1_cts.groups_before.txt
set targets [balance_targets $groups $arrivals $tile_insertion $::env(TOP_SRAM_TAP_EARLY_FF)]
puts "cts target: SS [format %.1f [dict get $targets ss]] ps, FF [format %.1f [dict get $targets ff]] ps"
set steps [dict create short [dict create ss $::env(TOP_CTS_PAD_SS_PS) ff $::env(TOP_CTS_PAD_FF_PS)] \
  long [dict create ss $::env(TOP_CTS_DELAY_SS_PS) ff $::env(TOP_CTS_DELAY_FF_PS)]]
set pads [pad_groups $groups $arrivals $targets $tile_insertion $::env(TOP_SRAM_TAP_EARLY_FF) $steps]
detailed_placement
global_connect
estimate_parasitics -placement

# the short pads recounted on the arrivals measured with all pads in place
set measured [group_arrivals $groups]
set pads [correct_pads $groups $arrivals $measured $pads $targets $tile_insertion $::env(TOP_SRAM_TAP_EARLY_FF) $steps]
detailed_placement
global_connect
estimate_parasitics -placement

# Trims: short pads added or taken out ahead of each group toward the tiles' register mean, measured again after
# each round, because a pad's delay follows its load and place.
set tree [built_groups]
set pad_steps [dict create ss $::env(TOP_CTS_PAD_SS_PS) ff $::env(TOP_CTS_PAD_FF_PS)]
foreach round {1 2} {
  set tree [trim_groups $tree $tile_insertion $pad_steps $::env(TOP_SRAM_TAP_EARLY_FF) $reports/5_1_cts.trim_$round.txt]
  detailed_placement
  global_connect
  estimate_parasitics -placement
}
report_balance $tree $tile_insertion "cts balance"
set arrivals [group_arrivals $groups]
report_groups $groups $arrivals $reports/5_1_cts.groups.txt
report_trees $groups $arrivals $tile_insertion $reports/5_1_cts.clock.txt

if {[catch {check_placement -verbose -report_file_name $reports/5_1_cts.placement.rpt} message]} {
  puts "check_placement: $message"
  incr errors
}
incr errors [check_supplies]
puts "cts checks: $errors errors"
if {$errors} {
  write_db $::env(TOP_BUILD)/5_1_cts.failed.odb
  exit 1
}
write_db $::env(TOP_BUILD)/5_1_cts.odb
