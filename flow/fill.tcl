source flow/common.tcl
read_db $::env(TILE_BUILD)/5_2_route.odb
set block [ord::get_db_block]

# tie cells without a load
# The scan stitching gives scan_out[0] a buffer of its own and leaves the RTL's tie-low on a net that keeps the
# port's name but has no load. write_verilog would then drive the port from both, so the tie and its net go, and
# the fill takes the site.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loaded 0
  set nets {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    lappend nets $net
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set loaded 1
    }
  }
  if {!$loaded} {
    puts "fill: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

# bus ports
# The synthesized netlist splits every bus port into escaped bits (psum_in\[0\]). Named as plain bits, they are
# read back as the RTL's buses by the next session, and the final netlist must have them for the RTL's bench.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
  if {$plain eq $name} continue
  set net [$bterm getNet]
  if {[$net getName] eq $name} {
    $net rename $plain
  }
  $bterm rename $plain
}

# every free site, taps kept
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(TILE_BUILD)/5_3_fill.odb
