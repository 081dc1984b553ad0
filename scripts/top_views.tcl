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
# the clock port's driver into every arc.
set sdc [file tempfile sdc_path wge_top.views.sdc]
set source [open $::env(TOP_SDC_FUNC)]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc

# extracted parasitics, read again after the constraints' loads
read_spef $spef
set ::clock_tree_built 1
set errors [read_constraints $sdc_path]
file delete $sdc_path
if {$errors} {
  error "top_views: $errors names in $::env(TOP_SDC_FUNC) match nothing"
}
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set lib $out/wge_top_$view.lib
write_timing_model -library_name wge_top_$view -cell_name wge_top $lib.new
file rename -force $lib.new $lib
puts "top_views: $lib written"
