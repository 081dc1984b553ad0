set_thread_count $::env(TOP_THREADS)
source flow/top_checks.tcl
read_db $::env(TOP_BUILD)/2_2_macros.odb

# rows around the macros, taps
# The rows stop one row short of the halo above and below a macro. The core straps end at the halo, so a rail on its
# edge got no via: in run D the VSS rail under the tiles fed 900 um of logic from its ends and dropped 3.19%. The row
# cutter takes each macro's own halo, so the halos are widened in y for the cut and set back for the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 1.08
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
proc set_halo {inst x y} {
  if {[$inst getHalo] ne "NULL"} {
    odb::dbBox_destroy [$inst getHalo]
  }
  odb::dbBox_create $inst $x $y $x $y
}
foreach inst $macros {
  set_halo $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu) + $row_height}]
}
cut_rows
foreach inst $macros {
  set_halo $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Logic areas: M1 and M2 rails, M5 and M6 straps as in the tile. The M5 straps also run over the SRAMs and join
# their M4 supply pins. M7 runs over everything, tiles included, and joins the tiles' M6 supply pins. M8 and M9
# carry power only; M9 holds the block's supply pins, under the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the kit's spacing of V6 and V8 cuts, so both take an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, joined by the M5 straps above them
define_pdn_grid -name sram -macro -cells $::env(TOP_MACROS) -voltage_domains CORE -halo "$halo $halo $halo $halo"
add_pdn_connect -grid sram -layers {M4 M5}

# tile supply pins on M6, joined by the M7 straps above them
define_pdn_grid -name tile -macro -cells $::env(TOP_TILE) -voltage_domains CORE -halo "$halo $halo $halo $halo"
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# checks; the grid's reach to every cell is checked once the cells are placed
set errors [check_macros]
incr errors [check_supplies]
puts "floorplan checks: $errors errors"
if {$errors} {
  exit 1
}

write_db $::env(TOP_BUILD)/2_floorplan.odb
