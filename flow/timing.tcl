source flow/common.tcl
source flow/tile_clock.tcl
tile_liberty
read_db $::env(TILE_TIMING_DB)
tile_timing_setup
set_wire_rc -clock -layer $::env(TILE_CTS_WIRE_LAYER)

set stage $::env(TILE_TIMING_STAGE)
set mode $::env(TILE_TIMING_MODE)
set prefix $::env(TILE_BUILD)/reports/$stage.$mode
set block [ord::get_db_block]

# parasitics: placement estimate, global routes, or the extracted SPEF at both corners
# A set_load in the SDC is timed wrongly until the SPEF is read again, so it is read before and after the SDC.
set parasitics $::env(TILE_TIMING_PARASITICS)
proc tile_parasitics {parasitics} {
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing {
      set_routing_layers -signal $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER) \
        -clock $::env(TILE_MIN_CLOCK_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
      estimate_parasitics -global_routing
    }
    default {
      read_spef -corner ss $parasitics
      read_spef -corner ff $parasitics
    }
  }
}
tile_parasitics $parasitics
set ::clock_tree_built 1
read_sdc $::env(TILE_TIMING_SDC)
set_propagated_clock [all_clocks]
if {$parasitics ni {placement global_routing}} {
  tile_parasitics $parasitics
}

# slack at both corners
set lines [list "stage $stage" "mode $mode" "parasitics [file tail $parasitics]"]
foreach corner {ss ff} {
  foreach side {max min} {
    set name [dict get {max setup min hold} $side]
    lappend lines [format "%s_%s_wns_ps %.1f" $name $corner [sta::worst_slack -corner $corner -$side]]
    lappend lines [format "%s_%s_tns_ps %.1f" $name $corner [sta::total_negative_slack -corner $corner -$side]]
  }
}
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

# cells by kind and threshold voltage, taps and fill left out
set cells 0
set area 0.0
set slvt 0
set buffers 0
set clock_buffers 0
set dummy_loads 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[string match "*_SL" $name]} { incr slvt }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} { incr clock_buffers }
  if {[string match "clkload*" [$inst getName]]} { incr dummy_loads }
}
lappend lines "cells $cells" "buffers $buffers" "clock_buffers $clock_buffers" "clock_dummy_loads $dummy_loads" \
  [format "cell_area_um2 %.1f" $area] \
  [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]

# insertion delay and skew at the registers
set insertion [tile_clock_insertion]
foreach corner {ss ff} {
  foreach key {mean_ps min_ps max_ps} {
    lappend lines [format "clock_%s_%s %.1f" $corner $key [dict get $insertion $corner $key]]
  }
  lappend lines [format "clock_%s_skew_ps %.1f" $corner \
    [expr {[dict get $insertion $corner max_ps] - [dict get $insertion $corner min_ps]}]]
}
tile_clock_write $insertion $prefix.clock.txt

set channel [open $prefix.summary w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
