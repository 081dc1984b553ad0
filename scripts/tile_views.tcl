# One view of the tile a session: TOP_TILE_VIEW is lef, ss, tt or ff. With several corners loaded,
# write_timing_model gives the fast view the slow corner's clock-to-output, which hides hold misses at the top.
set_thread_count $::env(TOP_THREADS)
set view $::env(TOP_TILE_VIEW)
set out $::env(TOP_TILE_VIEWS)
file mkdir $out

# the tile's latest database, by stage number
set database ""
if {[info exists ::env(TOP_TILE_DB)] && $::env(TOP_TILE_DB) ne ""} {
  set database $::env(TOP_TILE_DB)
} else {
  set placed [lsort -dictionary [glob -nocomplain build/wge_tile/\[3-6\]_*.odb]]
  set database [lindex $placed end]
}
if {$database eq ""} {
  error "tile_views: no placed tile database in build/wge_tile"
}
puts "tile_views: $view from $database"

# Up to detailed routing the tile's buses are split into escaped one-bit ports (psum_in\[0\]); the views name
# them as bits of the RTL's buses (psum_in[0]), so that the top's netlist links to them.
proc unescape {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel [string map {"\\\[" "\[" "\\\]" "\]"} $text]
  close $channel
}

if {$view eq "lef"} {
  read_db $database

  # Before detailed routing M3 holds no shape, so the abstract would leave it open to the top's router. Each
  # routing layer then gets an obstruction over the die, in this session only, so that an early abstract blocks
  # what the routed tile's abstract blocks.
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    set die [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/wge_tile.lef
  unescape $out/wge_tile.lef
  exit
}

# timing view of one corner
suppress_message STA 1212
suppress_message STA 1111
set corner [dict get {ss SS tt TT ff FF} $view]
set lib_dir $::env(TOP_PLATFORM)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_db $database

# The tile's constraints without set_driving_cell: the model would otherwise count the clock port's driver into
# every arc, and the top would read hold at the tile pins about 25 ps better than flat timing does. The port budgets
# and the uncertainty are left out too, because the model's setup and hold are timed from an input delay of 0 and
# the top adds its own uncertainty (flow/timing_model.tcl).
set sdc $out/wge_tile.views.sdc
set source [open $::env(TOP_TILE_SDC)]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line]} {
    puts $target $line
  }
}
close $source
close $target

# parasitics: extracted once the tile is routed, estimated before
set stage [lindex [split [file tail $database] _] 0]
source $::env(TOP_PLATFORM)/setRC.tcl
if {$stage >= 5} {
  define_process_corner -ext_model_index 0 X
}
# extract_parasitics alone annotates nothing for the timer: the views were written with 34,388 of the
# tile's drivers unannotated, so they left out every wire of the tile (act_word[103]: 0.52 fF of pin capacitance
# where the wire adds 4.4 fF). The extraction is written and read back; every view up to run H lacked it.
set spef [file join $out wge_tile.$view.spef]
proc parasitics {stage} {
  global spef
  if {$stage >= 5} {
    if {![file exists $spef]} {
      extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
      write_spef $spef
    }
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
# Drivers left without parasitics, other than ports, tie cells and drivers that load no cell pin, which may have no
# wire.
proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "tile_views: report_parasitic_annotation gave no count"
  }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    if {[llength [get_ports -quiet $driver]]} continue
    set pin [get_pins -quiet $driver]
    if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[llength $pin]} {
      set loads 0
      set net [$pin net]
      if {$net ni {"" NULL}} {
        foreach load [sta::net_load_pins $net] {
          incr loads [expr {![$load is_top_level_port]}]
        }
      }
      if {!$loads} continue
    }
    lappend found $driver
  }
  return [list $count $found]
}
if {$stage >= 4} {
  set_wire_rc -clock -layer M5
}

# after the clock tree, the budgets and the model follow the propagated clock
# at_mean_arrival picks its reference register by the arrival with wires, so the parasitics come first. The SDC's
# set_load is timed wrongly until they are annotated again, so they are read a second time.
parasitics $stage
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
parasitics $stage
if {$stage >= 5} {
  lassign [unannotated] count found
  puts "tile_views: $count drivers without parasitics, [llength $found] of them loading a cell pin"
  if {[llength $found]} {
    error "tile_views: [llength $found] drivers without parasitics, the first: [lindex $found 0]"
  }
  file delete $spef
}

# Insertion delay of the tile's registers from its clk pin, as the top drives it: no driving cell and the tile's
# wires. The tile's own timing counts its SDC's driving cell on clk (BUFx2 into the 13.6 fF clock root), which put
# the mean 54 ps later at SS (256.9 against 203.0 ps), and a top balanced to that clocked its registers after the
# tiles'.
# Before the tile's tree there is no insertion to give, and the file says so: the top's tree stops on it.
source flow/tile_clock.tcl
if {$view in {ss ff} && $stage < 4} {
  set channel [open $out/wge_tile.pin_clock_$view.json w]
  puts $channel "\"$view\": {}"
  close $channel
  puts "tile_views: $view insertion not given, the tile has no clock tree in $database"
} elseif {$view in {ss ff}} {
  set insertion [dict get [tile_clock_insertion] default]
  set channel [open $out/wge_tile.pin_clock_$view.json w]
  puts $channel [format "\"%s\": {\"mean_ps\": %.1f, \"min_ps\": %.1f, \"max_ps\": %.1f}" $view \
    [dict get $insertion mean_ps] [dict get $insertion min_ps] [dict get $insertion max_ps]]
  close $channel
  puts [format "tile_views: %s insertion from the clk pin mean %.1f ps, min %.1f ps, max %.1f ps, %d sinks" $view \
    [dict get $insertion mean_ps] [dict get $insertion min_ps] [dict get $insertion max_ps] [dict get $insertion sinks]]
}

# The model groups the bits of each bus under bus() with a type of the bus's name, so that the top's netlist links
# to them by the bus name. Views up to run H also regrouped the bits a second time, which declared 586 bus bits
# twice; each bus and each bit must now appear once.
proc check_buses {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set seen {}
  foreach {all name} [regexp -all -inline {\m(?:bus|pin)\("([^"]+)"\)} $text] {
    if {[dict exists $seen $name]} {
      error "check_buses: $name is declared twice in $file"
    }
    dict set seen $name 1
  }
  set buses [regexp -all {\mbus\("} $text]
  if {!$buses} {
    error "check_buses: no bus in $file"
  }
  return $buses
}

# setup and hold of each input as a table over its transition, the clock pin kept ideal
source flow/timing_model.tcl
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
# the typical and the fast view give each output's earliest clock-to-output, for hold at the top
proc edit_model {file} {
  global view
  unescape $file
  if {$view in {tt ff}} {
    earliest_outputs $file
  }
}
set tables [write_transition_model wge_tile_$view wge_tile $out/wge_tile_$view.lib [list clk $inputs] \
  $::env(TOP_TILE_VIEW_TRANSITIONS) edit_model]
set buses [check_buses $out/wge_tile_$view.lib]
puts "tile_views: $out/wge_tile_$view.lib with $buses buses and $tables constraint tables over\
  [join $::env(TOP_TILE_VIEW_TRANSITIONS) {, }] ps"
