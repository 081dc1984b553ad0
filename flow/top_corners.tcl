set_thread_count $::env(TOP_THREADS)

# The kit's libraries time some outputs from their own pins (STA-1212), and its RVT FF library is a later release
# whose XOR, XNOR and half-adder arcs are split differently from the SS release (STA-1111). Both are reported once
# per cell and library.
suppress_message STA 1212
suppress_message STA 1111

# slow and fast corners; the SRAM views are typical only and serve both
define_corners ss ff
foreach lib [concat $::env(TOP_LIBS_SS) $::env(TOP_MACRO_LIBS) $::env(TOP_TILE_LIB_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(TOP_LIBS_FF) $::env(TOP_MACRO_LIBS) $::env(TOP_TILE_LIB_FF)] {
  read_liberty -corner ff $lib
}

proc top_parasitics_setup {} {
  source $::env(TOP_PLATFORM)/setRC.tcl
  # The platform's clock wire (51 ohm/um) is far more resistive than M5 (19 ohm/um), where the tree's long wires run.
  set_wire_rc -clock -layer M5
  set_dont_use [get_lib_cells $::env(TOP_DONT_USE)]
  # Clock nets start at M4, as the platform has them: free to use M2 and M3, the global router took trunk segments
  # there, and the east half of the trunk arrived 50 ps after the west half at FF.
  set_routing_layers -signal $::env(TOP_ROUTING_LAYERS) -clock M4-[lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
}

# SLVT share of the top's own cells, taps and macros left out
proc top_cell_count {} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return [list $cells $slvt $area]
}

proc top_report_cells {stage} {
  lassign [top_cell_count] cells slvt area
  puts [format "%s cells %d, cell area %.0f um2, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
}

proc top_report_slack {stage wires} {
  foreach corner {ss ff} {
    puts [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (%s)" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] $wires]
  }
}

# Hold in capture, then in shift. The scan flip-flop checks its scan input whatever scan_en is, so the first pass
# already takes the chain paths; the second times them as shift clocks them, behind the clock gates too, because the
# sequential Liberty is the copy without the gate's falling-arc condition. The kit's LVT delay cells are freed for
# hold repair only: with BUFx2 alone, hold repair added 7,854 cells, some 3,900 more than with the delay cells.
proc top_repair_hold {stage wires {margin ""}} {
  if {$margin eq ""} {
    set margin $::env(TOP_HOLD_MARGIN_PS)
  }
  unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(TOP_HOLD_BUFFER_PCT)
  top_report_slack "$stage hold, capture" $wires
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(TOP_HOLD_BUFFER_PCT)
  top_report_slack "$stage hold, shift" $wires
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
}
