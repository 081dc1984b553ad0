set_thread_count $::env(TOP_THREADS)
set view $::env(TOP_VIEW)
set corner [dict get {ss SS ff FF} $view]
set out $::env(TOP_HANDOFF)
file mkdir $out
source flow/top_checks.tcl

# One corner a session: with several corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses. The tiles are timed through their own view of the same corner.
suppress_message STA 1212
suppress_message STA 1111
foreach lib [concat $::env(TOP_LIBS_$corner) $::env(TOP_MACRO_LIBS) $::env(TOP_TILE_LIB_$corner)] {
  read_liberty $lib
}
set database $::env(TOP_BUILD)/6_final.odb
set spef $::env(TOP_BUILD)/6_final.$view.spef
puts "top_views: $view from $database and $spef"
read_db $database

# The functional constraints without set_driving_cell, as for the tile's views: the model would otherwise count
# the clock port's driver into every arc. The port budgets and the uncertainty are not applied: each input's
# setup and hold are timed from an input delay of 0 on the clock that its budget names (flow/timing_model.tcl),
# and the chip adds its own uncertainty. The port skew of s_axi_aclk (its source latency) is left out too, because
# the chip times its own skew between the clock pins. With it, the fast view's earliest clock-to-output of every
# s_axi_aclk output took in the 60 ps between the early and the late source latency.
set sdc [file tempfile sdc_path wge_top.views.sdc]
set source [open $::env(TOP_SDC_FUNC)]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_output_delay|set_clock_uncertainty|set_clock_latency)\M} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc

# set_input_delay only records the clock of each input while the constraints are read
rename set_input_delay budget_input_delay
set input_clocks {}
proc set_input_delay {args} {
  global input_clocks
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set input_clocks [get_full_name $port] $clock
  }
}

# extracted parasitics, read again after the constraints' loads
read_spef $spef
set ::clock_tree_built 1
set errors [read_constraints $sdc_path]
file delete $sdc_path
if {$errors} {
  error "top_views: $errors names in $::env(TOP_SDC_FUNC) match nothing"
}
rename set_input_delay {}
rename budget_input_delay set_input_delay
set groups {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![dict exists $input_clocks $name]} {
    error "top_views: $name has no input delay in $::env(TOP_SDC_FUNC)"
  }
  dict lappend groups [dict get $input_clocks $name] $port
}
dict for {clock ports} $groups {
  set_input_delay 0 -clock $clock $ports
  puts "top_views: [llength $ports] inputs on $clock"
}
set_propagated_clock [all_clocks]
read_spef $spef

# setup and hold of each input as a table over its transition, as in the tile's views
source flow/timing_model.tcl
set lib $out/wge_top_$view.lib
# the fast view gives each output's earliest clock-to-output, for hold in the chip
set edit [expr {$view eq "ff" ? "earliest_outputs" : ""}]
set tables [write_transition_model wge_top_$view wge_top $lib.new $groups $::env(TOP_TILE_VIEW_TRANSITIONS) $edit]
file rename -force $lib.new $lib
puts "top_views: $lib written"
